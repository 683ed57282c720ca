Release 1.2
===========

Release 1.2 times every ASAP7 register in shift, makes the ASAP7 build
repeat exactly, and buffers SG13G2's weak drivers at placement up to
0.7 ns of slack (run records Shift timing on ASAP7, Repeatability of the
flow stages and Weak drivers buffered after SG13G2 placement). Both kits
keep release 1.1's clock networks, because the new networks of run
records ASAP7 clock network and SG13G2 clock network between the gates
missed their skew targets on estimates and were taken back. The release
run built every level from an empty build folder with one ``make
signoff`` at commit b3b5329, which is the release commit, and then ran
the sign-off command's release bars on each level. It is the source of
every release 1.2 figure of the README, the integration notes and
``runs/signoff.csv``.

Commands
--------

::

   git clone <repository> rel12 && cd rel12                # b3b5329
   ln -s /var/cache/wus_rel12 build                         # empty folder
   SIGNOFF_OPTIONS=--record make signoff                    # 19:01 to 21:57, exit 0
   signoff run signoff/wus_asap7.toml --release -j 4 --out build/signoff_release/wus_asap7
   signoff run signoff/wus_asap7_eco.toml --release -j 4 --out build/signoff_release/wus_asap7_eco
   signoff run signoff/wus_sg13g2.toml --release -j 6 --out build/signoff_release/wus_sg13g2

``make signoff`` ran once, in one invocation, on the committed tree, with
no other build, probe or sign-off run beside it. While it ran, only files
were read: the stage databases' checksums and the finished levels'
reports and logs. Placement, clock trees and global routing ran at four
threads and detailed routing at eight. The release bars started once
``make signoff`` had ended, after it had renewed ``runs/signoff.csv``. The clone's
``runs/signoff.csv`` is the only file that the run changed, and it is
committed as the run wrote it.

Timeline
--------

.. list-table:: End times of the stages of ``make signoff`` (UTC, 2026-12-27)
   :header-rows: 1

   * - Stage
     - wus_asap7
     - wus_sg13g2
     - wus_asap7_eco
   * - synthesis, scan swap, floorplan, grid
     - 19:03
     - 19:02
     -
   * - placement (SG13G2: with the weak-driver step)
     - 19:11
     - 19:07
     -
   * - scan stitching
     - 19:12
     - 19:08
     -
   * - clock gates and trunk (SG13G2 only)
     -
     - 19:09
     -
   * - clock trees
     - 19:23
     - 19:20
     -
   * - global routing
     - 19:36
     - 19:28
     -
   * - detailed routing
     - 19:58
     - 20:03
     -
   * - post-route ECO (SG13G2: no round needed)
     - 20:12
     - 20:04
     -
   * - leakage-recovery ECO
     -
     -
     - 21:19
   * - final database, GDS and views
     - 20:16
     - 20:08
     - 21:25
   * - sign-off command, with --record
     - 20:37
     - 21:48 (its DRC item took 6,031 s)
     - 21:48
   * - own checks
     - 20:46
     - 21:56
     - 21:57

Verdicts
--------

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Check
     - wus_asap7
     - wus_asap7_eco
     - wus_sg13g2
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (frozen and goals included)
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed (record included, 20 of 20 figures)
     - SIGNOFF PASS, 29 passed (record, frozen and goals included)
     - SIGNOFF PASS, 29 passed (record included, 20 of 20 figures)
   * - check_scan, check_reset, check_floorplan, check_views
     - pass
     - pass
     - pass
   * - check_vt_mix (ASAP7), check_top_metal2 (SG13G2)
     - pass
     - pass
     - pass
   * - check_clocks
     - fail (pending): skew within a lane
     - fail (pending): skew within a lane
     - fail (pending): skew within a lane, trunk slew 0.153 ns,
       crossing balance 0.101 ns

``make signoff`` exited 0. With ``--record`` the sign-off command writes
its figures to ``runs/signoff.csv`` and does not compare them, so the
record check is not applicable inside ``make signoff``. It runs in the
release bars.

