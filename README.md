# Groton-MFE

Groton-MFE is the meshlet fetch and culling front end of one graphics processing cluster of a mesh-shading GPU. It takes meshlet work items from task dispatch, reads each meshlet's descriptor from the cluster's L1 over an AXI4 read master, culls the meshlet against six frustum planes and its normal cone on two FP32 fused multiply-add pipes, gathers the vertex records of the survivors into eight vertex banks, and sends triangle pairs with their six vertex records to primitive setup. It is one flat block on ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner, with ten SRAM macros. The RTL is Verilog, and the flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make.

<img src="runs/route.png" width="300" alt="Final layout of run 12 (release 1.2): the eight vertex banks in two columns at the center, the index SRAM in the north-east and the queue SRAM at the south edge">

## Release 1.2

Release 1.2 mends two faults of the RTL against the interface note. A beat on ID 0 or on a vertex-record ID that arrived before the AR handshake of a read on that ID was taken as the read's answer, and the cone test did not cull when `p` was -0. The block now judges each such beat against the handshakes before its arrival and carries the judgement with the beat, and a zero `p` of either sign passes `p >= 0` (e87b05f). The bench gained tests of both faults, which failed on release 1.1's RTL (1821579). The block was laid out again from the RTL at release 1.1's outline, pins, limits and flow, but for one change to the global-route stage, which now routes every net again after its repair rounds (05ec8d6), since run 12's incremental route had stopped with congestion. The run record is [runs/ninth_route.rst](runs/ninth_route.rst). The interface note, the integration notes and the design specification also say more about clocks through a reset, register read timing, read order and error status (ca16ba9, e3cbc74), with no change to the design.

Release 1.2 is **not signed off**. Every requirement is met, but setup at SS is +3.8 ps against this release's own goal of 15 ps, which stands in `signoff/pending`. The recorded run, `make signoff THREADS=8` on 96b743d, gave `SIGNOFF FAIL mfe (not signed off): 28 passed; failed: goals` before the row was added, with every own script passing beside it, and wrote `runs/signoff.csv` (538382b). The release run, `make signoff THREADS=8 RELEASE=1` on 538382b (51 min), gave `SIGNOFF FAIL mfe (not signed off): 29 passed; failed: goals`, with the record 17 of 17, the figures of the record, the three views rebuilt equal, and the setup goal open; the release bars allow nothing open. Our own scripts passed beside both runs. The design is run 12: the mended RTL built with `make views THREADS=8` from an empty `build/`, with 05ec8d6 pulled in after the first global route failed. The stages that made the design took 4 h 19 min; the failed global route took 49 min more, and the views were written 5 h 33 min after the start.

| Figure | Release 1.1 (run 11) | Goal of 1.2 | Release 1.2 (run 12) | State |
|---|---|---|---|---|
| Standard-cell area (`cell_area_um2`) | 16,293 um2 | at most 1% more (16,456 um2) | 16,398 um2 | met |
| Power on the sustained workload (`power_mw`) | 100.31 mW | at most 1% more (101.31 mW) | 100.53 mW | met |
| Setup at SS, both modes | +29.6 ps | at least +15 ps | +3.8 ps (`axi_rdata[84]` to `u_r_in.input_beat_q[84]_reg`, an input-port path through three hold cells) | missed, pending |
| Hold at FF, both modes | +11.7 ps | at least +8 ps | +9.1 ps (`u_r_in.input_beat_q[2]_reg` to `u_r_in.entry[1].beat_q[2]_reg`) | met |

Every figure of release 1.2 in the two tables is from its recorded run (`runs/signoff.csv`, 96b743d) or our own scripts beside it, unless the row says otherwise.

