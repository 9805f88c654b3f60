Mutants
=======

The first sign-off mutant run on the integrated bench (commit ab7fc94) caught
25 of 30 mutants drawn over all modules, against 26 required, and 20 of 20 in
control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 340 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         survivor 12 (all): rtl/mfe_index_pack.v:171: 'row_done & (row_region == g[2:0])' stuck at 1
         survivor 23 (all): rtl/mfe_fma32.v:412: u_fma.s4_significand[15] stuck at 1 in '&s4_significand[17:12]'

Two survivors showed weak tests. The L1 model answered every read after
exactly 24 cycles, so triangle lists never arrived after the vertex records
and an early region completion did no harm; the bench now answers at random
latencies, late on ID 1 in some runs. The cull test saw only ordinary
spheres, so an FMA rounding error never flipped a decision; the new
``cull_edges`` case puts spheres within a few ulps of every plane and cone
decision. With ``scan_en`` held at 0 for inserted logic, the run at commit
c308632 passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 326 s
         survivor 2 (all): rtl/mfe_gather.v:709: kept_banks[0] stuck at 1
         survivor 4 (all): rtl/mfe_tri_seq.v:277: bit 16 of a constant inverted in 'grant_entry <= ...'
         survivor 10 (all): rtl/mfe_wi_in.v:94: out_valid stuck at 0 in 'port_valid_q | out_valid'

The three survivors that remain change no behaviour that the interface note
specifies. The first only forces extra vertex reads. The second is a reset
value that is overwritten before it is used. The third is covered by the
in-flight count of BUSY, so STATUS reads the same.