The run repeats the builds at 8f1196b
-------------------------------------

The flow scripts, constraints and sign-off configuration of b3b5329 are
those of 8f1196b. In between, documents, run probes and the pending list
changed, the cost script learnt ASAP7's gates, and the clock check gained
an option for global-route estimates that the release run does not use.
Both ASAP7 levels had been built twice at 8f1196b (run record
Repeatability of the flow stages, section Name order in the clock tree
stage) and SG13G2 once. The release run gives the same
files again, so SG13G2 has now been built twice as well, in two build
folders at different times of the day.

.. list-table:: Release run against the builds at 8f1196b
   :header-rows: 1

   * - Files
     - wus_asap7 (against builds A and B)
     - wus_asap7_eco (against builds A and B)
     - wus_sg13g2 (against its one build)
   * - stage databases, synthesis to final
     - equal (``6_cts`` f4b7cca8, ``7_groute`` d7387b9d, ``8_route``
       8693556c, ``8_eco`` 58a10e5f, ``final`` 7c8dbfbd)
     - equal (``9_leakage`` and ``final`` ee25920b)
     - equal (``6_trunk`` 645181a5, ``6_cts`` 28260560, ``7_groute``
       73d82db2, ``8_route`` and ``8_eco`` ce0582b1, ``final`` 546b2f7b)
   * - views: LEF, netlists, Liberty at three corners, SDC
     - equal
     - equal
     - equal
   * - SPEF at three corners
     - equal but for the ``*DATE`` line
     - equal but for the ``*DATE`` line
     - equal but for the ``*DATE`` line
   * - GDS
     - 1,056 bytes differ; KLayout's ``LayoutDiff`` finds the layouts
       identical
     - 990 bytes; identical
     - 396 bytes; identical
   * - sign-off command's figures
     - equal but the RTL simulation's run time
     - equal but the RTL simulation's run time
     - equal but the RTL simulation's run time
   * - own checks
     - the clock check's insertion, skew, crossing and slew lines equal;
       the other checks pass in both
     - the same
     - the same

The differing GDS bytes were not mapped to their records. They are
expected to be the library and structure dates, as in the record of
builds A and B, where they were. Every figure of this record therefore
also stands for the builds at 8f1196b, and the README drops the spreads
that release 1.1's ASAP7 flow showed between builds.

Release 1.1 against release 1.2
-------------------------------

Figures marked own come from ``check_clocks``, ``check_floorplan``,
``check_vt_mix`` and ``check_top_metal2`` of each run
(``build/signoff_logs``), the rest from the sign-off command's
``report.json``. The clock check reads each corner's SPEF of the views. The release 1.1 column is that
release's run (run record Release 1.1).

