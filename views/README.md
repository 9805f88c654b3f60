# Committed views

`mfe.lef`, `mfe_ss.lib` and `mfe_ff.lib` are generated files, written by `make views` (`flow/views.tcl`, one OpenROAD session for each corner) from the final database of run 12, release 1.2 (built from an empty `build/`), and not edited. Sign-off's `rebuilt` check compares them with the views of each new build. The GDS, netlist, SPEF and SDCs stay build outputs in `build/views/`. The LEF's pins are those of releases 1.0 and 1.1; its blanket obstruction on every layer now starts at y = 1.021 um instead of 0.229 um, since `write_abstract_lef -bloat_occupied_layers` draws it from the block's occupied area. The Liberty views changed with release 1.2's RTL and layout.
