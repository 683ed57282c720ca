Post-route clock balance
========================

The third full pass (flow ebd301b) left the clock skew within each lane
over the timing budget's target on both levels, while every region's mean
and the crossing balance passed. The tree stage balances branches on
global-route estimates and delays only the early branches, to the 97th
percentile of each clock's arrivals, so a branch that ends late stays late,
and the estimate misses the extracted arrival of single branches by more
than the target.

All figures below are read on the routed databases of that pass
(``8_route.odb``), extracted by ``flow/extract.tcl`` with the sign-off
rules and via resistances, and on SG13G2 with the capacitance scaled by
1.12 at slow and 0.88 at fast as sign-off does. The status figures of
58.1 and 36.1 ps on ASAP7 come from the hand-off SPEF, which uses the
kit's via resistances. On the sign-off extraction ASAP7 reads 57.0 and
36.9 ps.

Cause
-----

On ASAP7 the bulk of lane 0 arrives between 522 and 545 ps at SS. The
latest registers are:

- the 31 entries of ``u_refgen.g_gold[0]`` at 577 to 579 ps, whose clock
  gate is fed through two ``BUFx2`` repair buffers (``max_length6669`` and
  ``wire6668``, 32 and 36 ps) that split the 49 um wire from
  ``clkbuf_leaf_44_clk_core``,
- ``g_gold[1]``, behind a branch delay buffer that the tree stage put in
  front of its gate, 535 to 565 ps,
- a lane 0 register (``u_combiner.read_entry[1]``) that hangs on a leaf of
  the centre's free branch (``clk_core_regs``) with 16 centre registers,
  behind three branch delay buffers, at 561 ps.

The earliest are the leaves of ``u_pipe_gate`` (522 to 525 ps). At FF the
order changes. The free registers at the lane's edge, fed through the
``clk_core_regs`` branch and its chain of repair buffers, arrive last (320
to 331 ps against 291 to 316 ps for the gated ones). Wire delay takes a
larger share at the fast corner, so the branches with long repaired wires
drift apart from the buffered ones.

On SG13G2 the spread lies inside the gates' subtrees. The registers of
lane 0's ``u_pipe_gate`` alone span 3.227 to 3.417 ns at slow. Of the
latest tenth of lane 0, 118 of 360 registers have three branch delay
buffers (``clk_core_delay_*``, about 0.11 ns each at slow) on their path,
against 3 of 359 in the earliest tenth, so the tree stage delayed branches
that ended late on the routed wires.

Method
------

The stage script, ``flow/balance.tcl`` at commit 291dd2c, read
``8_route.odb`` and wrote ``8_balance.odb``. It ran outside the chain, and
shared the extraction, lock, legalization and rerouting steps with the ECO
stage through ``flow/post_route.tcl``. It was taken out of the tree after
these runs, because it missed the target, and stays in the history.

1. It extracts the routed database and reads each lane's register clock
   arrivals at slow and fast.
2. It fixes a window for each lane, 20 ps (ASAP7) or 0.080 ns (SG13G2)
   wide, so that routing keeps part of the target, centred where it holds
   the most of the lane's slow arrivals. The balance works on the slow
   arrivals and reports the fast ones.
3. Walking each tree from its root, it takes a branch of up to 200
   registers as a lane's when nine in ten of them lie in the lane, and
   then, where the branch fits in the window's width, delays it by whole
   buffers of its driver's size, removes single-load buffers above or
   below it (branch delay buffers first) where it is late, or sizes its
   driver down where a whole buffer would be too much. A wider branch is
   split further down. A register that stays out of the window moves to
   the nearest net of the same clock gate and lane whose registers arrive
   near the target, within 20 um (ASAP7) or 100 um (SG13G2).
4. Each round's effect is the change in placement estimates, added to the
   extracted arrivals. The estimate alone is off by more than the window
   on single branches, but its change follows the extraction closely (see
   below). Up to six rounds run.
5. It legalizes with unchanged cells locked, removes the wires of changed
   nets, routes them again incrementally, extracts again and reports.

All edits are made in the database by hand. ``remove_buffers`` merges the
global routes of the two nets under incremental routing, and stopped there
on the routed database::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``insert_buffer`` and ``replace_cell`` after those edits stopped the
estimator::

   [ERROR EST-0104] inconsistent parasitics state

Runs
----

Three runs were routed and extracted, on copies of the third pass's
routed databases, each alone on four threads:

- balance-asap7-1, a trial version of the stage. It also sized buffers up
  and removed any buffer that drove only a late branch, leaf buffers
  included.