.. list-table:: wus_asap7 (and wus_asap7_eco where marked), release 1.1 (ec8b2c0) against release 1.2 (b3b5329)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - skew within lane 0 / lane 1, SS (own)
     - 40.6 / 31.1 ps
     - 39.3 / 33.8 ps
     - at most 25 ps, missed
   * - skew within lane 0 / lane 1, FF (own)
     - 32.5 / 31.1 ps
     - 32.6 / 32.8 ps
     - at most 25 ps, missed
   * - whole-die skew, clk_core, SS (sign-off command / own)
     - 40.6 / 40.6 ps
     - 40.8 / 40.7 ps
     - no higher than 1.1, missed by 0.1 to 0.3 ps
   * - register clock-pin slew, SS (own)
     - worst 50.8 ps, none over 60 ps
     - worst 50.6 ps, none over 60 ps
     - within 60 ps, met
   * - crossing balance func / shift, SS (own)
     - -6.4 / +6.9 ps
     - -4.2 / +8.9 ps
     - within 25 ps, met
   * - crossing balance func / shift, FF (own)
     - -12.8 / +3.8 ps
     - -11.4 / +5.1 ps
     - within 25 ps, met
   * - mean insertion clk_core / clk_axi, SS (sign-off command)
     - 567.1 / 569.5 ps
     - 566.6 / 567.5 ps
     - no higher than 1.1, met
   * - clock power at the workload, typical (sign-off command)
     - 5.089 mW
     - 5.088 mW
     - no higher than 1.1, met
   * - registers without a rising clock edge, any mode and corner (own)
     - 9,714 in shift (the check with the old constraints, run record
       Shift timing on ASAP7)
     - 0
     - none, met
   * - port-register skew, worst mode (sign-off command)
     - 19.7 ps (func, FF, clk_axi)
     - 24.9 ps (shift, SS, clk_axi); func 19.5 ps (FF, clk_axi)
     - no higher than 1.1: met in func, missed in shift, see below
   * - hold buffers, final netlist
     - 2,051
     - 2,127
     - fewer in func, missed; by mode and cause below
   * - setup WNS func, SS / TT / FF
     - +12.3 / +139.5 / +201.2 ps
     - +8.9 / +131.4 / +199.0 ps
     - at least 0, met
   * - setup WNS shift, SS
     - +3.62 ns
     - +1.66 ns
     - at least 0, met
   * - hold WNS func and shift, SS / TT / FF
     - +11.0 / +8.0 / +5.8 ps
     - +10.5 / +7.7 / +5.7 ps
     - at least 0, met
   * - timed / excepted endpoints, exceptions
     - 46,502 / 1,954, 6
     - 58,219 / 1,954, 5
     -
   * - power at the workload, typical; leakage
     - 16.31 mW; 59.8 uW
     - 16.31 mW; 59.6 uW
     -
   * - wus_asap7_eco: setup WNS func SS, hold WNS FF
     - +5.5, +5.7 ps
     - +5.9, +5.4 ps
     - at least 0, met
   * - wus_asap7_eco: leakage before and after the ECO, typical
     - 59.8 to 20.6 uW
     - 59.6 to 20.8 uW
     -
   * - wus_asap7_eco: SLVT, RVT share (own)
     - 0.04%, 95.6%
     - 0.04%, 95.45%
     - SLVT at most 25%, RVT at least 30%, met
   * - wus_asap7: SLVT share before the ECO (own)
     - 0.10%
     - 0.09%
     - at most 25%, met
   * - utilization (own, 57% to 68%)
     - 64.6%
     - 64.4%
     - met
   * - placed cells, cell area
     - 63,855, 9,663 um2
     - 63,930, 9,669 um2
     -
   * - DRC, LVS, router violations (sign-off command)
     - 0 (16,416 stock-class markers), pass, 0
     - 0 (16,241 stock-class markers), pass, 0
     - clean, met
   * - antenna
     - no rules in the kit
     - no rules in the kit
     -
   * - static IR drop, worst rail
     - 0.50%
     - 0.50%
     - at most 3%, met

