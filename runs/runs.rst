Runs
====

One row for each run of the flow that decided something. Timing is at SS with
5% OCV and 30 ps setup uncertainty, on placement parasitics with ideal clocks
unless the stage says otherwise. Area is standard-cell area after synthesis,
without the macros (4,984.8 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - 1
     - ab7fc94
     - global placement
     - 99,364 (synthesis)
     - 13,623.9
     - not repaired
     - not repaired
     - not run
     - not run
     - not run
     - ``trial_synthesis.rst``
   * - 2
     - fe601e7
     - placement with repair
     - 79,579 (synthesis), 84,549 (placed)
     - 12,313.5
     - +3.3
     - 0
     - -8.3 (ideal clocks)
     - not run
     - not run
     - ``first_placement.rst``
   * - 3
     - 3f825e9
     - detailed route, stopped
     - about 100,000 with the tree and hold buffers
     - 12,313.5
     - -61.8 (global route)
     - -10,992.5 (global route)
     - -125.7 at FF, -72.7 at SS
     - 0
     - 30,435 (second pass, 30%)
     - ``first_route.rst``
   * - 4
     - 072dcd8
     - detailed route
     - 84,398 placed, 8,574 from the tree's repair, 399 from the repair on
       the global route
     - 12,313.5
     - -18.7 (global route, after repair)
     - -41.3 (global route, after repair)
     - +2.7 at FF after the tree; -3.2 at FF after global route
     - 0
     - 0 router markers; sign-off DRC 192 markers in two rules
     - ``second_route.rst``
   * - 5
     - e0ba84e to 01d774d
     - GDS, views and a full sign-off run, with the ECO's repair off
     - 85,531 placed, 7,916 from the tree's repair, 252 from the repair on
       the global route
     - 12,313.5
     - -11.4 (sign-off, SS)
     - -31.1 (sign-off, SS)
     - -8.5 at FF, -3.9 at TT, met at SS (sign-off)
     - 0
     - 0 router markers; sign-off DRC passes
     - ``third_route.rst``
   * - 6
     - 0a28a6e to ec80c14
     - GDS, views and a full sign-off run, with the ECO's repair off (its
       route stopped on DRT-1231)
     - 81,558 (synthesis), 87,530 placed, 102,768 final
     - 12,601.6
     - +19.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - -3.2 at FF (14 endpoints), +0.7 at TT, +7.1 at SS (sign-off)
     - 0
     - 0 router markers after five passes, 2 h 13 min; sign-off DRC and
       LVS pass
     - ``fourth_route.rst``
   * - 7
     - 930c54d to ad1bb5f
     - GDS, views and a full sign-off run from a fresh clone; the ECO's
       repair routed in sessions of its own did not converge and was
       stopped, so the run went on with it off
     - 81,558 (synthesis), 102,768 final
     - 12,601.6
     - +19.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - -3.2 at FF (14 endpoints), +0.7 at TT, +7.1 at SS (sign-off)
     - 0
     - 0 router markers, routed database equal to run 6's; sign-off DRC
       and LVS pass; the ECO's route stopped at 1,209 markers
     - ``fifth_route.rst``
   * - 8
     - 38a6232 (built), 4208ff6 (recorded), 39b74c8 (released)
     - GDS, views, a recorded sign-off and the release, from a fresh clone
       with an empty ``build/``; hold repair on the global route aimed at
       15 ps
     - 81,558 (synthesis), 105,980 final (13,010 hold buffers)
     - 12,601.6
     - +3.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +4.7 at FF, +14.0 at TT, +20.4 at SS (sign-off)
     - 0
     - 0 router markers after five passes, 2 h 4 min; sign-off DRC and LVS
       pass; SIGNOFF PASS
     - ``sixth_route.rst``
   * - 9A to 9F
     - e47eead to 93abb57
     - global route, trials of the clock tree and the repair margins on run
       8's stitched database
     - 96,136 at the global route in 9F (4,082 hold cells)
     - 12,601.6
     - +20.3 (9F, global route, after repair)
     - 0 (9F, global route)
     - +14.7 at FF (9F, global route)
     - 0
     - not run
     - ``seventh_route.rst``
   * - 10
     - 93abb57
     - GDS, views and a sign-off run without the record, from a fresh clone
       with an empty ``build/``; hold cells, earlier write clocks, chains
       along the tree, useful skew
     - 81,558 (synthesis), 97,252 final (4,083 hold cells)
     - 12,601.6
     - +24.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +4.2 at FF, +12.0 at TT, +23.7 at SS (sign-off)
     - 0
     - 0 router markers after seven passes, 2 h 4 min; sign-off DRC and LVS
       pass; SIGNOFF FAIL on ``rebuilt`` and ``record`` alone (run 8's
       views and record)
     - ``seventh_route.rst``
   * - 10A
     - 92bbfe0 (trial)
     - the D-pin hold pass once on run 10's global-route database
     - 97,788 at the global route (5,732 hold cells)
     - 12,601.6
     - +19.5 (global route, SS)
     - 0
     - D pins between 10 and 25 ps at FF: 1,760 to 35 (global route)
     - 0
     - not routed
     - ``eighth_route.rst``
   * - 11
     - 92bbfe0 (from d34f649's clone); views f2ddadd, record 6a50ca4
     - release 1.1: GDS, views, recorded sign-off and release run from an
       empty ``build/``; D pins repaired to 25 ps at the global route
     - 81,558 (synthesis), 99,129 final (5,956 hold cells)
     - 12,601.6
     - +29.6 (sign-off, SS)
     - 0 (sign-off, SS)
     - +11.7 at FF, +20.2 at TT, +23.1 at SS (sign-off)
     - 0
     - 0 router markers after eight passes, 1 h 55 min; SIGNOFF PASS with
       ``--record`` (29 passed) and with ``--release`` (30 passed)
     - ``eighth_route.rst``
   * - 12
     - e87b05f (the mend) with 05ec8d6; views 96b743d, record 538382b
     - release 1.2: the read-ID and cone-test mend laid out from an empty
       ``build/``; the global route's second incremental route stopped with
       GRT-0116 and the stage was rerun with a final full route
     - 82,774 (synthesis), 100,533 final (6,050 hold cells)
     - 12,675.1
     - +3.8 (sign-off, SS)
     - 0 (sign-off, SS)
     - +9.1 at FF, +17.6 at TT, +28.6 at SS (sign-off)
     - 0
     - 0 router markers after seven passes, 2 h 35 min; SIGNOFF FAIL with
       ``--record`` on the setup goal alone (28 passed)
     - ``ninth_route.rst``
