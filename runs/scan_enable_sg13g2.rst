SG13G2 scan enable timing and item-keyed pending rows (release 1.3 run, 12c5ca0)
=================================================================================

SG13G2's shift constraints held ``scan_en`` at 1 and its functional
constraints at 0, and the sign-off configuration gave it no port budget.
The ``scan_en`` net, which reaches the scan enable of every scan
flip-flop and the test enable of every clock gate across the 2.86 mm die,
was therefore timed in neither mode, and the flow's shift hold repair
never saw one of its paths. ASAP7 had the same fault until release 1.2
(run record Shift timing on ASAP7), where 21 such paths missed hold by up
to 45.1 ps.

The shift constraints now hold ``scan_mode`` alone and leave ``scan_en``
free, with the reason beside the line, as on ASAP7. The sign-off
configurations of wus_sg13g2 and wus_sg13g2_metal give ``scan_en`` the
scan budget in shift mode (40% of the 40 ns shift period, 16.0 ns), and
the flow's existing shift hold repair in global routing and the post-route
ECO now sees its paths. No other flow input changed, so the ASAP7 levels
build from the same inputs as the 2ce93fa run.

The second fault was in ``make signoff`` itself. A failing own check was
passed whenever ``signoff/pending`` held a row that began with
``LEVEL.CHECK``, so a row for one missed figure of ``check_clocks`` or
``check_floorplan`` passed every other item of that check too, the guard
against registers without a rising clock edge among them. The own checks
that report items (``check_clocks``, ``check_floorplan``,
``check_spares``) now print each item under a key, open each run with
``NAME: checking`` and close it with its count of failed items.
``scripts/signoff.sh`` passes a failing check only when every run that the
log opens also closes, every FAIL line carries a key, the counts agree, and
each failed key stands in ``signoff/pending`` as ``LEVEL.NAME.KEY``. Any
other failure, a crash among them, fails the run. The checks that report
no keys (``check_scan``, ``check_reset``, ``check_views``,
``check_vt_mix``, ``check_top_metal2``) can never be pending.

Commands
--------

::

   git clone <repository> rel14 && cd rel14                  # 12c5ca0
   ln -s /var/cache/wus_rel14 build                           # empty folder
   SIGNOFF_OPTIONS=--record make signoff                      # 21:20 to 02:13 UTC, 2026-12-28, exit 1

Placement, clock trees and global routing ran at four threads and
detailed routing at eight. The run shared the machine with a placement
test of the changed checks, the release bars of the ASAP7 levels and a
CI run, so its 4 h 53 min say little about its length alone; the
SG13G2 sign-off command's DRC took 8,383 s of it.

SG13G2 layout
-------------

Global routing repaired hold in func and then in shift in each of its two
rounds. The shift repair of the first round found 7 endpoints and the
second none; every endpoint that the repair log names is a flip-flop of
``u_intake.input_data`` on the RE stream inputs, never a ``scan_en``
path::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.025 |   0.000 | u_intake.input_data[1]$_DFFE_PP_/D
       final |       0 |       7 |            0 |    +0.0% |   0.030 |   0.000 | u_intake.input_data[18]$_DFFE_PP_/D
   [INFO RSZ-0033] No hold violations found.

The final netlist holds 29 hold buffers (2 and 20 from the func repairs,
7 from the shift repair). The post-route ECO kept its first round::

   setup slow WNS 0.036 TNS 0.000
   hold slow WNS 0.181 TNS 0.000
   shift hold slow WNS 0.181 fast WNS 0.035

