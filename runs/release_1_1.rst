Release 1.1
===========

Release 1.1 replaces SG13G2's clock network (specification, section
Clocks, resets and test; design review rows K1 to K4). The release run
built every level from an empty build folder with one ``make signoff`` and
then ran the sign-off command's release bars on each level. It is the source
of every release 1.1 figure of the README, the integration notes and
``runs/signoff.csv``. The release commit is ec8b2c0.

Commands
--------

::

   git clone <repository> rel11 && cd rel11                # ec8b2c0
   ln -s /var/cache/wus_rel11 build                         # empty folder
   SIGNOFF_OPTIONS=--record make signoff                    # 07:35 to 11:02, exit 0
   signoff run signoff/wus_asap7.toml --release -j 4 --out build/signoff_release/wus_asap7
   signoff run signoff/wus_asap7_eco.toml --release -j 4 --out build/signoff_release/wus_asap7_eco
   signoff run signoff/wus_sg13g2.toml --release -j 6 --out build/signoff_release/wus_sg13g2

``make signoff`` ran once, in one invocation, on the committed tree. Beside
it ran only short read-only sessions: the two probes of the weak-driver
section (run record Weak drivers buffered after SG13G2 placement), one
thread each at the lowest priority, from about 09:15 to 09:25 on SG13G2's
stage databases, and a first try of the clock cost script at about 10:50,
which stopped because the sign-off report was not yet written. Placement, clock trees and global
routing ran at four threads and detailed routing at eight. The two ASAP7
release runs started at 10:42, once ``make signoff`` had ended its ASAP7
levels, while the SG13G2 sign-off still ran its DRC deck. The SG13G2 release
run started at 11:08, after ``make signoff`` had renewed
``runs/signoff.csv``. The clone's ``runs/signoff.csv`` is the only file that
the run changed, and it is committed as the run wrote it.

Timeline
--------

.. list-table:: End times of the stages of ``make signoff`` (UTC, 2026-12-27)
   :header-rows: 1

   * - Stage
     - wus_asap7
     - wus_sg13g2
     - wus_asap7_eco
   * - synthesis
     - 07:36
     - 07:36
     -
   * - placement (SG13G2: with the weak-driver step)
     - 07:45
     - 07:42
     -
   * - scan stitching
     - 07:47
     - 07:43
     -
   * - clock gates and trunk (SG13G2 only)
     -
     - 07:44
     -
   * - clock trees
     - 08:01
     - 07:58
     -
   * - global routing
     - 08:17
     - 08:09
     -
   * - detailed routing
     - 08:41
     - 08:48
     -
   * - post-route ECO
     - 08:56
     - 08:58
     -
   * - leakage-recovery ECO
     -
     -
     - 10:01
   * - final database, GDS and views
     - 09:01
     - 09:03
     - 10:08
   * - sign-off command, with --record
     - 09:23
     - 10:54 (its DRC item took 6,674 s)
     - 10:30
   * - own checks
     - 09:33
     - 11:02
     - 10:40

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
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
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
     - fail (pending): skew within a lane, 4 register clock pins over
       0.150 ns

``make signoff`` exited 0. With ``--record`` the sign-off command writes
its figures to ``runs/signoff.csv`` and does not compare them, so the
record check is not applicable inside ``make signoff``. It runs in the
release bars below.

ASAP7 repeats release 1.0
-------------------------

Every ASAP7 stage digest of the run equals that of release 1.0's build,
as the release 1.1 changes are meant to leave ASAP7 alone. Its
databases are the same files as release 1.0's (the same MD5 for
``4_place.odb``, ``5_stitch.odb``, ``6_cts.odb``, ``7_groute.odb``,
``8_route.odb``, ``8_eco.odb`` and ``final.odb`` of wus_asap7, and
``9_leakage.odb`` and ``final.odb`` of wus_asap7_eco). The views are the
same files apart from dates, on both levels: the LEF, netlists, Liberty
models and SDC compare equal, the SPEF files of all three corners differ
only in their ``*DATE`` line, and the GDS files have the same records apart
from the library and structure dates (compared record by record). The
sign-off command's figures of both ASAP7 levels equal release 1.0's, except
the RTL simulation's run time, and every own check of both levels printed
the same PASS and FAIL lines as in release 1.0, apart from run times. This run therefore
gave release 1.0's ASAP7 figures, not the spread that two other builds
showed (run record Repeatability of the flow stages).

SG13G2 against release 1.0
--------------------------

