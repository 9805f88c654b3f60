# Committed views

`mfe.lef`, `mfe_ss.lib` and `mfe_ff.lib` are generated files, written by `make views` (`flow/views.tcl`, one OpenROAD session for each corner) from the final database of run 8 (commit 38a6232, built from an empty `build/`) and not edited. Sign-off's `rebuilt` check compares them with the views of each new build. The GDS, netlist, SPEF and SDCs stay build outputs in `build/views/`. The LEF is unchanged from run 6's; the Liberty views changed with run 8's hold repair on the global route.
