Scan chain order and chain ends
===============================

The stitch stage ordered each clock domain's scan flip-flops in one
serpentine from west to east and cut it into consecutive chains. Chain 0
started at the west end and chain 14 ended at the east end, so the first and
last flip-flops of the chains, which are port registers through
``scan_in`` and ``scan_out``, lay across the whole die. Their clock arrival
then spanned every region of the tree, against the sign-off bound on the
port registers (50.9 ps about their mean on ASAP7, 300 ps on SG13G2). The
order also ignored the clock gates. Only a third of the neighbours in a
chain shared a gate, and in shift mode every hop between two gated branches
is a hold path across the skew between them. The hold repair after the tree
put 6,342 of its 6,925 ASAP7 buffers on scan paths.

Change
------

``flow/stitch.tcl`` now builds each domain's chains in three steps.

1. Two flip-flops per chain are taken from the domain's westmost ones, and
   each chain gets the free one nearest to its ``scan_in`` pin as its first
   and the free one nearest to its ``scan_out`` pin as its last. The first
   stages of the reset synchronizers (``u_reset_*.u_retime.first*``) are
   left out of the ends.
2. The other flip-flops are grouped by the net on their clock pin, which
   before the tree is the output of their clock gate or the root clock net.
   A group of more than 128 flip-flops (a lane's pipeline, the detector's
   copy gate, the ungated flip-flops of each domain) is cut into windows
   1/16 of the core wide, because the tree splits it into leaf clusters by
   location anyway. The groups are ordered in a serpentine over their
   centroids, and each group is walked in a serpentine of its own before the
   next.
3. The order is cut into chains whose lengths differ by at most one, 15 on
   clk_core and one on clk_axi as before, and each chain is closed with its
   two ends. A chain thus runs out from the west end to its slice of the die
   and back.

On clk_axi only the reset synchronizer's flip-flops lie in the west end, so
chain 15 ends on the next westmost flip-flop, 108 um in on ASAP7 and 1,016 um
on SG13G2. The chain listing keeps its format, and the stage log now gives
each chain's end positions and scan wire::

   clk_core: 30 chain ends within 9.86 um of the west edge
   clk_core: 204 clock groups in columns 12.80 um wide
   clk_axi: 2 chain ends within 108.35 um of the west edge
   Chain  0  clk_core   714 flip-flops  ends at 1.7 and 9.2 um  wire 3803 um  first u_reset_core.u_retime.q$_DFF_P_  last u_lane_0.u_lane.coherent_bank\[70\]$_DFF_P_
   Chain 15  clk_axi    752 flip-flops  ends at 4.4 and 107.7 um  wire 4888 um  first u_reset_axi.u_retime.q$_DFF_P_  last u_regs.cfg_threshold_absent\[20\]$_DFF_P_
   Scan wire estimate 57491 um over all chains

Runs
----

Both orders were stitched from the same placed databases, those of the runs
full-asap7-2 and full-sg13g2-2 (flow f39eab8), with the stitch stage before
and after the change, and each stitched database went through the clock
tree stage (``flow/cts.tcl``) of this commit. Every stage ran with four
threads on a loaded machine. The chain figures were read from the stitched
and clock-tree databases by following each chain from its ``scan_in`` to its
``scan_out`` port. Scan wire is the sum of Manhattan distances between cell
centers, port pins included. Arrival is the midpoint of early and late
arrival at the slow corner in functional mode, on the tree's databases with
placement parasitics. Port registers are the flip-flops on a timing path
from a data or reset input, or to an output, scan ports included.

The clock tree stage's log shows the hold repair on ASAP7, before::

   [INFO RSZ-0046] Found 5636 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6917 hold buffers.

and after::

   [INFO RSZ-0046] Found 2172 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1471 hold buffers.

