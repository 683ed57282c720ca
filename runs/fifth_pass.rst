Fifth full pass
===============

This pass is the third attempt at the skew within a lane, after the tree
stage's branch balance (run record Clock tree balance by branch) and the
post-route balance (run record Post-route clock balance). It reads where
the late and early registers of each lane come from on the fourth pass's
final databases, changes the tree at those causes, and takes wus_asap7 from
the clock tree to sign-off. SG13G2 was taken to its ECO stage and judged
there, and its change was taken back.

Cause
-----

The project's clock probe traced every register's clock path on the
fourth pass's final databases (sign-off SPEF, slow corner). On ASAP7 the
latest registers of lane 0, the 31 entries of ``u_refgen.g_gold[0]`` at
576 to 579 ps, sat behind two ``BUFx2`` cells that ``repair_clock_nets``
had put on the 49 um wire from their leaf to the clock gate, and the
trunk from the clock port held ``BUFx2``, ``BUFx3`` and ``BUFx4f`` cells of
the same repair::

   g_gold[0].entry_state[2]/CLK <- clkbuf_2_3__f (BUFx12) <- clkbuf_0 (BUFx12)
     <- u_gate (ICGx1) <- wire6668 (BUFx2) <- max_length6669 (BUFx2)
     <- clkbuf_leaf_44_clk_core (BUFx8) <- wire6687 (BUFx2) <- max_length6689 (BUFx3) ...

The repair chose the library's smallest buffers, whose delay depends most
on the wire after them, so the estimate missed the extracted arrival of the
branches behind them by more than the target. On SG13G2 the spread lies inside the clock gates'
subtrees: a bank entry of 48 registers spans up to 0.19 ns, where some of
its registers hang on a branch delay buffer of their own and others do not.
Of SG13G2's 70 clock pins over the 0.150 ns slew check, most sat on the
``sg13g2_buf_4`` leaves of lane 1's pair bank entries, and global-route
estimates read those slews within 10% of the extraction.

Change
------

``flow/cts.tcl`` (37df4e6):

1. ``repair_clock_nets`` may use only the tree's own buffers (the other
   buffers are set dont_use around it).
2. Each tree buffer whose register clock pins read over the slew target on
   global-route estimates (50 ps on ASAP7, 0.135 ns on SG13G2) moves up one
   size, before the branch balance.

A variant that also dropped the balance's delay buffers for part of a net's
registers was run beside it on both levels and not kept. On SG13G2 it left
a group of free lane 0 registers 1.0 ns early.

Results after the tree
----------------------

The probe on each tree database, global-route estimates with the flow's RC,
slow corner, latency midway between early and late:

.. list-table:: Lane arrivals after the tree stage
   :header-rows: 1

   * - Level, lane
     - fourth pass (1054533)
     - this change
     - and no partial delays (not kept)
   * - ASAP7 lane 0
     - 554.0 to 617.4 ps (63.4)
     - 569.9 to 603.6 ps (33.6)
     - 567.2 to 601.5 ps (34.3)
   * - ASAP7 lane 1
     - 555.6 to 591.6 ps (36.0)
     - 570.2 to 600.1 ps (29.9)
     - 569.3 to 595.9 ps (26.6)
   * - SG13G2 lane 0
     - 4.304 to 4.508 ns (0.204)
     - 4.358 to 4.559 ns (0.201)
     - 3.438 to 4.552 ns (1.114)
   * - SG13G2 lane 1
     - 4.316 to 4.514 ns (0.198)
     - 4.360 to 4.552 ns (0.192)
     - 4.200 to 4.555 ns (0.355)

wus_asap7
---------

Built in one clone at 37df4e6 from the clock tree on (the stages up to scan
stitching copied from the fourth pass, whose inputs had the same content),
with four threads and eight for detailed routing. The sign-off command ran
on the final database with ``--record``, and the project's own checks ran
with the commands of ``scripts/signoff.sh``. Later commits change
``flow/cts.tcl``, ``flow/eco.tcl`` and ``flow/post_route.tcl`` in ways that
do not change ASAP7's commands: the SG13G2 settings below, and the ECO's
setup fallbacks, which run only after a stop on RSZ-0074, and ASAP7's ECO
stopped on none. The views were built again at e7d8898 with the new views
rules.

