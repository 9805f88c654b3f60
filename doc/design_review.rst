Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again by a second reading of the plan. Each
row gives the failing case that was shown, its severity, the fix that the
specification now carries, and the test or run that covers it. The bench runs
are those of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``tri_ready`` registered, one low cycle lets the output register
       load the next pair over the one it holds. Waiting for the registered
       copy halves the rate. On AR the same request is accepted twice.
     - high
     - ``tri_ready`` and ``axi_arready`` drive the load enable of their
       output registers directly. A two-entry skid buffer behind each takes
       the request in flight, and its registered fill level stalls upstream.
     - ``ready_random`` (random ready on both ports every cycle, every pair
       and read checked once, second read on an outstanding ID fails);
       sign-off timing of both enable paths.
   * - R2
     - A pair that waits for its replay reaches 1.13 triangles a cycle on an
       8 x 8 grid patch in first-use order, whose pairs need banks 0, 0, 1, 1.
     - high
     - Bank reads are decoupled from pairs by a window of pairs, each bank
       serving the oldest waiting corner. The window depth is chosen with the
       sequencer's cycle model on the sustained workload. Reuse of reads
       across pairs is left out (see case 2-1).
     - ``model/seq_model.py`` on the workload and the patch; bench
       ``workload`` figure and ``grid_patch``.
   * - R3
     - 124 triangles at a list offset of 16 modulo 32 need 13 rows, and the
       last overwrites the next region.
     - medium
     - ``mfe_index_pack`` rotates each list to byte 0 of its region, so 372
       bytes always fit in 12 rows.
     - ``unaligned`` (offsets 0, 1, 16 and 31 modulo 32, eight meshlets back
       to back).
   * - R4
     - Four banks and the index SRAM in one column leave no room for the cull
       pipes, the queue SRAM touched the west pin edge, and the core estimate
       left out about 8,000 flops.
     - medium
     - Index SRAM in the north-east, cull in the south third, no macro on the
       west or east edge, core sized from trial synthesis.
     - First placement with its picture, and the floorplan check in CI.
   * - R5
     - A reset that acts two cycles late leaves the ports open, so work items
       and beats are taken and lost, and a read accepted then is unknown to
       the cleared ID table.
     - high
     - The synchronised reset closes every port handshake at the same edge at
       which the registers behind it start to clear, and keeps it closed
       until release. Assertion is synchronised too (case 2-3).
     - ``reset_main``, ``reset_apb``, ``reset_both`` (no handshake while in
       reset, at every cycle of a transfer); the four-state run after reset.
   * - R6
     - With reads outstanding at a main reset alone, an old vertex beat later
       arrives as a descriptor.
     - high
     - ``rst_n`` is also the reset of the L1's read port. The interface note
       and the integration notes state it.
     - ``reset_main`` with reads outstanding; the L1 model fails on a beat for
       an ID with no read outstanding.
   * - R7
     - An error response or out-of-range counts turn a descriptor into a NaN
       sphere and a 24-row list, and a triangle count of 0 holds its slot for
       good.
     - medium
     - Read errors and counts of 0, above 64 or above 124 make an error
       meshlet that skips cull and gather and sends one defined pair. Slots
       and regions are released at the end of each meshlet.
     - ``errors`` (each error kind, then 40 error meshlets in a row, then
       normal traffic).
   * - R8
     - A six-beat burst of a triangle list at byte 4,000 crosses a 4 KB page.
     - medium
     - Every read is a single beat of one aligned line, so none crosses a
       page. This replaces the burst splitting of the plan and costs one AR
       transfer a line, well within the channel's rate.
     - ``unaligned`` (lists across pages); the L1 model checks every read.
   * - 2-1
     - With the output stalled, a single-triangle meshlet in slot 0 finishes
       its reads, slot 0 is reused, and the next meshlet's (0, 1, 2) reuses
       the earlier vertices from the window.
     - high
     - No reuse of reads across window entries. Corners with a repeated
       index within one pair share a read, and nothing else does.
     - ``slot_reuse`` (long ``tri_ready`` stalls over single-triangle
       meshlets).
   * - 2-2
     - Two entries of a vertex-index list name one record. Both fall in one
       line and lane, and the ID table can steer the lane to one bank only.
     - high
     - A local index joins a line's read only if its lane and its bank are
       both free in that read, so each returned lane has one destination.
     - ``dup_index``.
   * - 2-3
     - A reset that is asserted asynchronously drops ``wi_ready`` or
       ``apb_pready`` between clock edges, inside a neighbour's setup
       window, and the APB side may capture the abort in ``pready`` but not
       in ``pslverr``.
     - high
     - Each reset is synchronised for assertion and release. Port gates,
       synchronous resets and the other domain's handshake clear come only
       from synchroniser outputs, and the minimum lengths include the delay.
     - ``reset_main``, ``reset_apb``, ``reset_both`` (port changes only after
       clock edges); the crossing check of sign-off.

Questions left open by the review
---------------------------------

The review also named six suspicions that it could not show. Each was settled
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Question
     - Outcome
     - Shown by
   * - Does the FMA latency fit the cone test's chain into 32 slots?
     - Yes. With the clock-gated operand register a dependent operation
       issues six slots later, and the longest chain of six operations ends
       at slot 30.
     - cull unit bench at one to three pipes
   * - Can north-edge pins use the horizontal layers M4 and M6?
     - Yes, placed one by one, since the pin placer refuses horizontal
       layers on that edge. On the top track the router found no via landing
       for a dozen of them (DRT-0255), so they stand one track lower.
     - floorplan check (pin layers and sides); run 4's detailed route
   * - Do M6 straps over the bank columns take the crossbar tracks?
     - No. Run 4's detailed route ended with no markers, and its global route
       used 13% of M6.
     - run 4's route
   * - Is IR drop worst at the bank columns?
     - Yes. Run 4's grid dropped 4.33% at the register files of the vertex
       banks. M7 straps and M8 and M9 straps every 5.4 um brought the worst
       drop to 2.76%, still at a bank.
     - sign-off ir on runs 4 and 5
   * - Can AR and R deadlock through a shared buffer?
     - Yes, if a vertex-index list read is issued without a list buffer
       entry reserved for it: the list beat blocks the R channel, the vertex
       beats behind it cannot free their IDs, and grouping waits for an ID.
       Every list read is now issued with a reserved entry.
     - ``gather.m`` with the credit off (deadlock) and on (no error)
   * - How is the unused triangle of an odd last pair masked?
     - Bit 31 of ``tri_tag`` is 0 and ``tri_data`` bits [383:192] are zero.
     - every bench case with an odd triangle count
