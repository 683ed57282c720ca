Third full pass
===============

This pass is the first on the core fixed at RTL freeze, and takes the
closure work: the sign-off corner capacitance in the flow, the ENERGY read
pipeline, the scan order with the chain ends in the west end, the clock
balance by branch, the ASAP7 grid on M8 and M9, the fixed mirroring order and
the derived delay target. ``make signoff`` ran in a fresh clone with an empty
build folder, at four threads and detailed routing at eight.

Two attempts failed on the way, and both are fixed in the flow:

- At 52211cf SG13G2 stopped in global routing, when the incremental route
  was ended after legalization::

     [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (67, 76) usage=65535 limit=2800

  Global routing now ends the incremental route of the repaired nets before
  legalization and routes the whole design after it (6f03415).
- At 6f03415 ASAP7 went through, but sign-off could not read its netlist::

     ERROR: Cannot add cell `\clk_axi_west_branch' because a signal with the same name was already created

  The west branch's buffer and net had one name, and the branch had taken
  105 lane 0 coherent bank flip-flops that legalization had left west of the
  fences off their clock gate's subtree. Only ungated registers now move to
  the branch, and its buffer has a name of its own (ebd301b).

The run at ebd301b reused the stages up to scan stitching, whose inputs had
not changed, and built the rest. The sign-off command ran on ASAP7 as soon as
its build ended, in its own folder, beside ``make signoff``'s own run.

Results
-------

Detailed routing ended with no violation on both levels. On both levels the
command left only open items and failures that the pass itself caused.
On ASAP7 there were two:
the row ``wus_asap7:clocks`` was stale, because the port registers now pass,
and ``record`` found the figures moved from runs/signoff.csv. On SG13G2 only
the clocks row was stale, since its record check ran after the renewal below
(its DRC took 4,849 s). Both clocks rows are removed, and runs/signoff.csv was
renewed with ``--record`` afterwards on the same databases (bench, size,
placement, routing, power, slack, constrained and exceptions).

.. list-table:: Sign-off figures, second and third pass
   :header-rows: 1

   * - Figure
     - ASAP7 second
     - ASAP7 third
     - SG13G2 second
     - SG13G2 third
   * - setup WNS func, slow
     - -31.2 ps
     - -21.4 ps
     - -0.714 ns
     - -1.096 ns
   * - setup TNS func, slow (endpoints)
     - -0.148 ns (9)
     - -0.063 ns (6)
     - -19.81 ns (113)
     - -33.53 ns (141)
   * - setup WNS func, typical / fast
     - +195.3 / +306.9 ps
     - +126.9 / +194.9 ps
     - +1.541 / +2.082 ns
     - +1.233 / +1.664 ns
   * - setup WNS shift, slow
     - +4.34 ns
     - +3.56 ns
     - +14.44 ns
     - +11.72 ns
   * - hold WNS, worst corner
     - -2.3 ps at FF
     - -2.7 ps at FF (4 endpoints)
     - -16.0 ps at fast
     - -29.6 ps at fast (8 endpoints)
   * - slew or capacitance pins over
     - 41 slew at SS
     - 1 slew at SS, 45 at FF
     - 7 capacitance, 2 slew
     - 5 capacitance at slow
   * - port register skew, slow (limit)
     - 52.0 ps (50.9)
     - 38.5 ps (50.9), pass
     - 683.2 ps (300)
     - 183.4 ps (300), pass
   * - clock skew, whole die, slow
     - 144.5 ps
     - 57.0 ps
     - 1.00 ns
     - 0.335 ns
   * - DRC, LVS
     - 0 (21,863 stock markers), pass
     - 0 (16,515 stock markers), pass
     - 0, pass
     - 0, pass (4,849 s)
   * - static IR drop
     - 0.46%
     - 0.51%
     - 0.07%
     - 0.07%
   * - power at the workload, typical (leakage)
     - 16.95 mW (0.060)
     - 16.25 mW (0.059)
     - 86.6 mW (0.019)
     - 91.19 mW (0.019), 35.0 mW of it in the clock
   * - placed cells, final
     - 69,243
     - 64,280
     - 72,295
     - 72,935
   * - hold buffers, final
     - 7,359
     - 2,562
     - 373
     - 269
   * - branch delay and root balance buffers
     - none, 9
     - 344, 7
     - none, 12
     - 650, 9
   * - core utilization, final
     - 68.0% (shrunk core)
     - 64.5%
     - 68.8% (shrunk core)
     - 69.2%

The project's own checks on the final databases (``make`` targets of the
same commit, run beside ``make signoff``): scan flush passes on every chain
of both levels, the four-state reset check passes on both, ASAP7 has 57
SLVT cells (0.09%) and 51.9% RVT, and SG13G2 has no shape on TopMetal2.
check_clocks now passes the crossing balance at every corner and mode on
both levels (ASAP7 -8.4 ps in func and +1.4 ps in shift at slow, SG13G2
-48 ps at slow),
and every region's mean lies within 17.4 ps (ASAP7) and 0.129 ns (SG13G2) of
the port registers' mean. It fails the skew within a lane at the slow
corner: 58.1 and 36.1 ps on ASAP7 against 25 ps, 0.182 and 0.152 ns on
SG13G2 against 0.100 ns. check_floorplan fails SG13G2's utilization, 69.2%
against the window's 68%. In ASAP7's shift mode the clk_axi row of the
center south band fails with no clocked register, because OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1.

What the pass shows
-------------------

- The clock balance by branch closed the port-register bound on both
  levels and cut the ASAP7 hold buffers from 7,359 to 2,562, and the scan
  order put the chain ends next to the scan ports.
- The flow's global-route estimate no longer predicts SG13G2's routed
  setup. Global routing ended at -0.076 ns with the sign-off capacitance,
  and sign-off read -1.096 ns::

     1  124.4859    2.2235    1.8441    6.9884 v u_sequencer.cell_1248/Y (sg13g2_nand4_1)
     1   80.3888    1.2350    1.5040    8.4924 ^ u_sequencer.cell_1249/Y (sg13g2_nor4_2)
                                       -1.0955   slack (VIOLATED)

  The 48:1 symbol read's OR tree drives the long wires from the intake's
  banks to the sequencer with single-drive gates, and its detailed routes
  are longer than global routing's. The read has to be placed next to the
  symbol banks, or repaired on extracted parasitics after routing.
- On SG13G2 the tree's insertion grew to about 3.6 ns at slow, with 57 of
  the tree builder's own delay buffers and up to 5 branch buffers in a row,
  so OCV on the clock takes a larger share of the period.

Not run or not finished
-----------------------

- ``make signoff`` was stopped during the own checks that follow the
  sign-off command. Those checks ran beside it instead, on the same
  databases, as listed above.
- The post-route ECO stage is not in the chain, so no repair ran after
  detailed routing.
- The repeatability of the changed tree stage was not checked again.