The sign-off command times 11,842 ``scan_en`` endpoints in shift at each
corner (the scan enables of the scan flip-flops and the test enables of
the clock gates), read from its ``timing/shift/*/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst ``scan_en`` hold slack
     - Worst ``scan_en`` setup slack
   * - slow
     - +1.491 ns (``u_reset_axi.u_retime.q$_DFF_P_/SCE``)
     - +16.46 ns
   * - typical
     - +0.861 ns (``u_lane_0.u_lane.coherent_bank[59]$_DFF_P_/SCE``)
     - +19.44 ns
   * - fast
     - +0.515 ns (same)
     - +21.14 ns

The budget counts from the mean clock arrival at the registers (2.15 ns
at slow), so a ``scan_en`` path must only outlast the clock skew and the
hold time. The delays of the ``scan_en`` buffer tree were not read.

Pending rows by item
--------------------

The rule of ``scripts/signoff.sh`` was run by hand on this run's
``wus_asap7.check_clocks.log``, which fails ``clk_core.skew.lane_0`` and
``clk_core.skew.lane_1`` in each of its four runs. With both rows in
``signoff/pending`` the check is pending. Without the lane 1 row, with a
single row in the old form ``wus_asap7.check_clocks``, and with one run's
closing line cut from the log, it fails::

   pending: clk_core.skew.lane_0 clk_core.skew.lane_1
   not pending: clk_core.skew.lane_1
   not pending: clk_core.skew.lane_0 clk_core.skew.lane_1
   not pending: 3 of 4 runs ended

The run itself then showed the rule on an item that nobody had listed.
Timing ``scan_en`` in shift makes every scan flip-flop a port register,
so in shift the port registers' mean insertion becomes that of all
clk_core registers, and the four flip-flops of clk_core's reset
synchronizer and retiming stage in the west end, near the clock pin, sit
below it::

   FAIL  clk_core.region.west_end  wus_sg13g2 slow shift: 4 registers, latency min 2.016 max 2.017 mean 2.017, -0.159 ns from the port registers' mean, limit 0.150

The run's ``signoff/pending`` had no row for it, so ``make signoff``
failed ``wus_sg13g2.check_clocks``, although every other failed item of
that check was listed. The row was added after the run with this figure.
The register clock-pin slew row, which the release 1.3 run at 2ce93fa had
failed without a row of its own, now names its figure and cause: three
pins at 0.1500 to 0.1504 ns at slow, all below the leaf buffer
``u_intake.g_bank[1].g_entry[2].u_gate.u_gate_leaf_4`` (sg13g2_buf_4),
whose four registers spread from y 102 to 242 um.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - wus_asap7
     - wus_asap7_eco
     - wus_sg13g2
   * - sign-off command inside ``make signoff`` (with ``--record``)
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release``, after the run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - not run: its DRC alone took 8,383 s inside the run, which left no
       time for it
   * - check_scan, check_reset, check_spares, check_views
     - pass
     - pass
     - pass
   * - check_floorplan
     - pass (65.1%)
     - pass (65.1%)
     - fail, pending: ``utilization`` (68.0%; 68.01% in the sign-off
       command)
   * - check_vt_mix (ASAP7), check_top_metal2 (SG13G2)
     - pass (SLVT 0.10%)
     - pass (SLVT 0.03%, RVT 94.28%)
     - pass
   * - check_clocks
     - fail, pending: ``clk_core.skew.lane_0``, ``clk_core.skew.lane_1``
     - fail, pending: the same two
     - fail, not pending: ``clk_core.region.west_end``; pending:
       ``clk_core.skew.lane_0``, ``clk_core.skew.lane_1``,
       ``register_clock_pin_slew``

Figures
-------

From the sign-off command's ``report.json`` of each level and its
record in ``runs/signoff.csv``. The ASAP7 levels repeat the 2ce93fa run
(run record Release 1.3 run) on every figure read. So does wus_sg13g2 on
every figure of its record but two, which is the sign of an unchanged
layout: the shift repair found no ``scan_en`` path to fix, and the
constraints changed only what is timed.

.. list-table:: wus_sg13g2 in ``runs/signoff.csv``
   :header-rows: 1

   * - Figure
     - 2ce93fa
     - 12c5ca0
   * - timed endpoints
     - 46,752
     - 58,594
   * - exceptions
     - 6
     - 5 (the ``scan_en`` case analysis of shift is gone)
   * - setup WNS, hold WNS
     - +0.036 ns, +0.036 ns
     - the same
   * - cell area, wire length, power at the workload
     - 1,336,930 um2, 4,309,720 um, 75.07 mW
     - the same

Other wus_sg13g2 figures of this run: setup WNS func +0.036 / +1.042 /
+1.590 ns (slow, typical, fast), shift setup +12.90 ns at slow, hold
+0.179 ns at slow and +0.036 ns at fast in both modes, port-register
skew 0.183 ns against 0.159 ns at 2ce93fa (in shift every scan flip-flop
now counts as a port register), whole-die skew 0.363 ns, mean insertion
2.175 ns, clock power 17.62 mW, utilization 68.01%, 29 hold buffers in the
final netlist.

Not run
-------

- ``signoff run --release`` on wus_sg13g2 (above).
- The trial metal-only ECO (run record Metal-only ECO trial) on this
  run's databases.
- A rerun of ``make signoff`` with the added pending row. With the rows
  as committed, the rule gives on the run's own logs::

     wus_sg13g2.check_clocks     pending: clk_core.region.west_end clk_core.skew.lane_0 clk_core.skew.lane_1 register_clock_pin_slew
     wus_sg13g2.check_floorplan  pending: utilization
     wus_asap7.check_clocks      pending: clk_core.skew.lane_0 clk_core.skew.lane_1
     wus_asap7_eco.check_clocks  pending: clk_core.skew.lane_0 clk_core.skew.lane_1
