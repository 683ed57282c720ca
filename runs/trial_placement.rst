Trial placement of both levels
==============================

Both levels were taken from the full-size RTL (LANES = 2) through synthesis,
scan swap, floorplan, power grid and placement at the product clock. This
record covers the runs in the table's rows trial-asap7-1, trial-asap7-2 and
trial-sg13g2-1.

Synthesis and lane count
------------------------

.. list-table::
   :header-rows: 1

   * - Figure (RTL b5b8599)
     - wus_asap7
     - wus_sg13g2
   * - cells at synthesis
     - 58,014
     - 57,514
   * - of which flip-flops
     - 11,413
     - 11,413
   * - of which clock gates
     - 251
     - 251
   * - cell area at synthesis
     - 7,789 um2
     - 969,759 um2
   * - cell area with scan flip-flops
     - 8,621 um2
     - 1,135,421 um2
   * - planned cells
     - 46,000
     - 30,000

Two lanes already exceed both planned counts, so LANES stays at 2 on both
kits, the nearest allowed value. ASAP7 is 26% over its plan and SG13G2 92%
over. The flip-flop count is 11,413 against the plan's 8,500 to 9,500. The
lanes hold about 7,200 of them, the symbol banks 1,536, and the detector keeps 516
for the configuration copy that the design review's R5 asked for. On SG13G2
the delay-mapped 16:1 bank reads take about 37 cells per bit, against about
6.5 in area mode, so the mapping script is the main lever on the cell count
that does not touch function. It was not changed in these runs.

ASAP7
-----

The first placement, on a netlist from before the RTL was committed and
without setup repair at placement, missed by 432 ps. The placer also ignored
the lane and center regions on their own. The regions now carry placement
groups, repair cells join the column that they lie in before each
legalization, and placement ends with two rounds of setup repair, with the
one-load rebuffer chains that repair leaves behind removed.

The committed RTL then placed at -20.0 ps (target -51 ps, 5% of the period).
The ten worst paths but one end in ``u_sequencer.issue_data``, from the bank
select ``u_sequencer.address_bank``::

   Startpoint: u_sequencer.address_bank$_DFFE_PP_
   Endpoint: u_sequencer.issue_data[8]$_DFFE_PP_
     -19.966   slack (VIOLATED)

About 680 ps of the 982 ps path is the select's fan-out to the 48:1 word mux
(loads of 60, 165 and 123). A registered copy of the select per group of
words would remove it. No SLVT cell was used (31,069 RVT and 29,723 LVT
cells after placement).

SG13G2
------

SG13G2 placed at -18 ps (target -271 ps). The worst path runs from
``u_lane_0.u_lane.u_refgen.log_sum_l1[0]`` to ``phase_l2[9]``, 20 stages
through three fan-out-8 buffers. The sequencer's word read, the Gold base
product and the lane accumulate follow within a few ps.

Layout
------

``doc/pictures/wus_asap7_place.png`` and ``wus_sg13g2_place.png`` show cells
coloured by unit. The lanes fill their columns evenly. The ASAP7 center
column is under-used: the intake and noise sit under the ``re_`` pins, the
registers and detector under the north pins, and a diamond between them is
almost empty, so the center column can shrink in favour of the lanes.

Deviations and open points
--------------------------

* The ASAP7 grid adds narrow M7 straps (0.544 um at a 21.6 um pitch, under
  the M9 straps), because M6 and M8 both run east to west and no via stack
  from M5 reached M8 without them. The plan keeps M7 for signals only.
* The SG13G2 Metal5 straps sit midway between rails, because a strap over a
  rail blocked that rail's vias to TopMetal1.
* The flow times only the func mode. With scan_en held at 1 no clock edge
  passes the clock gates in OpenSTA, so shift is left to the sign-off run.
* Static IR drop, the via cut pitches, hold and the clock trees were not run.
* ``wus_sincos`` indexes its table as a 2,304-bit vector, which synthesis
  builds as a shifter. It is not on the worst paths of these runs, but it was
  on a trial netlist.
