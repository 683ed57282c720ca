Trial clock trees and global routing
====================================

These runs took the placed databases of the trial placement record through
the new clock tree stage (``make cts``) and global routing
(``make groute``), and measured the trees with ``make check-clocks``. The
development runs started from ``4_place.odb``. The stage now starts from
``5_stitch.odb``, and the last section gives the runs on the stitched
databases. Slack is from placement parasitics after the tree and from
global-route parasitics after routing, with propagated clocks, the SDC's
uncertainty and 5% derates. Setup is read at the slow corner and hold at
the fast corner, both loaded in one session.

Clock trees
-----------

Both trees are built in one call to the tree builder, with the clock gates
inside the tree. Run 1 showed two faults. The reset synchronizers in the west
end were clustered with registers at the center,
so a leaf wire of about 87 um on ASAP7 gave clock-pin slews of 152 ps at
``u_reset_axi.u_second/CLK`` (limit 60 ps), and 28 register clock pins on
SG13G2 were over 150 ps (worst 607 ps). ``repair_clock_nets`` now buffers
clock wires over 40 um (ASAP7) and 300 um (SG13G2). On SG13G2 the builder
also placed 3,767 ``sg13g2_buf_16`` cells, and legalization then failed in
the intake's flop rows::

   [ERROR DPL-0017] cannot place instance u_detector.cell_1400.

The SG13G2 tree now uses ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with
``sg13g2_buf_16`` only at the root and 150 um between root buffers.

clk_axi reaches far fewer registers than clk_core (754 against 10,659), so
its tree came out 173 ps (ASAP7) and 1.19 ns (SG13G2) earlier at the
crossing registers, as the design review's R10 predicted. The stage adds
buffers at the clk_axi root until the mean arrival at the registers that
capture a crossing path (682 on clk_core, 36 on clk_axi) differs by less
than half the limit. It took 6 buffers on ASAP7 and 12 on SG13G2.

In run 2 setup repair reached +0.1 ps on ASAP7, but the final legalization
left -88 ps on ``u_noise.low_low_q[14]``, where the capture flop's clock is
48 ps earlier than the launch flop's. Repair now runs in two rounds, each
followed by legalization, as placement does.

.. list-table:: Development runs from 4_place.odb, run 3 as committed
   :header-rows: 1

   * - Figure
     - asap7 run 1
     - asap7 run 3
     - sg13g2 run 2
     - sg13g2 run 3
   * - setup slow WNS / TNS after the tree
     - -180.9 / -3,423 ps
     - -229.7 / -3,893 ps
     - -1.049 / -39.05 ns
     - -1.481 / -51.81 ns
   * - hold fast WNS / TNS after the tree
     - -21.8 / -869 ps
     - -13.2 / -651 ps
     - -0.215 / -16.43 ns
     - -0.203 / -7.38 ns
   * - setup slow WNS / TNS after repair
     - -88.1 / -864 ps
     - -32.2 / -60.9 ps
     - -0.100 / -0.392 ns
     - -0.297 / -1.480 ns
   * - hold fast WNS after repair
     - +5.6 ps
     - +5.6 ps
     - +0.030 ns
     - +0.010 ns
   * - worst register clock-pin slew, slow
     - 152.2 ps
     - 36.8 ps
     - 0.607 ns
     - 0.118 ns
   * - cell area after repair
     - 9,470 um2 (63%)
     - 9,476 um2 (63%)
     - 1,304,425 um2 (66%)
     - 1,298,499 um2 (66%)
   * - wall time
     - 9 min 16 s
     - 10 min 45 s
     - 5 min 11 s
     - 6 min 48 s

Insertion and skew in run 3, from ``check_clocks`` (latency midway between
early and late, at the register clock pins):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - clk_core min / max / mean
     - clk_core skew
     - clk_axi min / max / mean
     - clk_axi skew
     - crossing difference
   * - asap7 slow
     - 366.9 / 497.8 / 451.6 ps
     - 131.0 ps
     - 419.1 / 511.1 / 471.2 ps
     - 92.0 ps
     - -3.4 ps
   * - asap7 fast
     - 217.2 / 287.9 / 262.8 ps
     - 70.7 ps
     - 244.1 / 296.3 / 270.2 ps
     - 52.2 ps
     - -3.5 ps
   * - sg13g2 slow
     - 2.403 / 3.470 / 3.054 ns
     - 1.067 ns
     - 2.999 / 3.864 / 3.252 ns
     - 0.866 ns
     - -0.035 ns
   * - sg13g2 fast
     - 1.107 / 1.626 / 1.429 ns
     - 0.518 ns
     - 1.332 / 1.766 / 1.459 ns
     - 0.434 ns
     - +0.050 ns

The crossing difference is the clk_core mean minus the clk_axi mean. Its
limit in ``check_clocks`` is the in-lane skew target of the timing budget,
25 ps on ASAP7 and 100 ps on SG13G2, so that a crossing path sees no more
skew than a path inside a lane. The pair was balanced at the slow corner,
and SG13G2 moves from -35 ps to +50 ps at the fast corner, half its limit.
The shift mode gives the same figures on SG13G2. On ASAP7 OpenSTA passes no
rising edge through an ICG whose SE is held at 1, so in shift only the
1,521 ungated clk_core and 178 ungated clk_axi registers are measured, and
9,714 gated registers are not.