.. list-table:: wus_sg13g2, release 1.1 (ec8b2c0) against release 1.2 (b3b5329)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - skew within lane 0 / lane 1, slow (own)
     - 0.261 / 0.273 ns
     - 0.275 / 0.251 ns
     - at most 0.100 ns, missed
   * - skew within lane 0 / lane 1, fast (own)
     - 0.095 / 0.120 ns
     - 0.096 / 0.087 ns
     - at most 0.100 ns, met
   * - whole-die skew, clk_core, slow (sign-off command)
     - 0.319 ns
     - 0.306 ns
     - at most 0.150 ns, missed
   * - register clock-pin slew, slow (own)
     - 4 pins over 0.150 ns, worst 0.152 ns
     - none over, worst 0.146 ns
     - within 0.150 ns, met
   * - trunk slew, slow (own)
     - 0.150 ns at ``clk_core_trunk_east/A``
     - 0.153 ns at ``clk_core_trunk_east/A``
     - within the check's 0.150 ns, missed
   * - crossing balance func / shift, slow (own)
     - +0.083 / +0.083 ns
     - +0.101 / +0.101 ns
     - within 0.075 ns, missed (check limit 0.100 ns, missed)
   * - crossing balance func / shift, fast (own)
     - +0.027 / +0.027 ns
     - +0.033 / +0.033 ns
     - within 0.075 ns, met
   * - mean insertion clk_core / clk_axi, slow (sign-off command)
     - 1.941 / 1.870 ns
     - 1.956 / 1.872 ns
     - at most 2.3 ns, met
   * - clock power at the workload, typical (sign-off command)
     - 16.36 mW
     - 16.36 mW
     - at most 18.5 mW, met
   * - registers without a rising clock edge, any mode and corner (own)
     - 0
     - 0
     - none, met
   * - port-register skew (sign-off command)
     - 159.4 ps
     - 152.9 ps
     - no higher than 1.1, met
   * - hold buffers, final netlist
     - 1
     - 1
     -
   * - weak drivers buffered by the ECO
     - 1
     - 0 (no ECO round ran)
     - none, met
   * - setup before the ECO, slow, on its extraction
     - -0.073 ns
     - +0.091 ns
     -
   * - setup WNS func, slow / typical / fast
     - +0.058 / +1.212 / +1.695 ns
     - +0.091 / +1.084 / +1.613 ns
     - at least 0, met
   * - setup WNS shift, slow
     - +11.33 ns
     - +11.36 ns
     - at least 0, met
   * - hold WNS func, slow / typical / fast
     - +186.2 / +89.5 / +36.1 ps
     - +142.7 / +75.2 / +24.2 ps
     - at least 0, met
   * - power at the workload, typical; leakage
     - 73.26 mW; 17.3 uW
     - 73.43 mW; 17.3 uW
     -
   * - utilization (own, 57% to 68%)
     - 67.4%
     - 67.5%
     - met
   * - placed cells, cell area
     - 74,783, 1,324,735 um2
     - 74,957, 1,326,876 um2
     -
   * - DRC, LVS, antenna, router violations (sign-off command)
     - 0, pass, pass, 0
     - 0, pass, pass, 0
     - clean, met
   * - static IR drop, worst rail
     - 0.060%
     - 0.060%
     - at most 2%, met
   * - TopMetal2 (own)
     - 0 shapes
     - 0 shapes
     - clean, met

ASAP7's whole-die skew rose by 0.3 ps on the sign-off command's figure
and 0.1 ps on the clock check's, and its lane 1 skew by 2.7 ps, with the
same clock tree cells (cost table below). The tree's wire on clk_core is
25 um shorter. The routing around it changed with the hold buffers of
the shift repair and the ECO, and which clock nets changed was not read. The port
skew rose only in shift. There, scan_en is now a timed input, and the
sign-off command takes every register that it reaches as a port register
(10,713 on clk_core and 753 on clk_axi, against 75 and 100 in func). Its
spread is then nearly that of the whole clock. The functional figure,
19.5 ps, is 0.2 ps below release 1.1's.

SG13G2's changes follow the 181 more placement buffers of the weak-driver
margin. Its lane 0, whole-die and crossing figures at slow, and its trunk
slew, moved by 0.003 to 0.018 ns, two of them over the clock check's
limits. The clock network's cells are release 1.1's.

Clock networks by level
-----------------------

Measured with ``scripts/clock_cost.tcl`` on each level's final database,
the slow SPEF of the views and the sign-off command's instance power
(typical corner, workload activity), as in run records ASAP7 clock network
baseline and Release 1.1::

   KIT=asap7 LEVEL=wus_asap7 OUT=build/wus_asap7 THREADS=1 \
     DATABASE=build/wus_asap7/final.odb \
     SPEF=build/wus_asap7/views/wus_asap7_slow.spef \
     POWER_TABLE=build/signoff/wus_asap7/power/instances.tsv \
     SIGNOFF_REPORT=build/signoff/wus_asap7/report.json \
     openroad -no_init -no_splash -exit scripts/clock_cost.tcl
   # the same with KIT=sg13g2 LEVEL=wus_sg13g2

