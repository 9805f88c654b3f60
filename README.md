# Groton-MFE

Groton-MFE is the meshlet fetch and culling front end of one graphics processing cluster of a mesh-shading GPU. It takes meshlet work items from task dispatch, reads each meshlet's descriptor from the cluster's L1 over an AXI4 read master, culls the meshlet against six frustum planes and its normal cone on two FP32 fused multiply-add pipes, gathers the vertex records of the survivors into eight vertex banks, and sends triangle pairs with their six vertex records to primitive setup. It is one flat block on ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner, with ten SRAM macros. The RTL is Verilog, and the flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make.

<img src="runs/route.png" width="300" alt="Final layout of run 6: the eight vertex banks in two columns at the center, the index SRAM in the north-east and the queue SRAM at the south edge">

The block is **not signed off**, and release 1.0 has not been made: hold at FF misses by 3.2 ps on 14 scan steps, and everything else passes. Run 7 ([runs/fifth_route.rst](runs/fifth_route.rst)) built the design from a fresh clone with an empty `build/` and gave a routed database equal byte for byte to run 6's ([runs/fourth_route.rst](runs/fourth_route.rst)). Its ECO stage, now an edit, a detailed route and a report in sessions of their own, made the same repair (92 hold buffers, 11 clock buffers for early port registers) and got past the DRT-1231 stop by routing again in a new session without the named net's wires, but the route did not converge (1,209 markers after two passes of about 35 minutes) and was stopped. The run then went on with the ECO's repair off, the Makefile's default, to the views and a full `make signoff` on commit ad1bb5f: SIGNOFF OPEN, with `mfe:slack` (hold at FF) the one open item.

Every figure below is from run 7's sign-off (`build/signoff/mfe`, `runs/signoff.csv`) or our own scripts beside it, on commit ad1bb5f, unless the row says otherwise. Run 7's final netlist and views equal run 6's, and so did every figure that its sign-off recorded.

| Target | Requirement | Measured | Run or commit | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +19.0 ps at SS; +147.5 ps at TT, +202.5 ps at FF; shift +153.9 ps | run 7 (ad1bb5f) | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +7.1 ps at SS, +0.7 ps at TT, -3.2 ps at FF (14 of 41,931 endpoints, QN-to-SI steps), in both modes | run 7 (ad1bb5f) | open |
| Clock-pin slew | at most 60 ps at the typical corner | 36.0 ps | run 7 (ad1bb5f) | met |
| Port registers against the mean clock arrival | sign-off's bound, 5% of the period or 30 ps | 36.7 ps (port_skew_ns); the clocks check passes at every corner | run 7 (ad1bb5f) | met |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 in sign-off's bench; every bench run passes on the final netlist (gatesim) | run 7 (ad1bb5f) | met |
| Sequencer model on the workload | at least 1.6 | 1.855 (window of 3) | 46613b1 | met |
| Fill latency, beat to bank | at most 4 cycles | 3, on the RTL and on the final netlist at the macro pins | run 7 (ad1bb5f) | met |
| Pair latency, index read to output register | at most 8 cycles | 3 without conflicts, 8 at worst (six reads in one bank), on the RTL and the final netlist | run 7 (ad1bb5f) | met |
| Outline | 4:3, taller than wide, 46% starting utilisation, fixed at RTL freeze | die 170.100 x 227.352 um (38,672.6 um2, goal at most 38,673), core 167.940 x 224.100 um, 46.73% at the floorplan | run 7 (ad1bb5f) | met |
| SLVT share | at most 25% of cells | 748 of 102,768 cells (0.73%) on the final database | run 7 (ad1bb5f) | met |
| Size | planned at about 48,000 placed cells, corrected to about 80,000 synthesised and 86,000 placed (design specification, Size) | 81,558 synthesised (sign-off's count), 87,530 at placement, 102,768 on the final database with the tree, hold and scan buffers | run 7 (ad1bb5f) | estimate corrected |
| Static IR drop | at most 3% per rail | 2.76% (19.4 mV) at 100.4 mW on the workload | run 7 (ad1bb5f) | met |
| Routing | no violations | 0 router markers after five passes (2 h 13 min at 8 threads, 37.7 GB); sign-off routing, placement, grid and macros pass | run 7 (ad1bb5f) | met |
| DRC, LVS | clean | sign-off drc (83 of 414 windows, as the command draws them) and lvs pass | run 7 (ad1bb5f) | met |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | sign-off electrical passes | run 7 (ad1bb5f) | met |
| Four-state run after reset | no control output unknown | passes on the RTL and on the final netlist | run 7 (ad1bb5f) | met |
| Final netlist against the RTL | proved equal | sign-off rtl: every output, register, clock, reset and macro input proved equal; equiv and gatesim pass | run 7 (ad1bb5f) | met |
| Scan shift through every chain | every chain flushes | 8 chains at their expected length (2,978 or 2,979, and 81) and polarity on the final netlist; the bad case fails | run 7 (ad1bb5f) | met |

What was not run: a single `make signoff` from a clean checkout start to end (run 7 stopped its first `make views` in the ECO and went on from the ECO stage with the repair off, and its detailed route was held for 601 s), an ECO route that finishes, and the release. The layout picture is run 6's, whose routed database run 7 repeats.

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
| `make signoff` | The whole flow from synthesis to GDS and the views (`build/views`), then the sign-off command with `--record` and our own scripts on the final design beside it (`RELEASE=1` adds the release bars); for run 7, about 2 h 46 min to the views at 8 threads and 38 min for the sign-off; the ECO's repair is off unless `ECO_REPAIR=1` is given, since its route has not converged; it needs the machine to itself (39.7 GB at the detailed route's peak, 40.3 GB in the ECO's route) |
| `make views` | The hand-off views from the final database, one session for each corner, the stand-alone SDCs for each mode and corner, and their read-back (`views-check`, with the bad case `views-check-bad` that must fail) |
| `make unit-cells` | A hierarchical synthesis that gives the cells of each unit in `runs/unit_cells.txt` |
| `make picture` | The routed picture in `runs/route.png`, drawn from the final database |
| `make ci-flow` | The flow through global placement, with the constraint, macro, supply, floorplan and scan checks |
| `make bench`, `make mutants`, `make coverage` | Sign-off groups on the sources |
| `make xcheck`, `make latency`, `make check-vt` | Our own checks: four-state run after reset, latencies at the macro pins, SLVT share; each has a `-bad` target that must fail |
| `make model` | The Murphi models of the gather and sequencer protocols |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that runs keep their results and clean checkouts start empty.