- balance-sg13g2-1 and balance-asap7-2, the stage as committed. After the
  first ASAP7 run it removes only single-load buffers, never sizes a buffer
  that drives registers down, and sizes nothing up, and it moves stray
  registers.

Each run's report (``build/LEVEL/balance.rpt``) gives the lanes' late
arrivals at slow and early arrivals at fast, with the SDC's 5% derates.
The prediction from the change in placement estimates held to 4 ps on
ASAP7 and missed lane 0's latest register by 28 ps on SG13G2. The first
ASAP7 run's report::

   Predicted clock arrivals in the lanes after the balance
     clk_core lane_1 3595 registers, slow 566.3 to 589.5 (skew 23.23), fast 273.3 to 308 (skew 34.73), target 577
     clk_core lane_0 3596 registers, slow 557.6 to 611.1 (skew 53.47), fast 268.1 to 312.4 (skew 44.24), target 566.9
   Clock arrivals in the lanes on extracted parasitics, after the balance
     clk_core lane_1 3595 registers, slow 566.5 to 588.6 (skew 22.1), fast 273.1 to 308.3 (skew 35.27), target 577
     clk_core lane_0 3596 registers, slow 556.9 to 611 (skew 54.09), fast 272.1 to 311.5 (skew 39.42), target 566.9

.. list-table:: Lane arrivals predicted and extracted, slow corner, late with derate
   :header-rows: 1

   * - Run, lane
     - Predicted
     - Extracted
   * - balance-asap7-1, lane 0
     - 557.6 to 611.1 ps
     - 556.9 to 611.0 ps
   * - balance-asap7-1, lane 1
     - 566.3 to 589.5 ps
     - 566.5 to 588.6 ps
   * - balance-sg13g2-1, lane 0
     - 3.431 to 3.605 ns
     - 3.429 to 3.633 ns
   * - balance-sg13g2-1, lane 1
     - 3.462 to 3.617 ns
     - 3.460 to 3.618 ns
   * - balance-asap7-2, lane 0
     - 557.2 to 608.8 ps
     - 558.3 to 608.7 ps
   * - balance-asap7-2, lane 1
     - 559.9 to 610.6 ps
     - 560.8 to 614.6 ps

Results
-------

The project's clock check (``scripts/check_clocks.tcl``), run as
``check-clocks-only`` does, on each database with its own extraction.
Before is ``8_route.odb`` of the third pass. Shift mode reads the same
lane arrivals as func mode on both levels, so its rows are folded into
the func rows. Only the lane rows and the rows that changed are shown.
Every region's mean and the crossing balance stayed within their limits
in every run, except the SG13G2 west end at slow, which already failed
before (below).

.. list-table:: wus_asap7, skew within a lane (limit 25 ps), func and shift
   :header-rows: 1

   * - Lane, corner
     - Before
     - balance-asap7-1
     - balance-asap7-2
   * - lane 0, SS
     - 57.0 ps
     - 52.0 ps
     - 49.1 ps
   * - lane 1, SS
     - 36.9 ps
     - 21.8 ps (pass)
     - 50.0 ps
   * - lane 0, FF
     - 40.5 ps
     - 40.2 ps
     - 39.6 ps
   * - lane 1, FF
     - 36.3 ps
     - 35.8 ps
     - 34.7 ps
   * - register clock-pin slew, SS (limit 60 ps)
     - 52.8 ps, 0 over
     - 102.7 ps, 636 over
     - 84.9 ps, 60 over
   * - register clock-pin slew, FF
     - 33.4 ps, 0 over
     - 95.0 ps, 194 over
     - 51.8 ps, 0 over

.. list-table:: wus_sg13g2, skew within a lane (limit 0.100 ns), func and shift
   :header-rows: 1

   * - Lane, corner
     - Before
     - balance-sg13g2-1
   * - lane 0, slow
     - 0.190 ns
     - 0.194 ns
   * - lane 1, slow
     - 0.147 ns
     - 0.151 ns
   * - lane 0, fast
     - 0.087 ns (pass)
     - 0.082 ns (pass)
   * - lane 1, fast
     - 0.074 ns (pass)
     - 0.074 ns (pass)
   * - clk_core west end against the port registers' mean, slow, func (limit 0.150 ns)
     - -0.189 ns
     - -0.191 ns

The SG13G2 west end fails before the balance too. On the hand-off SPEF,
which is not scaled by 1.12, it read -0.129 ns in the third pass.