Both ran after ``make signoff`` had ended. The script's clock network
power matched the sign-off command's clock power on both kits (5.088 mW
and 16.361 mW). The networks are those of release 1.1: the same cells
of the same masters on every level, and the same gates and registers per
gate. Only the wire and the insertion moved.

.. list-table:: clk_core by level, release 1.1 / release 1.2
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Wire (um)
     - Insertion, slow
     - Power (mW)
   * - ASAP7 feed and top of tree
     - 5 / 5
     - 0.6 / 0.6
     - 225 / 225
     - 192.2 / 192.2 ps
     - 0.035 / 0.035
   * - ASAP7 above the gates
     - 75 / 75
     - 13.0 / 13.0
     - 839 / 838
     - 141.0 / 140.6 ps
     - 0.474 / 0.473
   * - ASAP7 clock gates
     - 179 / 179
     - 47.0 / 47.0
     - 274 / 274
     - 23.9 / 23.9 ps
     - 0.063 / 0.063
   * - ASAP7 below the gates
     - 1,790 / 1,790
     - 327.9 / 327.9
     - 35,646 / 35,619
     - 108.8 / 108.7 ps
     - 2.426 / 2.426
   * - ASAP7 branch delay buffers
     - 360 / 360
     - 57.7 / 57.7
     - 3,300 / 3,303
     - 101.2 / 101.2 ps
     - 1.692 / 1.692
   * - ASAP7 total
     - 2,409 / 2,409
     - 446.2 / 446.2
     - 40,284 / 40,259
     - 567.1 / 566.6 ps
     - 4.690 / 4.689
   * - SG13G2 trunk and taps
     - 24 / 24
     - 1,089 / 1,089
     - 11,863 / 11,892
     - 1.114 / 1.129 ns
     - 1.42 / 1.44
   * - SG13G2 branch buffers
     - 58 / 58
     - 1,265 / 1,265
     - 14,308 / 14,308
     - 0.195 / 0.195 ns
     - 1.79 / 1.79
   * - SG13G2 clock gates
     - 341 / 341
     - 10,518 / 10,518
     - 5,777 / 5,803
     - 0.204 / 0.204 ns
     - 1.34 / 1.34
   * - SG13G2 gate drivers and leaves
     - 2,894 / 2,894
     - 44,948 / 44,948
     - 471,819 / 472,184
     - 0.428 / 0.428 ns
     - 10.90 / 10.89
   * - SG13G2 total
     - 3,317 / 3,317
     - 57,820 / 57,820
     - 503,767 / 504,186
     - 1.941 / 1.956 ns
     - 15.45 / 15.46

clk_axi is unchanged in cells on both kits: 417 cells, 92.2 um2 and
0.399 mW on ASAP7 (insertion 569.5 / 567.5 ps), and 454 cells,
8,738 um2 and 0.90 mW / 0.905 mW on SG13G2 (1.870 / 1.872 ns). ASAP7's
clock nets keep the 38 repair buffers of the tree stage's wire repair, and
SG13G2's none.

On SG13G2 the trunk's insertion rose by 15 ps and its wire by 29 um,
with the same cells. ``runs/probes/trunk_stage.tcl`` read the stage whose
end is the trunk's worst pin on each release's final database and slow
SPEF::

   KIT=sg13g2 LEVEL=wus_sg13g2 OUT=build/wus_sg13g2 THREADS=1 \
     openroad -no_init -no_splash -exit runs/probes/trunk_stage.tcl

It is the feed stage from ``clk_core_trunk_middle`` (cell at x 720 um) to
``clk_core_trunk_east`` and ``clk_core_trunk_west`` at the die's centre
(x 1,419 and 1,428 um), about 700 um of double-width wire on one
sg13g2_buf_16:

