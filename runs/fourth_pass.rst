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

.. list-table:: Sign-off figures, third and fourth pass
   :header-rows: 1

   * - Figure
     - ASAP7 third
     - ASAP7 fourth
     - SG13G2 third
     - SG13G2 fourth
   * - verdict of the sign-off command
     - FAIL (stale rows, record)
     - PASS
     - FAIL (stale row)
     - OPEN (setup)
   * - setup WNS func, slow
     - -21.4 ps
     - +9.6 ps
     - -1.096 ns
     - -0.096 ns (1 endpoint)
   * - setup WNS func, typical / fast
     - +126.9 / +194.9 ps
     - +127.7 / +193.4 ps
     - +1.233 / +1.664 ns
     - +1.094 / +1.533 ns
   * - setup WNS shift, slow
     - +3.56 ns
     - +3.55 ns
     - +11.72 ns
     - +10.88 ns
   * - hold WNS, worst corner
     - -2.7 ps at FF
     - +6.0 ps at FF
     - -29.6 ps at fast
     - +28.2 ps at typical
   * - slew or capacitance pins over
     - 1 slew at SS, 45 at FF
     - none
     - 5 capacitance at slow
     - none
   * - port register skew, slow (limit)
     - 38.5 ps (50.9)
     - 38.6 ps (50.9)
     - 183.4 ps (300)
     - 130.6 ps (300)
   * - clock skew, whole die, slow
     - 57.0 ps
     - 56.7 ps
     - 0.335 ns
     - 0.426 ns
   * - clock insertion, slow
     - 0.54 ns
     - 0.55 ns
     - 3.34 ns
     - 4.31 ns
   * - DRC, LVS
     - 0 (16,515 stock markers), pass
     - 0 (16,511 stock markers), pass
     - 0, pass
     - 0, 0, pass (DRC 5,373 s)
   * - static IR drop
     - 0.51%
     - 0.51%
     - 0.07%
     - 0.05%
   * - power at the workload, typical (leakage)
     - 16.25 mW (0.059)
     - 16.26 mW (0.059)
     - 91.19 mW (0.019)
     - 78.88 mW (leakage 0.018 mW, clock 22.2 mW)
   * - placed cells, final
     - 64,280
     - 64,443
     - 72,935
     - 75,178
   * - hold buffers, final
     - 2,562
     - 2,721
     - 269
     - 116
   * - branch delay buffers
     - 344
     - 344
     - 650
     - 601
   * - core utilization, final (own check)
     - 64.5%
     - 64.6%
     - 69.2%
     - 67.9%

The project's own checks ran on the final databases with the commands of
``scripts/signoff.sh``. Scan flush and the four-state reset check pass on
both levels, ASAP7 has 62 SLVT cells (0.10%) and 52.1% RVT, SG13G2 has no
shape on TopMetal2, and check_floorplan passes on both (64.6% and 67.9%).
check_clocks passes the crossing balance, the port registers and every
region's mean at both corners and in both modes, and fails the skew within
a lane:

.. list-table:: Skew within a lane, check_clocks on the hand-off SPEF, func and shift alike
   :header-rows: 1

   * - Level and corner
     - Lane 0
     - Lane 1
     - Target
   * - ASAP7, SS
     - 56.7 ps
     - 37.1 ps
     - 25 ps
   * - ASAP7, FF
     - 40.5 ps
     - 36.1 ps
     - 25 ps
   * - SG13G2, slow
     - 0.324 ns
     - 0.261 ns
     - 0.100 ns
   * - SG13G2, fast
     - 0.149 ns
     - 0.112 ns
     - 0.100 ns

SG13G2 also fails its register clock-pin slew at slow, with 70 pins over
0.150 ns (worst 0.198 ns, u_lane_1.u_lane.u_combiner.g_pair[10]), a row
that passed in the third pass.

What the pass shows
-------------------

- The fitted RC brought SG13G2's global-route estimate close to sign-off:
  -0.106 ns at global routing against -0.247 ns on the extracted routes,
  where the third pass read -0.076 ns and -1.096 ns. The ECO stage took
  the rest down to one endpoint.
- The ECO stage closed ASAP7 in one round, and its slew split cleared the
  59 pins in one step. On SG13G2 the repair's buffering stops on RSZ-0074
  on routed nets, so its setup repair resizes and swaps pins only.
- Smaller SG13G2 tree buffers bought 1.2 points of utilization, and cost
  1.0 ns of insertion, lane skew and clock-pin slew. A tree that meets
  both needs its leaf clusters sized by load rather than one buffer for
  all.

Not run or not finished
-----------------------

- The stages up to scan stitching were copied from an earlier clone of the
  pass with the same inputs, as described above, and not rebuilt in the
  signing clone.
- The sign-off command and the own checks ran per level with the commands
  of ``scripts/signoff.sh``, not as one ``make signoff``.
- The ECO stage repairs in functional mode only. Shift mode and the typical
  corner were judged only by sign-off.