.. list-table:: wus_asap7
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - chains and lengths
     - 15 of 713 or 714 on clk_core, 752 on clk_axi
     - same
   * - chain ends from the west edge, clk_core
     - 2.5 to 302.9 um
     - 1.7 to 9.9 um
   * - chain ends from the west edge, clk_axi
     - 5.3 and 170.9 um
     - 5.3 and 108.4 um
   * - neighbours on one clock gate's net, stitched
     - 3,853 of 11,441
     - 11,141 of 11,441
   * - neighbours on one clock net, after the tree
     - 2,272 of 11,441
     - 7,716 of 11,441
   * - scan wire estimate
     - 20,535 um
     - 57,527 um
   * - hold TNS before repair, slow and fast
     - -53,543 ps, -42,123 ps
     - -13,742 ps, -15,128 ps
   * - hold buffers from the tree stage's repair
     - 6,925
     - 1,472
   * - of which on scan paths
     - 6,342
     - 223
   * - cell area after the tree stage
     - 10,033 um2 (68%)
     - 9,635 um2 (65%)
   * - setup WNS after repair, slow
     - +0.04 ps
     - -2.85 ps
   * - hold WNS after repair, slow and fast
     - 9.7 ps, 3.9 ps
     - 10.1 ps, 5.0 ps
   * - clock arrival at the clk_core chain ends
     - 432.3 to 525.4 ps
     - 473.5 to 515.6 ps
   * - clk_core port registers, farthest from their mean
     - 76.3 ps (75 registers)
     - 59.6 ps (75 registers)
   * - clk_axi port registers, farthest from their mean
     - 77.0 ps (101 registers)
     - 116.4 ps (102 registers)

.. list-table:: wus_sg13g2
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - chains and lengths
     - 15 of 713 or 714 on clk_core, 752 on clk_axi
     - same
   * - chain ends from the west edge, clk_core
     - 39.1 to 2,816.2 um
     - 51.6 to 94.1 um
   * - chain ends from the west edge, clk_axi
     - 32.4 and 1,876.6 um
     - 43.9 and 1,015.9 um
   * - neighbours on one clock gate's net, stitched
     - 3,704 of 11,441
     - 11,139 of 11,441
   * - neighbours on one clock net, after the tree
     - 1,999 of 11,441
     - 6,031 of 11,441
   * - scan wire estimate
     - 234,093 um
     - 673,205 um
   * - hold TNS before repair, slow and fast
     - -36.3 ns, -30.9 ns
     - -3.6 ns, -5.2 ns
   * - hold buffers from the tree stage's repair
     - 359
     - 133
   * - of which on scan paths
     - 258
     - 24
   * - cell area after the tree stage
     - 1,335,103 um2 (69%)
     - 1,331,597 um2 (68%)
   * - setup WNS after repair, slow
     - -0.394 ns
     - -0.509 ns
   * - hold WNS after repair, slow and fast
     - 126 ps, 20 ps
     - 121 ps, 18 ps
   * - clock arrival at the clk_core chain ends
     - 2.591 to 3.243 ns
     - 2.810 to 3.123 ns
   * - clk_core port registers, farthest from their mean
     - 452.5 ps (74 registers)
     - 359.1 ps (75 registers)
   * - clk_axi port registers, farthest from their mean
     - 736.6 ps (103 registers)
     - 743.4 ps (102 registers)

The hold repair now leaves the chains almost alone, and the ASAP7 cell area
falls by 4%. The clk_core chain ends arrive within 42 ps of each other on
ASAP7 and 313 ps on SG13G2, half their earlier range. The clk_core port
registers still miss the bound, because the west end as a whole arrives
late. On ASAP7 the 30 chain ends average 497 ps against 428 ps for the other
45 port registers, and the farthest register is a chain end. On SG13G2 the
chain ends raise the mean, and the farthest register is the earliest one.
On clk_axi the farthest register is ``u_reset_axi.u_retime.q`` (576 ps on
ASAP7), the first flip-flop of chain 15 before and after and a port register
through the reset path to ``irq`` in any case. The clock tree stage must
bring the west end's arrival to the port registers' mean, as the design
review's fix for the chain ends asks, before the bound can be met.

Cost
----

Walking one gate's flip-flops at a time almost triples the scan wire. A
bank's entries share their data inputs, so the placer mixes their
flip-flops, and one gate's flip-flops lie among the others'. The 37 mm added
on ASAP7 are about 12% of the 298 mm that the last full pass routed, and the
439 mm on SG13G2 about 11% of its 3,891 mm. A nearest-neighbour walk inside
each group in place of its serpentine was tried on the ASAP7 order and saved
9% of the scan wire, which did not justify the longer script.