.. list-table:: wus_sg13g2, release 1.0 against release 1.1, slow corner unless marked
   :header-rows: 1

   * - Figure
     - Release 1.0 (749f180)
     - Release 1.1 (ec8b2c0)
     - Target
   * - mean insertion, clk_core / clk_axi (sign-off command)
     - 4.264 / 4.349 ns
     - 1.941 / 1.870 ns
     - at most 3.0 ns, met
   * - mean insertion per tap, clk_core (own)
     -
     - 1.911 to 1.975 ns (eight taps)
     -
   * - skew within lane 0 / lane 1 (own)
     - 0.291 / 0.269 ns (fast 0.148 / 0.098 ns)
     - 0.261 / 0.273 ns (fast 0.095 / 0.120 ns)
     - at most 0.100 ns, missed
   * - whole-die skew (sign-off command)
     - 0.358 ns
     - 0.319 ns
     - at most 0.150 ns, missed
   * - port-register skew (sign-off command, limit 300 ps)
     - 109.7 ps
     - 159.4 ps
     -
   * - register clock pins over 0.150 ns (own)
     - 103, worst 0.201 ns
     - 4, worst 0.152 ns (fast: none, worst 0.058 ns)
     - none, missed
   * - trunk slew, worst pin (own)
     -
     - 0.150 ns at clk_core_trunk_east/A (fast 0.097 ns)
     - 0.150 ns, met at the bound
   * - crossing balance, func / shift (own)
     - -0.099 / -0.096 ns
     - +0.083 / +0.083 ns (fast +0.027 ns)
     - within 0.075 ns, missed; the check's limit is 0.100 ns
   * - clk_axi west end against its port registers, shift (own)
     - within 0.150 ns
     - -0.047 ns (slow), -0.067 ns (fast)
     - within 0.150 ns, met
   * - clock power at the workload, typical (sign-off command)
     - 22.14 mW
     - 16.36 mW
     - lower, aim 18.5 mW; met
   * - total power / leakage at the workload, typical
     - 78.83 mW / 17.7 uW
     - 73.26 mW / 17.3 uW
     -
   * - energy of the workload, typical
     - 9,973 nJ
     - 9,268 nJ
     -
   * - setup WNS func, slow / typical / fast
     - +0.044 / +1.036 / +1.504 ns
     - +0.058 / +1.212 / +1.695 ns
     - at least 0, met
   * - setup WNS shift, slow
     - +10.83 ns
     - +11.33 ns
     - at least 0, met
   * - hold WNS, slow / typical / fast
     - +67.4 / +47.4 / +30.5 ps
     - +186.2 / +89.5 / +36.1 ps
     - at least 0, met
   * - setup before the ECO, on its extraction
     - -0.353 ns
     - -0.073 ns
     -
   * - weak drivers buffered by the ECO
     - 20
     - 1 (run record Weak drivers buffered after SG13G2 placement,
       section Release 1.1 run)
     - none, missed
   * - hold buffers, final netlist
     - 109
     - 1
     -
   * - placed cells, cell area
     - 75,198, 1,334,404 um2
     - 74,783, 1,324,735 um2
     -
   * - utilization (own, floorplan check's range 57% to 68%)
     - 67.9%
     - 67.4%
     - within the range, met
   * - wire length
     - 4,308.7 mm
     - 4,315.7 mm
     -
   * - static IR drop, worst rail
     - 0.054%
     - 0.060%
     - clean, met
   * - DRC, LVS, antenna, router violations
     - 0, pass, pass, 0
     - 0, pass, pass, 0
     - clean, met
   * - TopMetal2 (own)
     - 0 shapes
     - 0 shapes
     - clean, met
   * - timed / excepted endpoints
     - 46,503 / 1,956
     - 46,750 / 2,034
     -

The figures marked own come from ``check_clocks``, ``check_floorplan``
and ``check_top_metal2`` of the run (``build/signoff_logs``). The rest come
from the sign-off command's ``report.json``. The insertion is the mean of
each clock's register arrivals at the slow corner, on the sign-off
extraction. The 1.0 column is release 1.0's release run
(run record Release 1.0).

The excepted endpoints grew by 78 and the timed endpoints by 247, with
341 clock gates on clk_core against 179. Which endpoints were added was
not read.

Lane 1's skew went from 0.269 to 0.273 ns at slow and from 0.098 to
0.120 ns at fast. That corner's check passed in release 1.0 and fails
now. Lane 0's skew fell at both corners. The crossing balance changed sign:
clk_core now arrives 0.083 ns after clk_axi at the crossing registers,
where it was 0.099 ns before. Its magnitude fell by 16 ps, and it is
8 ps outside the release's 0.075 ns target, within the check's 0.100 ns.

Clock network by level
----------------------

Measured with ``scripts/clock_cost.tcl`` on the final database, the slow
SPEF of the views and the sign-off command's instance power (typical corner,
workload activity); the release 1.0 column is the baseline of
run record SG13G2 clock network::

   KIT=sg13g2 LEVEL=wus_sg13g2 OUT=build/wus_sg13g2 THREADS=4 \
     DATABASE=build/wus_sg13g2/final.odb \
     SPEF=build/wus_sg13g2/views/wus_sg13g2_slow.spef \
     POWER_TABLE=build/signoff/wus_sg13g2/power/instances.tsv \
     SIGNOFF_REPORT=build/signoff/wus_sg13g2/report.json \
     openroad -no_init -no_splash -exit scripts/clock_cost.tcl

The script's clock network power, 16.355 mW for both clocks, matches the
sign-off command's clock power.

