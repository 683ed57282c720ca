Scan chain stitching and flush
==============================

Both placed levels were stitched into 16 chains by ``make stitch`` and
flushed by ``make check-scan``. The placed databases were those of the rows
trial-asap7-2 and trial-sg13g2-1 (RTL b5b8599, flow a7250f5). Each stage ran
with two threads beside the other level.

Chains
------

The stage traces each scan flip-flop's clock pin through the clock gates to
its port. It orders each domain in columns from west to east, running north
and south in turn, and cuts the order into chains. The columns are 1.5 times
the square root of the core area per flip-flop wide (1.72 um on ASAP7,
19.69 um on SG13G2). Chain 0 starts at the west end and chain 14 ends at the
east end. Chain 15 holds the whole clk_axi domain, because the plan gives
that domain one chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - wus_asap7
     - wus_sg13g2
   * - 0 to 6
     - clk_core
     - 711 flip-flops each
     - 711 flip-flops each
   * - 7 to 14
     - clk_core
     - 710 flip-flops each
     - 710 flip-flops each
   * - 15
     - clk_axi
     - 752 flip-flops
     - 752 flip-flops

That accounts for all 11,409 scan flip-flops on each level. The four
asynchronous-clear flip-flops of the reset synchronizers stay out of the
chains. No chain ended on a synchronizer's first stage
(``u_reset_core.u_retime.first`` and ``u_reset_axi.u_retime.first``), so the
stage's swap for that case was not exercised. On ASAP7 the scan output is
QN, so chains 0 to 6, of odd length, return their input inverted.

Repair and legalization
-----------------------

The scan input and output nets of the eastern chains run from the west pins
across the die, so the stage buffers them. It then repairs setup on the
worst tenth of the failing endpoints, because the scan input loads moved.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement parasitics
     - wus_asap7
     - wus_sg13g2
   * - buffers added for slew, capacitance and fanout
     - 84 on 44 nets
     - 12 on 12 nets
   * - setup endpoints failing before repair
     - 13
     - 104
   * - WNS, placed
     - -20.0 ps
     - -18 ps
   * - WNS, stitched
     - -7.8 ps
     - -47 ps
   * - TNS, placed
     - -154.5 ps
     - -32 ps
   * - TNS, stitched
     - -11.3 ps
     - -215 ps
   * - legalization moves, total and largest
     - 460 um, 11.4 um
     - 181 um, 11.9 um
   * - stage run time, two runs
     - 119 s, 137 s
     - 114 s, 133 s

On SG13G2 the slew repair put a ``sg13g2_buf_1`` into the net of
``u_lane_1.u_lane.slot[24]``, which then drove 0.148 pF with a 0.93 ns slew::

   u_lane_1.u_lane.u_combiner.first_sum[42]$_DFFE_PP_/D    4.93    5.62   -0.69 (VIOLATED)

The setup repair that follows took that path back, and the level stays
within its 5% target (-271 ps).

In the first ASAP7 run, which had no setup repair yet, the legalization
moved most cells of the columns, by 2.7 um on average, and raised the wire
length by 53%. WNS fell to -535 ps::

   total displacement     165432.0 u
   delta HPWL                   53 %

The cause was one repair buffer (``wire6541``) that ``join_columns`` had put
into the lane 1 column while it straddled the column's west edge. With every
other cell locked, the legalizer stopped instead
(``DPL-0017 cannot place instance``). The stage now pulls such cells inside
their fence first, and the legalizer then moves only the new and resized
cells. The placement stage's first legalization shows the same figures
(179,391 um moved, wire length up 115%) and may have the same cause.

Flush
-----

``scripts/check_scan`` builds the stitched netlist in Verilator, with the
kit's cells read from the slow Liberty by Yosys and its own model of the
clock gate. With ``scan_en`` and ``scan_mode`` at 1, both clocks at the shift
period and the resets released, it shifts 1,568 cycles into every chain: 32
alternating bits, then pseudo-random ones, 816 bits in all, longer than the
longest chain. Each scan output must give every bit back after its chain's
length, inverted where the chain inverts.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - wus_asap7, stitched
     - every chain gives back 816 of 816 bits
   * - wus_sg13g2, stitched
     - every chain gives back 816 of 816 bits
   * - wus_asap7, copy with one scan input moved to another flip-flop's output
     - chain 0 fails, 398 of 816 bits wrong, first at bit 32
   * - wus_sg13g2, copy with one scan input moved to another flip-flop's output
     - chain 1 fails, 397 of 816 bits wrong, first at bit 0
   * - none at the given path
     - ``check_scan: FAIL missing ...``
   * - stitched, with no Verilator on the path
     - ``check_scan: FAIL verilator not found``

The broken copies moved the 5,001st scan input of the netlist to the net of
the 7,001st. On ASAP7 the alternating bits still came back in phase, and
only the pseudo-random bits showed the break. A run takes 3 to 4 minutes
with two compile jobs, most of it in the C++ compiler (199 and 218 s on
ASAP7, 187 and 202 s on SG13G2).

Open points
-----------

* Hold on the chains is not repaired. Neighbouring flip-flops now feed each
  other's scan inputs directly, and the clock tree will add skew between
  them, so the hold repair after the tree must cover the shift mode.
* Timing was checked only in the functional mode at the slow corner, with
  placement parasitics. The shift mode was not timed.
* ``signoff run --early`` on the stitched databases fails its sdc check on
  both levels, and passes lock, exceptions, constrained and, on ASAP7,
  placement. With the chains stitched the scan ports now drive flip-flops,
  and no ``[[timing.port]]`` entry gives them a budget::

     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4069] ns as written at SS)

  The sign-off configuration needs entries for ``scan_in*`` and
  ``scan_out*`` in both modes. CI still runs the early check on the placed
  database, whose unstitched scan ports are not judged.
* The flush runs without delays. It shows the connections and the clock
  gates' test enables, not shift timing.
* The flush is not part of CI.