| Target | Requirement | Release 1.1 (run 11) | Release 1.2 (run 12) | State |
|---|---|---|---|---|
| Read IDs and the cone test | as the interface note says | early beats taken as answers; `p` = -0 not culled | the bench's early-beat and cone tests pass on the RTL and on both netlists (gatesim) | met |
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +29.6 ps at SS; +154.8 ps at TT, +201.6 ps at FF; shift +145.8 ps at SS | +3.8 ps at SS; +157.5 ps at TT, +222.0 ps at FF; shift +163.1 ps at SS | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +23.1, +20.2, +11.7 ps, both modes | +28.6, +17.6, +9.1 ps, both modes | met |
| Clock-pin slew | at most 60 ps at the typical corner | 39.2 ps | 38.8 ps | met |
| Port registers against the mean clock arrival | 5% of the period (47.1 ps) | 34.4 ps | 21.6 ps at SS | met |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 | 1.616; gatesim passes on both netlists | met |
| Fill and pair latency | at most 4 and 8 cycles | 3 and 3 to 8 | 3 and 3 to 8, on the RTL and the final netlist | met |
| Outline | 4:3, 46% starting utilisation | die 170.100 x 227.352 um | the same | met |
| SLVT share | at most 25% of cells | 0.42% | 530 of 100,533 cells (0.53%) | met |
| Size | about 80,000 synthesised | 81,558 synthesised, 99,129 final | 82,774 synthesised, 100,533 final (6,050 hold cells) | estimate corrected |
| Static IR drop | at most 3% per rail | 2.76% VDD, 2.38% VSS | 2.76% (19.4 mV) VDD, 2.38% (16.7 mV) VSS, worst at banks 3 and 7 | met |
| Routing | no violations | 0 markers after eight passes, 1 h 55 min | 0 markers after seven passes, 2 h 35 min at 8 threads, 37.5 GB | met |
| DRC, LVS | clean | pass | sign-off drc (83 of 414 windows, as the command draws them) and lvs pass | met |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass | sign-off electrical passes | met |
| Four-state run after reset | no control output unknown | pass | passes on the RTL and the final netlist | met |
| Final netlist against the RTL | proved equal | 521 outputs, 20,946 registers | sign-off equiv and rtl pass (20,959 registers), and gatesim | met |
| Scan shift through every chain | every chain flushes | 8 chains | 8 chains at their expected length (2,980 or 2,981, and 81) and polarity on the final netlist; the bad case fails | met |

What the figures rest on, and what was not run: as for release 1.1, the macro views are typical only, sign-off's DRC deck ran on 83 of 414 windows, and the ECO's own repair is off. The setup loss came with the new RTL's placement and the final full route: at the global route the stage read +8.0 ps after repair against run 11's +13.3 ps, and the port paths that carry hold cells for the fast corner are the worst at SS. No ECO was tried on run 12. The LEF's blanket obstruction now starts at y = 1.021 um instead of 0.229 um; its pins are unchanged.

## Release 1.1

Release 1.1 is **signed off**: `signoff run signoff/mfe.toml --release` gave `SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults`, with `signoff/pending` empty, the record 17 of 17, the three committed views rebuilt equal, and every own script passing beside the recorded and the release runs. It recovers the area, hold buffers and setup margin that release 1.0 spent on hold, without changing the RTL, the outline, the ports or any limit. The flow now repairs hold with the kit's hold cells, clocks the macros' write ports earlier, orders the scan chains along the clock tree, gives the index packer's row register useful skew ([runs/seventh_route.rst](runs/seventh_route.rst)), and gives D pins, input-port paths and macro inputs a hold margin of 25 ps at the global route against 15 ps for the scan steps ([runs/eighth_route.rst](runs/eighth_route.rst)).