.. list-table:: Timing on the same extraction, func mode (the stage's report)
   :header-rows: 1

   * - Figure
     - asap7 before
     - balance-asap7-1
     - balance-asap7-2
     - sg13g2 before
     - balance-sg13g2-1
   * - setup WNS, slow
     - -21.4 ps
     - -32.3 ps
     - -18.2 ps
     - -1.095 ns
     - -1.097 ns
   * - setup TNS, slow
     - -0.063 ns
     - -0.162 ns
     - -0.079 ns
     - -33.53 ns
     - -34.80 ns
   * - hold WNS, slow
     - +7.6 ps
     - -4.5 ps
     - -8.5 ps
     - +0.026 ns
     - +0.026 ns
   * - hold WNS, fast
     - -2.7 ps
     - -4.2 ps
     - -12.7 ps
     - -0.030 ns
     - -0.022 ns

.. list-table:: Cells and area
   :header-rows: 1

   * - Run
     - Added
     - Removed
     - Sized
     - Registers moved
     - Area
   * - balance-asap7-1
     - 22 buffers, 3.97 um2
     - 85 buffers (72 BUFx12), 18.52 um2
     - 111, +8.05 um2
     - none
     - -6.50 um2
   * - balance-asap7-2
     - 9 buffers, 1.66 um2
     - 14 buffers, 1.87 um2
     - 7, -0.48 um2
     - 310
     - -0.69 um2
   * - balance-sg13g2-1
     - 37 buffers, 1,177.6 um2
     - 8 sg13g2_buf_8, 188.7 um2
     - 70, -1,066.9 um2
     - 127
     - -78.0 um2

.. list-table:: Run times, four threads, machine shared with a full build
   :header-rows: 1

   * - Run
     - Whole stage
     - Detailed routing
     - Nets routed again
     - Peak memory
   * - balance-asap7-1
     - 24.2 min
     - 1,114 s
     - 173, 0 violations
     - 11.4 GB
   * - balance-sg13g2-1
     - 17.8 min
     - 755 s
     - 286, 0 violations
     - 5.1 GB
   * - balance-asap7-2
     - 23.3 min
     - 1,095 s
     - 82, 0 violations
     - 11.3 GB

Diagnosis
---------

The first ASAP7 run brought lane 1 under the target at SS, but mostly by
removing 72 leaf ``BUFx12`` and hanging their registers on the buffer
above, which put 636 register clock pins over the slew limit. Lane 0 kept
its late register on the centre's leaf (611 ps with derate), which no
edit of a lane branch reaches.

A whole buffer moves a branch by 22 to 24 ps on ASAP7 and by 0.11 to
0.12 ns on SG13G2, about the window's width, so a branch a few
picoseconds out of the window can be moved only by a size step. Sizing up
loaded the neighbouring branches in the SG13G2 trial (5,320 um2 more,
and lane 1 worse in its prediction, so that run was stopped before
routing), and sizing a leaf driver down breaks the clock-pin slew.

The committed stage therefore moves stray registers to another net of
their gate. On ASAP7 it moved 310, which lowered lane 0 but raised lane 1's
latest register from 597.6 to 614.6 ps with derate and put 60 clock pins
over the slew limit at SS. Both were in the prediction (610.6 ps), so the
stage already saw that round 1 made lane 1 worse. It applies every
planned edit without judging the round, which is its main fault.

The fast corner is barely moved. Its spread comes from the branches with
long repaired wires at the lane edges, which are late at fast and not at
slow, and a buffer step moves the fast arrival by only about 0.58 of the
slow one on ASAP7. Fitting both corners with whole buffer steps left no
edit that helped in a trial plan (not routed).

Hold moves with the skew: -12.7 ps at FF after the second ASAP7 run. The
ECO stage's hold repair would have to run after the balance.

What is still open
------------------

- The skew within a lane misses its target on both levels, at slow on
  both levels and at FF on ASAP7. The best figure, ASAP7 lane 1 at 21.8
  ps, came from a version that broke the clock-pin slew and is not the
  committed one.
- The stage must keep a round only where it lowers the predicted lane
  skew without new slew misses, and check the slew of moved registers.
  Neither is done yet.
- The ECO stage now calls the moved procs in ``flow/post_route.tcl``.
  After the move it ran end to end on a copy of the fourth pass's routed
  ASAP7 database and gave the figures of the fourth pass's own ECO before
  the move: setup +9.736 ps, hold +7.598 ps at SS and +5.991 ps at FF,
  no slew or capacitance miss, 334 nets routed again. SG13G2's ECO has not
  run since the move.
- Not run on any balanced database: fill, final, the sign-off command,
  DRC, LVS and antennas. The timing figures are the stage's own
  extraction, which matched sign-off within 3 ps in the ECO record.
- The balance script is not in the tree and has no make target. The
  next attempt starts from it at 291dd2c.
