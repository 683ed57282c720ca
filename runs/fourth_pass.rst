Fourth full pass
================

This pass takes the third pass's misses at their causes: the SG13G2 wire
RC fitted to the sign-off extraction, repeaters on SG13G2 wires over
300 um, smaller SG13G2 clock tree buffers, and the post-route ECO stage in
the chain, which now also moves the far loads of nets that miss the slew
limit onto a buffer of their own (run records Wire RC against the sign-off
extraction and Post-route ECO stage).

Both levels were built in one clone at flow 1054533 with an empty build
folder, except that the stages up to scan stitching were copied from an
earlier clone of the same pass, whose inputs had the same content (the
digests matched, and make rebuilt from the clock tree on). Placement, tree
and global routing ran at four threads and detailed routing at eight. The
sign-off command then ran on each level as ``make signoff`` runs it, with
``--record``, and the project's own checks ran beside it with the commands
of ``scripts/signoff.sh``.

Two earlier clones of the pass were stopped after global routing or
detailed routing and judged there:

.. list-table:: SG13G2 tree cells against utilization and setup, after global routing
   :header-rows: 1

   * - Tree cells
     - Setup WNS, slow (TNS)
     - Utilization
   * - sg13g2_buf_16 roots, sg13g2_buf_8 and sg13g2_buf_4 (third pass)
     - -0.076 ns (-0.363 ns), kit RC
     - 69.2% final
   * - sg13g2_buf_8 roots, otherwise as before
     - -0.119 ns (-0.850 ns)
     - 69.1%
   * - and sg13g2_buf_4 leaf clusters and branch delays
     - -0.158 ns (-0.634 ns)
     - 68.6%
   * - sg13g2_buf_8 roots, sg13g2_buf_4 elsewhere (this pass)
     - -0.106 ns (-0.691 ns)
     - 67.9%

Results
-------

.. list-table:: The ECO stage's figures on its own extraction, which matches sign-off's
   :header-rows: 1

   * - Figure
     - ASAP7 before
     - ASAP7 after round 1 (kept)
     - SG13G2 before
     - SG13G2 after round 1 (kept)
   * - setup WNS, slow (TNS)
     - -23.0 ps (-113.8 ps)
     - +9.7 ps (0)
     - -0.247 ns (-0.776 ns)
     - -0.096 ns (-0.096 ns)
   * - hold WNS, slow and fast
     - +7.6 ps, -2.6 ps
     - +7.6 ps, +6.0 ps
     - +6 ps, +1 ps
     - +42 ps, +30 ps
   * - slew and capacitance pins over
     - 59 slew, worst -26.0 ps
     - none
     - none
     - none
   * - nets routed again
     -
     - 334, 0 router violations
     -
     - 59, 0 router violations

On ASAP7 the slew misses were the far loads of two lane combiner select
nets, 30 and 26 of them, driven by one strong buffer each across the lane.
The stage put a BUFx4 among each group. SG13G2's second round stopped its
design repair on RSZ-0074, repaired setup without buffering and ended at
-0.210 ns, so the stage kept round 1. Its one failing path runs through the
48:1 symbol read, and its capture clock arrives 0.41 ns before its launch
clock inside the sequencer::

     0.0773    0.0019    4.6153 ^ u_sequencer.address_select[1]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     0.0811    0.0010    9.6260 ^ u_sequencer.issue_data[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                       -0.0964   slack (VIOLATED)