.. list-table:: wus_asap7, fourth pass against this pass (sign-off command unless marked own)
   :header-rows: 1

   * - Figure
     - fourth pass (1054533)
     - fifth pass (37df4e6)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed)
   * - setup WNS func, SS / TT / FF
     - +9.6 / +127.7 / +193.4 ps
     - +12.3 / +139.5 / +201.2 ps
   * - setup WNS shift, SS
     - +3.55 ns
     - +3.62 ns
   * - hold WNS, worst corner
     - +6.0 ps FF
     - +5.8 ps FF
   * - clock skew, clk_core at SS
     - 56.7 ps
     - 40.6 ps
   * - port-register skew
     - 38.6 ps
     - 19.7 ps
   * - skew within lane 0 and lane 1, SS (own, target 25 ps)
     - 56.7 and 37.1 ps
     - 40.6 and 31.1 ps
   * - skew within lane 0 and lane 1, FF (own)
     - 40.5 and 36.1 ps
     - 32.5 and 31.1 ps
   * - branch delay buffers, hold buffers (global route and ECO)
     - 344, 2,721
     - 411, 2,051
   * - placed cells, utilization (own)
     - 64,443, 64.6%
     - 63,855, 64.6%
   * - IR drop, power at the workload, leakage
     - 0.51%, 16.26 mW, 0.0595 mW
     - 0.50%, 16.31 mW, 0.0598 mW
   * - DRC, LVS
     - 0 (16,511 stock markers), pass
     - 0 (16,416 stock markers), pass

Stage figures: after global routing setup -3.0 ps (fourth pass -10.2 ps),
after detailed routing on the ECO's extraction -18.5 ps and hold -4.0 ps at
FF with 7 slew misses, after the ECO's first round +12.3 ps, hold +5.8 ps,
no slew miss. Every own check passes except the skew within a lane
(check_scan, check_reset, check_floorplan, check_vt_mix, check_views).

wus_sg13g2
----------

The same change on SG13G2 was taken through detailed routing and the ECO
stage in the same clone. It upsized 85 leaf buffers to ``sg13g2_buf_8``.

.. list-table:: wus_sg13g2, fourth pass against the change
   :header-rows: 1

   * - Figure
     - fourth pass (1054533)
     - with the change (37df4e6)
   * - setup WNS (TNS), after global routing
     - -0.106 ns (-0.693 ns)
     - -0.202 ns (-1.785 ns)
   * - setup WNS (TNS), routed, on the ECO's extraction
     - -0.247 ns (-0.776 ns)
     - -0.342 ns (-0.868 ns)
   * - after the ECO
     - -0.096 ns
     - -0.342 ns (round 1 read -0.441 ns and was dropped)
   * - skew within lane 0 and lane 1, slow, own, per-corner SPEF
     - 0.312 and 0.283 ns (final)
     - 0.302 and 0.274 ns (routed)
   * - register clock pins over 0.150 ns at slow (worst)
     - 122 (0.217 ns)
     - 93 (0.194 ns)

The worst path moved to the detector (``node_value[23]`` to
``batch_value[1]``), where the capture clock arrives 0.376 ns before the
launch clock, less 0.147 ns of reconvergence pessimism, and a
``sg13g2_nand3_1`` drives 86 fF with a 1.175 ns slew. The leaf sizing did
not hold the clock pins under 0.150 ns, because the branch balance that
follows it puts ``sg13g2_buf_4`` delay buffers on parts of the leaves. The
change therefore stays on ASAP7 only (4561223), and SG13G2's result remains
the fourth pass's. The tree stage still runs a second global-route
estimate after the leaf sizing on SG13G2, where the sizing is empty, so a
rebuild of SG13G2 from 4561223 on gives another tree than the fourth
pass's (run record Release 1.0).

The ECO stage's setup repair stopped on SG13G2 at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout26524/X'
   and net 'net26524' at grid (1098000, 594000): found route to 1 pins, expected 4

Setting the net and its driver dont_touch, and a new global route of every
net, each left the same stop. The stage now falls back to repair without
buffering and then to sizing alone (``-sequence sizeup``), which repaired
12 of the 14 failing endpoints but not the worst, whose fix needs a buffer
on the path through ``fanout26524``.

The own clock check now reads each corner's SPEF, which scales SG13G2's
capacitance by 1.12 at slow as sign-off does. On the fourth pass's final
database it reads the figures above in place of the 0.324 and 0.261 ns and
70 pins read on the nominal SPEF.

What is still open
------------------

- Skew within a lane on both levels, after three attempts: best ASAP7 40.6
  and 31.1 ps at SS (this pass), best SG13G2 0.312 and 0.283 ns at slow
  (fourth pass). The tree builder's own subtrees spread by up to 31 ps on
  ASAP7 (``u_pipe_gate``, 999 registers) and 0.19 ns on SG13G2 (a bank
  entry of 48), more than the targets' room after the branch balance.
- SG13G2 register clock pins over 0.150 ns at slow, and setup at slow on
  one endpoint (fourth pass).
- Not run: SG13G2 fill, final and sign-off with the change, since its ECO
  result already read worse.
