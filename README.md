# Groton-MFE

Groton-MFE is the meshlet fetch and culling front end of one graphics processing cluster of a mesh-shading GPU. It takes meshlet work items from task dispatch, reads each meshlet's descriptor from the cluster's L1 over an AXI4 read master, culls the meshlet against six frustum planes and its normal cone on two FP32 fused multiply-add pipes, gathers the vertex records of the survivors into eight vertex banks, and sends triangle pairs with their six vertex records to primitive setup. It is one flat block on ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner, with ten SRAM macros. The RTL is Verilog, and the flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make.

<img src="runs/route.png" width="300" alt="Final layout of run 5: the eight vertex banks in two columns at the center, the index SRAM in the north-east and the queue SRAM at the south edge">

The block is **not signed off**. Run 6 rebuilt the design from synthesis on a new machine, with an empty `build/`, and answers each finding of run 5's sign-off ([runs/fourth_route.rst](runs/fourth_route.rst)): every register keeps its name through synthesis, so sign-off's comparison with the RTL now proves the whole netlist; each tie load has its own tie cell; scan steps are short or buffered; long nets move up from M2 and M3; and the ECO stage repairs the routed design. Its routed database met setup with 20.2 ps to spare and had no slew or capacitance violation, but missed hold at FF by 3.1 ps, and its ECO's detailed route, the last step before the final database, was still running when this table was written. The whole sign-off has not been run on run 6, so release 1.0 waits. Figures of run 5 stand where run 6 has none yet, and say so.

| Target | Requirement | Measured | Run or commit | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +20.2 ps on run 6's routed database, before the ECO (extracted, our ECO stage); sign-off not run | run 6 (a15b5cd) | open until sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | routed, before the ECO: +7.6 ps at SS, +1.1 ps at TT, -3.1 ps at FF (our ECO stage); the ECO repairs it | run 6 (a15b5cd) | open |
| Clock-pin slew | at most 60 ps at the typical corner | 43.6 ps at SS after the clock tree | run 6 (a15b5cd) | met after the tree; sign-off not run |
| Port registers against the mean clock arrival | within 30 ps | routed, at SS: -41.1 ps (one register) to +16.6 ps; the ECO buffers the eleven registers more than 20 ps early | run 6 (a15b5cd) | open |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 (sign-off bench on the RTL) | 636b4db | met |
| Sequencer model on the workload | at least 1.6 | 1.855 (window of 3) | 46613b1 | met |
| Fill latency, beat to bank | at most 4 cycles | 3 (RTL, and run 5's final netlist at the macro pins) | run 5 (01d774d) | met on run 5 |
| Pair latency, index read to output register | at most 8 cycles | 3 without conflicts, 8 at worst (six reads in one bank), RTL and run 5's final netlist | run 5 (01d774d) | met on run 5 |
| Outline | 4:3, taller than wide, 46% starting utilisation, fixed at RTL freeze | die 170.100 x 227.352 um (38,672.6 um2), core 167.940 x 224.100 um, filled to 46.73% by run 6's netlist | run 6 (a15b5cd) | met |
| SLVT share | at most 25% of cells | 28 of 87,530 cells (0.03%) at placement | run 6 (a15b5cd) | met at placement |
| Size | planned at about 48,000 placed cells, corrected to about 80,000 synthesised and 86,000 placed (design specification, Size) | 81,568 synthesised, 87,530 placed (run 6) | run 6 (a15b5cd) | estimate corrected |
| Static IR drop | at most 3% per rail | 2.76% on VDD, 2.38% on VSS at 99.8 mW on the workload (run 5) | run 5 (01d774d) | met on run 5 |
| Routing | no violations | 0 router markers after five passes (2 h 13 min at 8 threads, 37.7 GB) | run 6 (a15b5cd) | met before the ECO |
| DRC, LVS | clean | sign-off drc and lvs passed on run 5 | run 5 (01d774d) | not run on run 6 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 0 slew and capacitance violations on run 6's routed database (our ECO stage); every port has a buffer | run 6 (a15b5cd) | met before the ECO; sign-off not run |
| Four-state run after reset | no control output unknown | passes on the RTL and on run 5's final netlist | run 5 (01d774d) | met on run 5 |
| Final netlist against the RTL | proved equal | sign-off rtl on run 6's synthesised netlist: every output, register and macro input proved equal | run 6 (0a28a6e) | met on the synthesised netlist |
| Scan shift through every chain | every chain flushes | 8 chains at their expected length and polarity on run 5's final netlist | run 5 (01d774d) | met on run 5 |

What has not been run on run 6: the ECO's end, the finish stage, the hand-off views and their read-back, the sign-off command, and our own scripts on the final design.

## RTL freeze

The RTL is frozen at commit 791e61d. At 46% starting utilisation and 4:3, taller than wide, it gave a core of 167.940 x 224.100 um (width x height) inside a die of 170.100 x 227.352 um, which is the outline from now on: the floorplan takes it as a number and stops if the die moves. The flat block's sign-off timing is its flat timing: there is no hierarchy of hardened partitions.

Every sign-off item that cannot pass yet stands in `signoff/pending` with its reason.

Runs and their records are in [runs/](runs/runs.rst). The design is specified in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for the top-level owner in [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs rumur (Debian package `rumur`) and runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage checks, the generated cases and our own checks on the RTL, the flow through global placement with its checks, and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan flop replacement, placement with repair (`build/mfe/`) |
| `make signoff` | The whole flow from synthesis to GDS and the views (`build/views`), then the sign-off command with `--record` and our own scripts on the final design beside it; takes over five hours at 8 threads and needs the machine to itself (42 GB at the ECO's detailed route) |
| `make views` | The hand-off views from the final database, one session for each corner, the stand-alone SDCs for each mode and corner, and their read-back (`views-check`, with the bad case `views-check-bad` that must fail) |
| `make unit-cells` | A hierarchical synthesis that gives the cells of each unit in `runs/unit_cells.txt` |
| `make picture` | The routed picture in `runs/route.png`, drawn from the final database |
| `make ci-flow` | The flow through global placement, with the constraint, macro, supply, floorplan and scan checks |
| `make bench`, `make mutants`, `make coverage` | Sign-off groups on the sources |
| `make xcheck`, `make latency`, `make check-vt` | Our own checks: four-state run after reset, latencies at the macro pins, SLVT share; each has a `-bad` target that must fail |
| `make model` | The Murphi models of the gather and sequencer protocols |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that runs keep their results and clean checkouts start empty.