Skew over the whole die is far above the budget's in-lane targets (131 ps
against 25 ps on ASAP7, 1.07 ns against 100 ps on SG13G2). The builder
delays the ungated registers to match the gated branches (six BUFx12
delay buffers on the clk_core trunk of ASAP7) but balances them only
coarsely. Skew inside a lane was not measured separately.

Global routing
--------------

``make groute`` routes signals on M2 to M7 (ASAP7) and Metal2 to Metal5
(SG13G2), clocks from M4 and Metal2. SG13G2 keeps 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 free, and ASAP7 25% of every layer.

From the run 3 tree, SG13G2 routed without overflow in 7 min 30 s::

   Total          1562959        523542           33.50%             0 /  0 /  0

Setup at the slow corner read -0.551 ns (TNS -66.3 ns) after global
routing, against -0.297 ns after the tree, on
``u_lane_1.u_lane.u_refgen.log_sum_l1[0]`` to ``phase_l2[7]``. Hold was
+0.139 ns at the slow corner and +0.017 ns at the fast one.

ASAP7 routed with overflow on every layer after 20 rounds of rerouting
(12 min 37 s), from the run 3 tree::

   Total          2262395       1110599           49.09%            56 / 43 / 88196
   [WARNING GRT-0115] Global routing finished with congestion.

The congestion report lists 13,757 cells. With global-route parasitics,
setup read -876 ps (TNS -113.4 ns) on ``u_noise.magnitude_q[4]`` to
``high_low_q[10]``, and hold -126 ps (TNS -58.6 ns) at the fast corner.
Those figures rest on detoured wires and are not a timing result. The
scan_en net (11,661 pins) is routed unbuffered across the die on both kits,
and on SG13G2 one tie cell drives the reset pins of all 11,413 flip-flops.
A first run with 50 rounds had reached round 14 after 8 minutes and was
stopped.

Runs on the stitched databases
------------------------------

These runs are the committed stage, ``make cts`` from ``5_stitch.odb``. The
ASAP7 run was repeated with the fence fallback below, which it did not
reach, and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
   * - setup slow WNS / TNS after the tree
     - -528.0 / -70,022 ps
     - -1.390 / -45.36 ns
   * - hold fast WNS / TNS after the tree
     - -80.5 / -29,298 ps
     - -0.378 / -30.03 ns
   * - hold buffers inserted
     - 5,613
     - 462
   * - setup slow WNS / TNS after repair
     - -29.2 / -144.2 ps
     - -0.240 / -1.589 ns
   * - hold fast WNS after repair
     - +1.8 ps
     - +0.012 ns
   * - clk_core insertion mean, skew (slow)
     - 459.8 ps, 181.4 ps
     - 3.084 ns, 1.039 ns
   * - clk_axi insertion mean, skew (slow)
     - 469.1 ps, 121.9 ps
     - 3.251 ns, 0.881 ns
   * - crossing difference, slow / fast
     - -2.2 / -3.1 ps
     - -0.028 / +0.053 ns
   * - worst register clock-pin slew, slow / fast
     - 67.5 / 57.7 ps
     - 0.122 / 0.085 ns
   * - cell area after repair
     - 9,917 um2 (66%)
     - 1,304,191 um2 (66%)
   * - wall time
     - 21 min 9 s
     - 3 min 37 s

On the stitched ASAP7 database the first legalization after the tree moved
cells by 3.1 um on average and raised the wire length by 54%, against
0.5 um and 7% from the placed database, although the stitched database
passes check_placement. That explains most of the -528 ps after the tree.
Its cause was not found.

The stitched chains run from each flip-flop's output to a neighbour's scan
input, and the func SDC times those scan inputs too. With the skew above,
ASAP7 needed 5,613 hold buffers (4.3% of area), against 190 without the
chains. The worst setup path is again the noise accumulator,
``u_noise.magnitude_q[6]`` to ``low_low_q[14]``. On SG13G2 it is
``u_reset_axi.u_retime.q`` to the ``irq`` output, whose budget counts from
the clk_core mean arrival.

The fenced legalizer stopped on the stitched SG13G2 database::

   [ERROR DPL-0017] cannot place instance u_lane_1.u_lane.data_l1\[13\]$_DFF_P_.

The stage then drops the column fences and legalizes within the same
displacement. The SG13G2 figures above come from that path.

``make check-clocks`` passed on SG13G2 in all four corner and mode
combinations. On ASAP7 it failed at the slow corner, because legalizing the
hold buffers moved flip-flops away from their clock gates::

   FAIL  wus_asap7 slow func register clock-pin slew: 11413 register clock pins, worst 67.5 ps at u_lane_1.u_lane.coherent_bank[550]$_DFF_P_/CLK, 10 over 60 ps

Each bank entry's ICGx1 drives its flip-flops without a leaf buffer, and
the flow does not resize clock gates.

The check was also shown to fail on bad inputs. On the placed SG13G2
database, with no tree, the crossing difference read 31.037 ns against
0.100 ns. With ``set_max_transition -clock_path 0.3`` added to a copy of the
SG13G2 constraints, the clock-tree slew check failed on 9 pins (worst
0.607 ns).

Not run
-------

Global routing was not run on the stitched databases, and ASAP7's hold at
the fast corner was read with the FF Liberty of ``XOR2``, ``XNOR2`` and
``HAxp5`` in RVT, whose arcs the tool could not match to the SS ones
(STA-1111). Skew inside a lane, the clock-pin slew at the typical corner and
the shift mode's hold paths were not measured. Parasitics before routing
come from the kit's layer RC, without the corner spread that sign-off
applies.
