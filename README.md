# Groton-MFE

Groton-MFE is the meshlet fetch and culling front end of one graphics processing cluster of a mesh-shading GPU. It takes meshlet work items from task dispatch, reads each meshlet's descriptor from the cluster's L1 over an AXI4 read master, culls the meshlet against six frustum planes and its normal cone on two FP32 fused multiply-add pipes, gathers the vertex records of the survivors into eight vertex banks, and sends triangle pairs with their six vertex records to primitive setup. It is one flat block on ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner, with ten SRAM macros. The RTL is Verilog, and the flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make.

<img src="runs/route.png" width="300" alt="Final layout of run 5: the eight vertex banks in two columns at the center, the index SRAM in the north-east and the queue SRAM at the south edge">

The block is **not signed off**. Run 5 is the first full `make signoff`: it rebuilt the design to GDS and the hand-off views and ran the whole sign-off (runs/third_route.rst). Its verdict was SIGNOFF FAIL only because five rows of `signoff/pending` had nothing left under them; what still fails, and stands in `signoff/pending`, is setup and hold by a few picoseconds, slew on 114 pins, and the comparison of the final netlist with the RTL. Run 5 had the ECO stage's repair off. The table gives each target of the requirements against what has been measured, with the commit or run of each figure.

| Target | Requirement | Measured | Commit | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off: -11.4 ps, 6 endpoints of 42,519 | run 5 (01d774d) | open |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | sign-off: met at SS, -3.9 ps at TT (1 endpoint), -8.5 ps at FF (19 endpoints) | run 5 (01d774d) | open |
| Clock-pin slew | at most 60 ps at the typical corner | 45.8 ps at SS after the clock tree; sign-off's clocks check passes | run 5 (01d774d) | met |
| Port registers against the mean clock arrival | within 30 ps | 26.0 ps at SS after the clock tree; sign-off's clocks check passes | run 5 (01d774d) | met |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 (sign-off bench, run 5) | c308632 | met |
| Sequencer model on the workload | at least 1.6 | 1.855 (window of 3) | 46613b1 | met |
| Fill latency, beat to bank | at most 4 cycles | 3 (RTL, and run 5's final netlist at the macro pins) | run 5 (01d774d) | met |
| Pair latency, index read to output register | at most 8 cycles | 3 without conflicts, 8 at worst (six reads in one bank), RTL and run 5's final netlist | run 5 (01d774d) | met |
| Outline | 4:3, taller than wide, 46% starting utilisation | core 167.9 x 224.1 um at 45.96% | fe601e7 | met |
| SLVT share | at most 25% of cells | 0.67% on the final database (our check) | run 5 (01d774d) | met |
| Planned size | about 48,000 placed cells | 85,531 at placement (run 5); 97,329 on run 4's routed database, taps and fill aside | run 5 (01d774d) | open (see runs/trial_synthesis.rst) |
| Static IR drop | at most 3% per rail | 2.76% on VDD, 2.38% on VSS at 99.8 mW on the workload, worst at the vertex banks | run 5 (01d774d) | met |
| Routing | no violations | 0 router markers after eight passes (2 h 32 min at 8 threads); sign-off routing, placement, grid and macros pass | run 5 (01d774d) | met |
| DRC, LVS | clean | sign-off drc (83 of 414 windows, as the command draws them) and lvs pass | run 5 (01d774d) | met |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 114 pins over 320 ps at SS (112 scan SI pins, 2 port buffers on an overloaded tie net); every port has a buffer | run 5 (01d774d) | open |
| Four-state run after reset | no control output unknown | passes on the RTL and on the final netlist, with scan_out gated by scan_en | run 5 (01d774d) | met |
| Final netlist against the RTL | proved equal | sign-off rtl: 5 outputs, 9 SRAM inputs and 4,877 registers not shown equal; equiv against the synthesised netlist and gatesim pass | run 5 (01d774d) | open |
| Scan shift through every chain | every chain flushes | 8 chains at their expected length and polarity on run 5's final netlist, with scan_out gated by scan_en | run 5 (01d774d) | met |

## RTL freeze

The RTL is frozen at commit 791e61d. At 46% starting utilisation and 4:3, taller than wide, it gives a core of 167.940 x 224.100 um (width x height) inside a die of 170.100 x 227.352 um, which is the outline from now on. The flat block's sign-off timing is its flat timing: there is no hierarchy of hardened partitions.

Every sign-off item that cannot pass yet stands in `signoff/pending` with its reason.

Runs and their records are in [runs/](runs/runs.rst). The design is specified in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for the top-level owner in [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs rumur (Debian package `rumur`) and runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage checks, the generated cases and our own checks on the RTL, the flow through global placement with its checks, and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan flop replacement, placement with repair (`build/mfe/`) |
| `make signoff` | The whole flow from synthesis to GDS and the views (`build/views`), then the sign-off command with `--record` and our own scripts on the final design; takes about four hours at 8 threads and needs the machine to itself (38 GB at the detailed route's peak) |
| `make picture` | The routed picture in `runs/route.png`, drawn from the final database |
| `make ci-flow` | The flow through global placement, with the constraint, macro, supply, floorplan and scan checks |
| `make bench`, `make mutants`, `make coverage` | Sign-off groups on the sources |
| `make xcheck`, `make latency`, `make check-vt` | Our own checks: four-state run after reset, latencies at the macro pins, SLVT share; each has a `-bad` target that must fail |
| `make model` | The Murphi models of the gather and sequencer protocols |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that runs keep their results and clean checkouts start empty.