.. list-table:: Feed stage ``clk_core_trunk_middle_clock``, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - wire capacitance
     - 0.1732 pF
     - 0.1740 pF
   * - slew at the driver's output
     - 0.0924 ns
     - 0.0926 ns
   * - slew at ``clk_core_trunk_east/A`` / ``clk_core_trunk_west/A``
     - 0.1499 / 0.1489 ns
     - 0.1534 / 0.1524 ns
   * - arrival at the driver's output / at ``clk_core_trunk_east/A``
     - 0.3743 / 0.4348 ns
     - 0.3786 / 0.4414 ns

Both ends of the stage were already at the check's bound in release 1.1,
and both are over it now. The stage's delay rose by 2.3 ps and the
stages before it by 4.3 ps, with the wire's capacitance up by 0.5%.

The trunk stage sizes its stages for double-width Metal5 from the fitted
RC, and its log reads ``Longest trunk stage 760 um for 0.100 ns of
slew``, so the 700 um stage got no repeater. The final DEF shows where
the stage really runs::

   - clk_core_trunk_middle_clock ( clk_core_trunk_east A ) ( clk_core_trunk_west A ) ( clk_core_trunk_middle X ) + USE CLOCK + NONDEFAULTRULE clock_trunk
     ...
     NEW Metal3 ( 721440 345240 ) ( 1428960 * )

The whole run lies on Metal3, where the rule ``clock_trunk`` keeps the
default width of 0.2 um, since it doubles only Metal4 and Metal5. The
slow SPEF gives that run 311.4 ohm, which is single-width Metal3's
0.441 ohm/um over 707 um, against the 154 ohm that the stage model
assumes, and the whole net 475 ohm with its vias. The trunk stage's own
report read 0.122 ns at the stage's loads on its estimates, and which
layer those estimates took was not read. The fix is to keep the trunk
on the layers for which its stages are sized (Metal4 and Metal5 at double
width), or to size them for the layer they get. It changes the trunk's
upper levels, which release 1.2 keeps as released, so it was not made.

ASAP7 hold buffers by mode and cause
------------------------------------

Sorted with ``runs/probes/hold_buffers.tcl`` on the final database of
wus_asap7 and the views' SPEF, with the classes of run record ASAP7 clock
network baseline, after ``make signoff`` had ended::

   KIT=asap7 LEVEL=wus_asap7 OUT=build/wus_asap7 THREADS=1 MODE=func CORNER=fast \
     openroad -no_init -no_splash -exit runs/probes/hold_buffers.tcl    # 389 s
   # the same with MODE=shift CORNER=fast (442 s) and MODE=func CORNER=slow (355 s)

.. list-table:: Hold buffers by cause, release 1.1 / release 1.2
   :header-rows: 1

   * - Class
     - func, fast
     - shift, fast
     - func, slow
   * - on a scan path
     - 343 / 338
     - 202 / 338
     - 343 / 338
   * - scan and functional
     - 15 / 15
     - 9 / 15
     - 15 / 15
   * - skew
     - 1,678 / 1,755
     - 421 / 1,758
     - 1,579 / 1,671
   * - short path
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - within the hold margin
     - 15 / 16
     - 10 / 16
     - 58 / 46
   * - meets without it
     - 0 / 0
     - 29 / 0
     - 56 / 54
   * - not timed
     - 0 / 3
     - 1,380 / 0
     - 0 / 3
   * - total
     - 2,051 / 2,127
     - 2,051 / 2,127
     - 2,051 / 2,127

Every hold buffer of release 1.2 is timed in shift, where release 1.1's
shift mode left 1,380 untimed. The three that the functional mode does not
time lie on ``scan_en`` paths, which only the shift mode times. Counted
apart, scan shift accounts for 338 buffers and
shares 15 with the functional paths, the ``scan_en`` paths take 3, and the
functional paths take 1,771 (1,755 for skew and 16 for the repair's 6 ps
margin), against 1,693 in release 1.1. The target of fewer functional hold
buffers is missed by 78. Most of them lie, as in release 1.1, on the
crossing from clk_axi to clk_core (1,326 against 1,249), where the
derates' early and late spread of two clock trees adds to the skew. The
network that would take them out was not built (see below). Which of the
78 more the shift repair caused, and which the changed routing, was not
traced.