The design is run 11: a clone of d34f649 built with `make views THREADS=8` from an empty `build/`, into which 92bbfe0 (the global-route stage's D-pin pass, the only difference) was pulled before the clock tree began, so that the stages from the global route on are 92bbfe0's; 3 h 7 min to the views. Its Liberty views were committed (f2ddadd); `make signoff THREADS=8` on f2ddadd recorded `runs/signoff.csv` with `SIGNOFF PASS mfe: 29 passed` (the record not applicable while it is written); `make signoff THREADS=8 RELEASE=1` on 6a50ca4, which adds the record, released with the figures of the record. The three commits have the same flow and design files.

| Figure | Release 1.0 (run 8) | Goal of 1.1 | Release 1.1 (run 11) | State |
|---|---|---|---|---|
| Hold buffers in the final netlist | 13,010 (`BUFx2`) | at most 6,500 | 5,956 (5,955 `HB4xp67`) | met |
| Standard-cell area (`cell_area_um2`) | 16,620 um2 | lower than 1.0 | 16,293 um2 | met |
| Power on the sustained workload (`power_mw`) | 100.49 mW | lower than 1.0 | 100.31 mW | met |
| Setup at SS, both modes | +3.2 ps | at least +15 ps | +29.6 ps | met |
| Hold at FF, both modes | +4.7 ps | at least +8 ps | +11.7 ps | met |
| Empty `build/` to the views, 8 threads | 3 h 48 min | at most 3 h 15 min | 3 h 7 min | met |

Every figure of release 1.1 in the two tables is from its release run (`build/signoff/mfe` on 6a50ca4, the same figures as the record) or our own scripts beside it, unless the row says otherwise.

| Target | Requirement | Release 1.0 (run 8) | Release 1.1 (run 11) | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +3.2 ps at SS; +135.4 ps at TT, +181.7 ps at FF; shift +156.1 ps at SS | +29.6 ps at SS; +154.8 ps at TT, +201.6 ps at FF; shift +145.8 ps at SS | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +20.4, +14.0, +4.7 ps | +23.1, +20.2, +11.7 ps (`u_cull.g_pipe[0].u_pipe.u_fma.s2_carry[41]_reg/SI`), both modes | met |
| Clock-pin slew | at most 60 ps at the typical corner | 36.7 ps | 39.2 ps | met |
| Port registers against the mean clock arrival | 5% of the period (47.1 ps) | 36.0 ps | 34.4 ps at SS, `u_r_in.input_beat_q[310]_reg`; 0 of 1,075 over | met |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 | 1.616; gatesim passes on the final netlist | met |
| Fill and pair latency | at most 4 and 8 cycles | 3 and 8 | 3 and 3 to 8, on the RTL and the final netlist | met |
| Outline | 4:3, 46% starting utilisation | die 170.100 x 227.352 um, 46.73% | the same | met |
| SLVT share | at most 25% of cells | 0.81% | 420 of 99,129 cells (0.42%) | met |
| Size | about 80,000 synthesised | 81,558 synthesised, 105,980 final | 81,558 synthesised, 99,129 final (5,956 hold cells) | estimate corrected |
| Static IR drop | at most 3% per rail | 2.76% VDD, 2.38% VSS | 2.76% (19.4 mV) VDD, 2.38% VSS | met |
| Routing | no violations | 0 markers, five passes, 2 h 4 min | 0 markers after eight passes, 1 h 55 min at 8 threads, 38.5 GB | met |
| DRC, LVS | clean | pass | sign-off drc (83 of 414 windows, as the command draws them) and lvs pass | met |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass | sign-off electrical passes | met |
| Four-state run after reset | no control output unknown | pass | passes on the RTL and the final netlist | met |
| Final netlist against the RTL | proved equal | 521 outputs, 20,946 registers | 521 of 521 outputs, 20,946 registers, their clocks and resets, and 1,682 macro inputs proved equal; equiv and gatesim pass | met |
| Scan shift through every chain | every chain flushes | 8 chains | 8 chains at their expected length (2,978 or 2,979, and 81) and polarity on the final netlist; the bad case fails | met |

Power by group on the workload (`make power-groups`, typical corner): hold buffers 0.106 mW (run 8: 0.325), clock tree 7.826 mW (7.802), registers 7.854 mW (7.849), combinational 3.608 mW (3.589), macros 52.846 mW (52.845), clock gates 0.075 mW; 72.314 mW in the instances (72.486) and 28.0 mW that the specification adds for the macros.

What the figures rest on, and what was not run: the SRAM and register-file views are typical only, so the paths through the macros, the power and the IR drop are estimates (sign-off says so in its notes); sign-off's DRC deck ran on 83 of the die's 414 windows; the ECO's own repair is off (its route has not converged, run 7), so the routed database goes to the views unchanged. `make hold-loss` reads two scan steps 3 ps lower at FF (+8.6 ps) than sign-off and the ECO stage do on the same database; the cause was not found (see the run record). The run began from d34f649 and took 92bbfe0 before the clock tree, as above; a build of 6a50ca4 alone from an empty `build/` was not run.

## Release 1.0

Release 1.0 is **signed off**: `signoff run signoff/mfe.toml --release` gave `SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults`, with `signoff/pending` empty and every own script passing beside the recorded and the release runs. The design is run 8 ([runs/sixth_route.rst](runs/sixth_route.rst)): commit 38a6232 built from an empty `build/` at eight threads to GDS and the views; its Liberty views were committed (4208ff6); `make signoff THREADS=8` on 4208ff6 recorded `runs/signoff.csv` with SIGNOFF PASS; `make signoff THREADS=8 RELEASE=1` on 39b74c8 released with the same verdict, the same input files (sign-off's hashes of the netlists, the final database, the GDS, the views and the sources) and the same figures. The three commits differ only in the committed views, the record and the Makefile's release switch. Run 8 closed the last open class, hold at FF (-3.2 ps in runs 6 and 7), by aiming the hold repair on the global route at 15 ps instead of 6, after a reading of how much hold slack the detailed route takes from each endpoint.

Every figure below is from run 8's recorded sign-off (`build/signoff/mfe`, `runs/signoff.csv`, commit 4208ff6) or our own scripts beside it, unless the row says otherwise; the release run on 39b74c8 gave the same figures.

| Target | Requirement | Measured | Run or commit | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | +3.2 ps at SS; +135.4 ps at TT, +181.7 ps at FF; shift +156.1 ps at SS | run 8 (4208ff6) | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +20.4 ps at SS, +14.0 ps at TT, +4.7 ps at FF, in both modes | run 8 (4208ff6) | met |
| Clock-pin slew | at most 60 ps at the typical corner | 36.7 ps | run 8 (4208ff6) | met |
| Port registers against the mean clock arrival | sign-off's bound for ASAP7, 5% of the period (47.1 ps) | 36.0 ps at SS (port_skew_ns), `u_r_in.input_beat_q[310]_reg`; 0 of 1,075 port registers over at any corner | run 8 (4208ff6) | met |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 in sign-off's bench; every bench run passes on the final netlist (gatesim) | run 8 (4208ff6) | met |
| Sequencer model on the workload | at least 1.6 | 1.855 (window of 3) | 46613b1 | met |
| Fill latency, beat to bank | at most 4 cycles | 3, on the RTL and on the final netlist at the macro pins | run 8 (4208ff6) | met |
| Pair latency, index read to output register | at most 8 cycles | 3 without conflicts, 8 at worst (six reads in one bank), on the RTL and the final netlist | run 8 (4208ff6) | met |
| Outline | 4:3, taller than wide, 46% starting utilisation, fixed at RTL freeze | die 170.100 x 227.352 um (38,672.6 um2, goal at most 38,673), core 167.940 x 224.100 um, 46.73% at the floorplan | run 8 (4208ff6) | met |
| SLVT share | at most 25% of cells | 863 of 105,980 cells (0.81%) on the final database | run 8 (4208ff6) | met |
| Size | planned at about 48,000 placed cells, corrected to about 80,000 synthesised and 86,000 placed (design specification, Size) | 81,558 synthesised (sign-off's count), 87,530 at placement, 105,980 on the final database with the tree, hold and scan buffers (13,010 hold buffers) | run 8 (4208ff6) | estimate corrected |
| Static IR drop | at most 3% per rail | 2.76% (19.4 mV) on VDD, 2.38% on VSS, at 100.5 mW on the workload | run 8 (4208ff6) | met |
| Routing | no violations | 0 router markers after five passes (2 h 4 min at 8 threads, 40.0 GB); sign-off routing, placement, grid and macros pass | run 8 (4208ff6) | met |
| DRC, LVS | clean | sign-off drc (83 of 414 windows, as the command draws them) and lvs pass | run 8 (4208ff6) | met |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | sign-off electrical passes | run 8 (4208ff6) | met |
| Four-state run after reset | no control output unknown | passes on the RTL and on the final netlist | run 8 (4208ff6) | met |
| Final netlist against the RTL | proved equal | sign-off rtl: 521 of 521 outputs, 20,946 registers, their clocks and resets, and 1,682 macro inputs proved equal; equiv and gatesim pass | run 8 (4208ff6) | met |
| Scan shift through every chain | every chain flushes | 8 chains at their expected length (2,978 or 2,979, and 81) and polarity on the final netlist; the bad case fails | run 8 (4208ff6) | met |

What the figures rest on, and what was not run: the SRAM and register-file views are typical only, so the paths through the macros, the power and the IR drop are estimates (sign-off says so in its notes); sign-off's DRC deck ran on 83 of the die's 414 windows; the ECO's own repair is off (its route has not converged, run 7), so the routed database goes to the views unchanged. Hold at FF leaves 4.7 ps, about what flat timing at the top may take from a block, so the top should time hold flat (see the integration notes). The views were committed from the build that sign-off judged, so `rebuilt` in run 8's sign-off compares them with that same build; that a rebuild from a clean checkout gives them again is shown only when the next one runs (runs 6 and 7 showed it for the earlier design).

## RTL freeze

The RTL was frozen at commit 791e61d, and release 1.2 changed it (e87b05f) to mend the two faults above, at the same outline, ports and limits. At 46% starting utilisation and 4:3, taller than wide, it gave a core of 167.940 x 224.100 um (width x height) inside a die of 170.100 x 227.352 um, which is the outline from now on: the floorplan takes it as a number and stops if the die moves. The flat block's sign-off timing is its flat timing: there is no hierarchy of hardened partitions.

`signoff/pending` was empty at releases 1.0 and 1.1. At release 1.2 it holds one row, the setup goal above.

Runs and their records are in [runs/](runs/runs.rst). The design is specified in [doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for the top-level owner in [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs rumur (Debian package `rumur`) and runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: sign-off's lock, design, bench, mutants and coverage checks, the generated cases and our own checks on the RTL, the flow through global placement with its checks, and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan flop replacement, placement with repair (`build/mfe/`) |
| `make signoff` | The whole flow from synthesis to GDS and the views (`build/views`), then the sign-off command with `--record` and our own scripts on the final design beside it; `RELEASE=1` runs the release bars instead of recording, after a recorded run. Run 12 (release 1.2) took 4 h 19 min from an empty `build/` to the views at 8 threads, not counting its failed global route, and 54 min for the recorded sign-off (run 11: 3 h 7 min and 36 min). Keep `THREADS` the same for every make in one build: a stage runs again when its command or its inputs change, and the thread count is part of the command. The ECO's repair is off unless `ECO_REPAIR=1` is given, since its route has not converged; it needs the machine to itself (38.5 to 40.0 GB at the detailed route's peak) |
| `make views` | The hand-off views from the final database, one session for each corner, the stand-alone SDCs for each mode and corner, and their read-back (`views-check`, with the bad case `views-check-bad` that must fail) |
| `make hold-loss` | Hold slack at FF for each endpoint on the global-route database and on the routed extraction, and what the detailed route took from each (`hold-loss-bad` must fail) |
| `make hold-classes` | The final database's hold buffers counted by where their chains end (scan steps on one leaf or across leaves, D pins behind a clock gate or not, ports, macro inputs) in `build/mfe/reports/hold_classes.txt`; `hold-classes-bad` must fail |
| `make power-groups` | Sign-off's power of each instance on the workload, summed by clock tree, clock gates, registers, hold buffers, macros and other cells, in `build/mfe/reports/power_groups.txt`; `power-groups-bad` must fail |
| `make unit-cells` | A hierarchical synthesis that gives the cells of each unit in `runs/unit_cells.txt` |
| `make picture` | The routed picture in `runs/route.png`, drawn from the final database |
| `make ci-flow` | The flow through global placement, with the constraint, macro, supply, floorplan and scan checks |
| `make bench`, `make mutants`, `make coverage` | Sign-off groups on the sources |
| `make xcheck`, `make latency`, `make check-vt` | Our own checks: four-state run after reset, latencies at the macro pins, SLVT share; each has a `-bad` target that must fail |
| `make model` | The Murphi models of the gather and sequencer protocols |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Each release is rebuilt and released again with `make signoff THREADS=8 RELEASE=1` in a clean clone of its release commit with an empty `build/`: release 1.2 from 538382b (or 96b743d, whose flow and design files are the same), release 1.1 from 6a50ca4 (or f2ddadd, whose flow and design files are the same), release 1.0 from 39b74c8 (or 3e013b7). A release commit holds its own record and views, so the sign-off run compares the rebuilt design with that release's figures; 1.0's flow files differ from 1.1's, and are read from 1.0's commit.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that runs keep their results and clean checkouts start empty.