.. list-table:: clk_core by level, 10,715 registers, release 1.0 against release 1.1
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Wire (um)
     - Insertion (ns)
     - Power (mW)
   * - feed and top of tree (1.1: trunk and taps)
     - 6 / 24
     - 185 / 1,089
     - 1,553 / 11,863
     - 0.773 / 1.114
     - 0.19 / 1.42
   * - above the gates (1.1: branch buffers)
     - 158 / 58
     - 2,921 / 1,265
     - 14,007 / 14,308
     - 1.949 / 0.195
     - 2.60 / 1.79
   * - clock gates
     - 179 / 341
     - 5,521 / 10,518
     - 2,695 / 5,777
     - 0.152 / 0.204
     - 0.51 / 1.34
   * - below the gates (1.1: gate drivers and leaves)
     - 3,350 / 2,894
     - 55,399 / 44,948
     - 468,438 / 471,819
     - 1.085 / 0.428
     - 13.91 / 10.90
   * - branch delay buffers
     - 556 / 0
     - 8,071 / 0
     - 45,758 / 0
     - 0.305 / 0
     - 3.53 / 0
   * - total
     - 4,249 / 3,317
     - 72,097 / 57,820
     - 532,450 / 503,767
     - 4.264 / 1.941
     - 20.74 / 15.45

clk_axi took 476 cells and 1.40 mW in release 1.0, and 454 cells,
8,738 um2 and 0.90 mW in release 1.1. Its west branch has nine
sg13g2_buf_4 cells, which the script counts as branch delay buffers. Every
clk_core register now sits behind exactly one gate: 341 gates of 4 to 48
registers, with none ungated (release 1.0: 179 gates, three of over 512
registers, and 1,577 ungated registers).

Release bars
------------

The release bars (``signoff run --release``) compare each figure with
``runs/signoff.csv`` as ``make signoff`` renewed it.

.. list-table:: Release bars of the release 1.1 run
   :header-rows: 1

   * - Level
     - Run (UTC)
     - Verdict
   * - wus_asap7
     - 10:42 to 11:13 (DRC 1,517 s)
     - SIGNOFF PASS, 28 passed (record included, 20 of 20 figures)
   * - wus_asap7_eco
     - 10:42 to 11:13 (DRC 1,600 s)
     - SIGNOFF PASS, 29 passed (record, frozen and goals included)
   * - wus_sg13g2
     - 11:08 to 11:35 (DRC 1,352 s)
     - SIGNOFF PASS, 29 passed (record included, 20 of 20 figures)

All three levels give SIGNOFF PASS in their release bars. The project's
own clock check stays open on every level, as listed. SG13G2's DRC item took 1,352 s here against 6,674 s inside ``make
signoff``, where its deck ran beside the ASAP7 levels' builds and checks.
The cause of that difference was not examined.

What was tried and dropped
--------------------------

The run record SG13G2 clock network gives each attempt with its figures.
In short:

- At the tree stage, attempts 1, 2, 4 and 6 and a seventh with
  early-gate buffers were dropped. Their lane skews ran from 0.228 to
  0.375 ns on global-route estimates, against 0.239 / 0.238 ns for the
  kept attempt 5.
- Clock nets above the leaves held to Metal4 and Metal5 (run
  clock-sg13g2-3) raised the trunk's worst slew to 0.212 ns and the
  crossing balance to +0.118 ns after routing, and were taken back.
- Kept after clock-sg13g2-2: the register clock-pin bound of the leaf
  sizing at 0.120 ns, and clk_axi's west branch finished on global-route
  estimates. The west branch is within its bound in this run. The leaf
  bound gave no pin over 0.150 ns in clock-sg13g2-3 (worst 0.142 ns, with
  the clock nets on Metal4 and Metal5), but 4 in this run (worst 0.152 ns,
  at ``u_intake.bank_data[539]``). Why these four pins went over was not
  examined.

Open after the release
----------------------

- Skew within each lane (0.261 / 0.273 ns), whole-die skew (0.319 ns),
  4 register clock pins over 0.150 ns (worst 0.152 ns) and the crossing
  balance (+0.083 ns against 0.075 ns) miss their targets. The spread lies
  between gates, whose groups of 4 to 48 registers and branch loads sizing
  alone does not equalize (run record SG13G2 clock network). They stay in
  ``signoff/pending`` with these figures.
- The ECO buffered one weak driver that the placement step left alone
  because of its slack margin (run record Weak drivers buffered after
  SG13G2 placement).
- The trunk's worst slew is at the clock check's bound (0.150 ns), at
  the end of the feed stage (``clk_core_trunk_east/A``), as in run
  clock-sg13g2-2, where that stage was routed on Metal3 at the default
  width. This run's routing of that stage was not read.

Not checked
-----------

The SG13G2 models' latest and earliest clock-to-output tables were read
only by the views test, which compares each with the flat block. The
skew figures at the typical corner were not measured, because the clock
check reads the slow and fast corners only.