Release bars
------------

The release bars (``signoff run --release``) compare each figure with
``runs/signoff.csv`` as ``make signoff`` renewed it.

.. list-table:: Release bars of the release 1.2 run
   :header-rows: 1

   * - Level
     - Run (UTC)
     - Verdict
   * - wus_asap7
     - 22:01 to 22:31 (DRC 1,548 s)
     - SIGNOFF PASS, 28 passed (record included, 20 of 20 figures)
   * - wus_asap7_eco
     - 22:01 to 22:32 (DRC 1,665 s)
     - SIGNOFF PASS, 29 passed (record, frozen and goals included)
   * - wus_sg13g2
     - 22:01 to 22:27 (DRC 994 s)
     - SIGNOFF PASS, 29 passed (record included, 20 of 20 figures)

All three levels give SIGNOFF PASS in their release bars, which ran side
by side at four, four and six threads. SG13G2's DRC item ran without the
kit's extra rules there (the command's note: "the kit's extra rules were
not run: this is a release of over 10,000 cells"), while inside ``make
signoff`` it ran them and took 6,031 s. The project's own clock check
stays open on every level, as listed.

What was tried and dropped
--------------------------

Both kits' new clock networks were built up to global routing and taken
back. Their run records give each attempt with its figures. In short:

- ASAP7 (run record ASAP7 clock network). Gate clones of at most 48
  registers at their registers' centroid, ungated groups behind matched
  buffer stages, an H-tree to 8 taps and one tree per tap. Attempt 4 read
  27.6 / 28.5 ps within the lanes on global-route estimates, against
  34.1 / 31.5 ps for release 1.1's tree read the same way, and 31 clock
  pins over 60 ps. Attempt 7 held the upper clock nets to M6 and M7 and
  the driver slew on global-route estimates. It read 29.4 / 24.1 ps at
  slow, no pin over 60 ps, and -3.8 ps of setup at global routing. Its
  lane 0 ends early at three pipeline-gate clones whose drivers cannot be
  slowed within the 45 ps slew limit.
- SG13G2 (run record SG13G2 clock network between the gates). 16 taps,
  branch drivers serving gates within 150 um, and delay cells at small
  gates. Attempt 5 read 0.192 / 0.215 ns within the lanes, 0.206 ns over
  the die and 0.000 ns of crossing balance on global-route estimates, with
  2.024 ns of insertion. It lost 0.233 ns of setup at global routing
  (-0.261 ns) and raised utilization to 68.6%. The gates landed up to
  0.05 ns from their targets in a way that followed the chosen sizes, and
  the cause was not found.

Neither met its targets with the recorded estimate error as margin
(about 18 ps on ASAP7 and 0.050 ns on SG13G2), so neither was routed.

Open after the release
----------------------

- Skew within each lane on both kits at slow (39.3 / 33.8 ps and 0.275 /
  0.251 ns), ASAP7's at fast (32.6 / 32.8 ps), SG13G2's whole-die skew
  (0.306 ns) and crossing balance (+0.101 ns against the 0.075 ns target
  and the check's 0.100 ns), and SG13G2's trunk slew (0.153 ns against the
  check's 0.150 ns). They stay in ``signoff/pending`` with these figures.
- ASAP7's whole-die skew is 0.3 ps over release 1.1's, its functional
  hold buffers 78 more, and its port-register skew in shift 5.2 ps more,
  all with the same clock tree.
- No build has run on a second machine since the flow became repeatable.

Not checked
-----------

The differing GDS bytes were not mapped to their records. The layers of
SG13G2's other trunk stages were not read. The skew figures at the typical corner were not
measured, because the clock check reads the slow and fast corners only.
