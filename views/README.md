# Committed views

`mfe.lef`, `mfe_ss.lib` and `mfe_ff.lib` are generated files, written by `make views` (`flow/views.tcl`, one OpenROAD session for each corner) from the final database of run 6 and not edited. Sign-off's `rebuilt` check compares them with the views of each new build. The GDS, netlist, SPEF and SDCs stay build outputs in `build/views/`. Run 6 is not signed off, so these are not release views.
