# Committed views

`mfe.lef`, `mfe_ss.lib` and `mfe_ff.lib` are generated files, written by `make views` (`flow/views.tcl`, one OpenROAD session for each corner) from the final database of run 11, release 1.1 (commit 92bbfe0, built from an empty `build/`), and not edited. Sign-off's `rebuilt` check compares them with the views of each new build. The GDS, netlist, SPEF and SDCs stay build outputs in `build/views/`. The LEF is unchanged from release 1.0's; the Liberty views changed with release 1.1's clock tree and hold repair.
