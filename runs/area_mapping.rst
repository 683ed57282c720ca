Area mapping on SG13G2
======================

SG13G2 maps to 57,061 cells at synthesis, against a first estimate of 30,000
and a locked ceiling of 60,000. Both kits mapped logic with one
delay-oriented ABC script whose delay target was the whole clk_core period
(1017 ps and 5425 ps), which leaves nothing for clock-to-Q, setup,
uncertainty, OCV and wire. A map that recovers area up to such a target
would let the cones grow past the period. The target was therefore derived
first from the timing budget (specification, Synthesis): 650 ps on ASAP7 and
3500 ps on SG13G2. Then one area-recovering map of SG13G2 at 3500 ps was
taken to placement and compared with the delay map.

Both placements ran on the flow of commit 12460e4, which gives placement and
the later stages the sign-off corner's wire capacitance (SG13G2 slow x1.12,
fast x0.88), at four threads, on the outline fixed at RTL freeze. The delay
map was built from a clean export of that commit, and the area map from the
same commit with the script below selected for SG13G2 by a kit setting.
Slack is at the slow corner from ``place_timing.rpt``, with ideal clocks.

Delay target
------------

The delay script gives byte-identical netlists at the derived target and at
the whole period (``cmp`` of ``synth.v``): SG13G2 at 3500 and 5425 ps,
ASAP7 at 650 and 1017 ps. Its mapper misses both targets in the large
modules and maps their cones for the least delay. With the kit's wire-load
model ABC itself reports 33 ns for the combiner and 14 ns for the sequencer
after the SG13G2 map, before gate sizing::

   ABC: WireLoad = "10k"  Gates =   6415 ( 14.5 %)   Cap = 15.7 ff (  0.0 %)   Area =    56199.60 (100.0 %)   Delay = 32752.29 ps  ( 11.7 %)

``abc_period`` is now 650 ps on ASAP7 and 3500 ps on SG13G2. This changed
neither cell count (57,128 and 57,061) nor any netlist. The SG13G2 netlist
is the one placed below as the delay map. ASAP7 was not placed again, since
its netlist did not change.

Attempt
-------

Five scripts were first compared at synthesis on SG13G2 at 3500 ps, each
followed by the same gate sizing (``upsize`` and ``dnsize`` at the target).

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Cell area (um2)
   * - delay script: ``strash; dch; map -B 0.9``
     - 57,061
     - 965,389
   * - ``map`` at the target, without the delay bias
     - 58,741
     - 990,948
   * - ``map -a`` (area only)
     - 53,622
     - 950,252
   * - ``amap`` (area only)
     - 49,635
     - 920,401
   * - ``&nf -F 4 -A 4`` at the target
     - 44,539
     - 929,753

``&nf`` maps for delay first and then runs three area-flow and four
exact-area rounds that keep the delay target. It gave the fewest cells, and
ABC's own delay estimate was lower than the delay script's in most large
modules (combiner 14.2 ns against 32.8 ns, the lane's own logic 6.6 ns
against 20.4 ns), though not in the rotator (5.5 ns in both) and the noise
unit (7.0 ns against 6.0 ns). It was the one taken to placement, with this
script::

   strash
   dch -f
   &get -n
   &nf -F 4 -A 4 {D}
   &put
   topo
   stime -c
   upsize -c {D}
   dnsize -c {D}

The map trades buffers and inverters for multiplexers and larger gates. The
flip-flops and clock gates are the same in both maps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Delay map
     - Area map
   * - cells at synthesis
     - 57,061
     - 44,539
   * - cell area at synthesis
     - 965,389 um2
     - 929,753 um2
   * - logic cells at synthesis, without flip-flops, clock gates, ties and
       pass buffers
     - 45,329
     - 32,807
   * - buffers and inverters at synthesis
     - 6,221
     - 1,250
   * - multiplexers at synthesis
     - 316
     - 2,164
   * - cells at placement
     - 65,452
     - 52,970
   * - repair buffers and split ties added by placement
     - 7,669 and 722
     - 7,709 and 722
   * - design area at placement
     - 1,196,441 um2 (61%)
     - 1,161,697 um2 (59%)
   * - WNS, slow
     - -0.145 ns
     - -0.280 ns
   * - TNS, slow
     - -1.292 ns
     - -6.211 ns
   * - violating endpoints, slow
     - 15
     - 60

The delay map's worst path runs from ``u_lane_0.u_lane.root_l0[4]`` to
``u_lane_0.u_lane.u_refgen.log_sum_l1[7]``. The area map's worst paths run
from ``u_detector.count[0]`` to ``u_detector.window_noise[6]`` and its
neighbours. The refgen endpoint that limits the delay map,
``log_sum_l1[7]``, follows at -0.255 ns in lane 1, 110 ps worse than in the
delay map. The last round of ``repair_timing`` ended at::

              Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
   delay map   final |      12 |     218 |       26 |      0 |    27 |    +0.1% |   -0.165 |      -91.2 |       -1.6 |     18 | u_sequencer.issue_data\[18\]$_DFFE_PP_/D
   area map    final |      10 |     342 |      132 |      0 |   109 |    +0.2% |   -0.293 |      -93.7 |       -6.8 |     56 | u_detector.window_noise\[6\]$_SDFFCE_PP1P_/D

Verdict
-------

The area map is not kept. Its WNS is 135 ps worse, 2.5% of the period,
which alone would be within a few percent, but its TNS is 4.8 times and its
violating endpoints four times those of the delay map. The refgen path that
limits the delay map is itself 110 ps slower, so the loss comes from longer
cones and not only from a new path. Setup at the slow corner is the main
open miss of SG13G2, and the delay map already meets the cell ceiling
(57,061 of 60,000, 2,939 to spare), so 22% fewer cells and 2.9% less placed
area do not pay for it. SG13G2 keeps the delay script at the derived target,
and the area script was not kept in the flow. Neither padding nor removing
function was considered for the ceiling.

Not checked
-----------

- Only placement was run. Clock trees, routing, hold and the sign-off
  corners were not.
- Each netlist was placed once. How far two different netlists of the same
  RTL move the placed slack by themselves was not measured.
- Other settings of ``&nf`` (a delay relaxation, a looser target) and
  area scripts per module were not tried.
- ASAP7 was not mapped for area.
- The wire share in the delay target is an allowance, not measured.
