# Groton-MFE

Groton-MFE is the meshlet fetch and culling front end of one graphics processing cluster of a mesh-shading GPU. It takes meshlet work items from task dispatch, reads each meshlet's descriptor from the cluster's L1 over an AXI4 read master, culls the meshlet against six frustum planes and its normal cone on two FP32 fused multiply-add pipes, gathers the vertex records of the survivors into eight vertex banks, and sends triangle pairs with their six vertex records to primitive setup. It is one flat block on ASAP7, timed at 941 ps (1.0625 GHz) at the SS corner, with ten SRAM macros. The RTL is Verilog, and the flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make.

<img src="runs/route.png" width="300" alt="Routed block of run 4: the eight vertex banks in two columns at the center, the index SRAM in the north-east and the queue SRAM at the south edge">

The block is **not signed off**. The table gives each target of the requirements against what has been measured, with the commit of each figure. Run 4's sign-off figures come from `signoff run --only` on its routed database before the ECO stage, which was built with the scan-port budgets from before commit e344efc (runs/second_route.rst); no full sign-off run has been made yet.

| Target | Requirement | Measured | Commit | State |
|---|---|---|---|---|
| Main clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off on run 4's route before its ECO: -5.25 ps, one endpoint of 42,519 | 072dcd8 (run 4) | open |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | sign-off on run 4's route before its ECO: -6.9 ps at SS, -5.9 ps at TT, -8.3 ps at FF (124 endpoints) | 072dcd8 (run 4) | open |
| Clock-pin slew | at most 60 ps at the typical corner | 45.8 ps at SS after the clock tree; sign-off's clocks check passes on run 4's route | 072dcd8 (run 4) | met on run 4's route |
| Port registers against the mean clock arrival | within 30 ps | 26.0 ps at SS after the clock tree; sign-off's clocks check passes on run 4's route | 072dcd8 (run 4) | met on run 4's route |
| Sustained workload (40% culled) | at least 1.5 triangles a cycle | 1.616 | c308632 | met |
| Sequencer model on the workload | at least 1.6 | 1.855 (window of 3) | 46613b1 | met |
| Fill latency, beat to bank | at most 4 cycles | 3 (RTL and synthesised netlist) | 791e61d | met |
| Pair latency, index read to output register | at most 8 cycles | 3 without conflicts, 8 at worst (six reads in one bank) | 791e61d | met |
| Outline | 4:3, taller than wide, 46% starting utilisation | core 167.9 x 224.1 um at 45.96% | fe601e7 | met |
| SLVT share | at most 25% of cells | 0.1% at placement | fe601e7 | met |
| Planned size | about 48,000 placed cells | 84,398 at placement, 97,329 on the routed database, taps and fill aside (run 4) | 072dcd8 (run 4) | open (see runs/trial_synthesis.rst) |
| Static IR drop | at most 3% per rail | 4.33% on VDD, 4.34% on VSS at 99.8 mW on the workload, worst at the vertex banks (run 4's route) | 072dcd8 (run 4) | open |
| Routing | no violations | run 4: 0 router markers after six passes (2 h 11 min at 8 threads); sign-off routing, antenna, placement, grid and macros pass | 072dcd8 (run 4) | met on run 4's route |
| DRC, LVS | clean | run 4's GDS: LVS passes; DRC has 165 M6.W.2 and 27 V7.M7.EN.1 markers on the rows of the M8 straps | 072dcd8 (run 4) | LVS met, DRC open |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | run 4: 326 pins over 320 ps at SS (scan SI steps), 15 ports with no buffer | 072dcd8 (run 4) | open |
| Four-state run after reset | no control output unknown | RTL passes; run 4's routed netlist fails: scan_out is unknown, carrying an unreset flop | this landing | open |
| Scan shift through every chain | every chain flushes | 8 chains at their expected length and polarity on run 4's routed netlist, with the chains reordered by leaf | 072dcd8 (run 4) | met on run 4's route |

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
| `make ci-flow` | The flow through global placement, with the constraint, macro, supply, floorplan and scan checks |
| `make bench`, `make mutants`, `make coverage` | Sign-off groups on the sources |
| `make xcheck`, `make latency`, `make check-vt` | Our own checks: four-state run after reset, latencies at the macro pins, SLVT share; each has a `-bad` target that must fail |
| `make model` | The Murphi models of the gather and sequencer protocols |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that runs keep their results and clean checkouts start empty.