The global routing stage (``flow/groute.tcl``) was run on all four
clock-tree databases. The fewer hold buffers take back part of the scan
wire, and no run overflows:

.. list-table:: Global routing
   :header-rows: 1

   * - Figure
     - wus_asap7 before
     - wus_asap7 after
     - wus_sg13g2 before
     - wus_sg13g2 after
   * - routed nets
     - 67,795
     - 62,349
     - 71,715
     - 71,497
   * - global route wire length
     - 397,833 um
     - 428,275 um
     - 5,254,992 um
     - 5,695,228 um
   * - routing resource used
     - 22.29%
     - 24.69%
     - 38.50%
     - 42.57%
   * - overflow, congested cells
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS before repair, slow
     - -95.8 ps
     - -109.4 ps
     - -0.582 ns
     - -0.586 ns
   * - setup WNS and TNS after repair, slow
     - +0.42 ps, 0
     - +0.27 ps, 0
     - -0.069 ns, -0.069 ns
     - -0.060 ns, -0.060 ns
   * - hold WNS after repair, slow and fast
     - 11.0 ps, 6.0 ps
     - 14.6 ps, 6.0 ps
     - 180 ps, 31 ps
     - 170 ps, 33 ps

The worst setup paths after the tree stage are not scan paths. On ASAP7 it
is ``u_reset_axi.u_retime.q`` to ``irq``, whose launch arrived 21 ps later
than before. On SG13G2 it is the intake's bank read into
``u_sequencer.issue_data``, which the order touches only through the scan
net's load on the bank flip-flop's output. Both differences are gone after
the global routing stage's repair, where the new order ends 0.15 ps lower on
ASAP7 and 9 ps higher on SG13G2. Each order was run once.

Flush
-----

``scripts/check_scan`` was run on the stitched netlist of the new order on
both levels. It reads only each chain's index, clock and length from the
listing, so the new order needs no change there::

   check_scan: wus_asap7: 16 chains, clk_core 713 to 714, clk_axi 752 flip-flops
   check_scan: 11457 scan flip-flops, all in chains
   check_scan: PASS every chain of wus_asap7 flushes

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - wus_asap7, new order
     - every chain gives back 816 of 816 bits
   * - wus_sg13g2, new order
     - every chain gives back 816 of 816 bits

Clock checks
------------

``scripts/check_clocks.tcl`` was run on all four clock-tree databases at
both corners in both modes, as ``make check-clocks-only`` runs it. Only the
crossing balance fails, against 25 ps on ASAP7 and 100 ps on SG13G2:

.. list-table::
   :header-rows: 1

   * - Crossing balance
     - Before
     - After
   * - wus_asap7, slow, func
     - -16.0 ps
     - 1.9 ps
   * - wus_asap7, slow, shift
     - -49.3 ps, fails
     - -31.5 ps, fails
   * - wus_asap7, fast, func
     - -14.9 ps
     - 1.4 ps
   * - wus_asap7, fast, shift
     - -27.6 ps, fails
     - -11.4 ps
   * - wus_sg13g2, slow, func and shift
     - -0.112 ns, fails
     - -0.112 ns, fails
   * - wus_sg13g2, fast, func and shift
     - 0.021 ns
     - 0.021 ns

The other checks pass before and after. The balance is set by the tree
stage's root buffers, not by the chain order.

Not checked
-----------

* Detailed routing was not run on the new order.
* The port-register figures are this record's own measurement with
  placement parasitics, not the sign-off command's, which was not run.
* Setup and hold were not timed in shift mode. The tree stage repairs hold
  with the functional constraints, which time the scan inputs too (the
  worst hold end point before repair was
  ``u_intake.bank_data[742]$_DFF_P_/SI``), but not at the shift clocks.
* The placed databases were copied from the last full pass, whose outline
  is older than the current one. A full ``make`` from synthesis on the
  current outline was not run.
