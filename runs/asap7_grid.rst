ASAP7 power grid on M8 and M9
=============================

Cause
-----

The layer plan gives M1 to M7 to signals and M8 and M9 to power, but the ASAP7
grid carried M5 and M6 straps every 5.4 um and 0.544 um M7 straps under the M9
straps. These blocked 6.25% of the M5 track length, 5.80% of M7 and 14.31% of
M6 (grid-asap7-base below). The design review's rows C1 and C2 named the two
traps of a grid without them. An M8 strap of 1.6 um runs along the rails and
covers three rails of the other net, whose stacks to M9 then cannot pass. A
single-cut stack's tech vias have pads under the minimum area on M3 to M8,
while pads filled across the strap overlap would block vertical tracks under
14.8% of the die.

Change
------

``flow/pdn.tcl`` now builds, on ASAP7:

- the M1 and M2 rails as before;
- M8 straps along the long axis, 0.32 um wide, each centered on a rail of its
  own net, a VSS and a VDD strap 19 rows apart every 10.8 um;
- M9 straps across it, 1.6 um wide, a VSS and a VDD strap alternating every 2.7
  um, with the supply pins on M9 and V8 arrays at a cut pitch of 0.114 um where
  an M8 and an M9 strap of one net cross;
- no strap on M3 to M7.

The stacks are written by odb after pdngen, in ``flow/asap7_stacks.tcl``, which
puts each cut and pad where the plan wants it; whether pdngen's
``add_pdn_connect`` options could build the same stacks was not tried. Under
each M9 strap, each rail of the strap's net gets one stack of single cuts (V2
to V8) up to M9, and a rail under an M8 strap of its own net gets one up to
that strap. The stack's vertical pads lie on the nearest M7, M5 and M3 tracks
to the strap's center, and its horizontal pads on the nearest M4 and M6 tracks
to the rail, so that each pad takes one track. Each pad is one minimum width
wide and stretched along its layer to the technology LEF's minimum area, and
covers the enclosures of the tech vias ``VIA23`` to ``VIA89`` that it joins:

.. list-table:: Stack pads
   :header-rows: 1

   * - Layer
     - Width
     - Length at least
     - Minimum area in the LEF
   * - M3
     - 18 nm
     - 40 nm
     - 666 nm2
   * - M4, M5
     - 24 nm
     - 84 nm
     - 2,000 nm2
   * - M6, M7
     - 32 nm
     - 70 nm
     - 2,187.5 nm2
   * - M8
     - 40 nm
     - 190 nm
     - 7,520 nm2

An M8 strap leaves 0.09 um between its edge and the M8 pads of the other net's
stacks on the rails 0.27 um beside it. The kit deck's judged M8 spacing rules
want 40 to 80 nm there (M8.S.1, S.2, S.4, S.5); the rules for edges longer than
120 nm (M8.S.6 to S.8), which such a pad always breaks beside a long strap, are
among the classes that stock ASAP7 blocks break and that the sign-off does not
judge. Where an M9 strap ends on the outer edge of the core's first or last
rail, the stack's V8 would leave an 11 nm step in M9 (M9.L.1, seen in a deck
run on the grid alone), so the script lengthens the strap by 11 nm there.

The first version alternated the M9 straps every 5.4 um (grid-asap7-1). Its
worst static drop was 43% above the old grid's at the same power, though its
mean drop on VDD was lower (4.82 mV against 5.34 mV). The worst node lay in the
same place on both grids, on the north rail of u_lane_1's combiner, where each
single-cut stack fed 10.8 um of rail. Halving the M9 pitch (grid-asap7-2)
doubles the stacks and brings the worst drop 28% below the old grid's, for
0.29% to 0.34% of the M5 to M7 track length.

``scripts/check_grid.tcl`` (``make check-grid``) checks that every rail and
strap reaches the supply pins (``check_power_grid``), and reports the static
drop (``analyze_power_grid``) and the share of each signal layer's track
length that supply metal blocks. It failed on a copy of the grid-asap7-1
global-route database with the 5,464 stacks removed::

   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL  connected/VDD: PSM-0069
   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL  connected/VSS: PSM-0069
   Error: check_grid.tcl, 41 2 grid checks failed

Runs
----

All three runs start from one synthesis and floorplan of commit a8634c7 and go
through placement, scan stitching, the clock tree and global routing with its
repair (``make groute LEVEL=wus_asap7 THREADS=4``).

- grid-asap7-base: commit a8634c7, the old grid.
- grid-asap7-1: commit ffed7f1, M9 straps alternating every 5.4 um.
- grid-asap7-2: commit b633568, M9 straps alternating every 2.7 um, as
  committed; later commits change only comments and documents.

The static drop is ``analyze_power_grid`` on the global-route database, with
placement parasitics, the slow corner's Liberty and the tool's default
activity, which gives 85.9 mW against the 16.95 mW of the sign-off's workload.
The figure therefore compares grids and is not the drop that the sign-off
judges. On the old grid the sign-off's ir check read 0.60% on the first full
pass and 0.46% on the second at the workload (Second full pass, sign-off
figures), against 3.89% here. The drop at the workload is thus about an eighth
to a sixth of the figures below, which puts grid-asap7-2 at about 0.35% to
0.47% against the limit of 3%.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - grid-asap7-base
     - grid-asap7-1
     - grid-asap7-2
   * - rail stacks (ending on M8)
     - none (multi-cut arrays to M5)
     - 5,464 (505)
     - 10,840 (1,009)
   * - ``check_power_grid`` VDD, VSS
     - pass, pass
     - pass, pass
     - pass, pass
   * - worst static drop VDD, default activity
     - 27.22 mV (3.89%)
     - 38.92 mV (5.56%)
     - 19.56 mV (2.80%)
   * - worst static drop VSS, default activity
     - 18.92 mV (2.70%)
     - 33.05 mV (4.72%)
     - 16.76 mV (2.39%)
   * - blocked track length M3 / M5 / M7
     - 0.34% / 6.25% / 5.80%
     - 0.06% / 0.15% / 0.17%
     - 0.12% / 0.29% / 0.34%
   * - blocked track length M4 / M6
     - 0.65% / 14.31%
     - 0.15% / 0.16%
     - 0.29% / 0.32%
   * - global router's derated resources, M3 to M7
     - 1,895,629
     - 1,987,520
     - 1,970,256
   * - global-route overflow, first route
     - 0
     - 0
     - 0
   * - congested cells, first route / after repair
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - global-route wire length
     - 397,054 um
     - 396,283 um
     - 399,431 um
   * - setup WNS / TNS after global routing, before repair
     - -68.4 / -2,456 ps
     - -76.5 / -2,388 ps
     - -105.0 / -3,212 ps
   * - setup WNS after repair, hold WNS fast
     - +1.8 ps, +5.6 ps
     - +0.8 ps, +6.0 ps
     - +1.2 ps, +6.0 ps
   * - DRC
     - not run here
     - router 0, deck 0 judged (11,818 unjudged)
     - not run

The global router's resource table, grid-asap7-base then grid-asap7-2::

   grid-asap7-base
   M2         Horizontal     510820        366279          28.30%
   M3         Vertical       730146        542310          25.73%
   M4         Horizontal     565247        419795          25.73%
   M5         Vertical       540223        400441          25.87%
   M6         Horizontal     379131        259172          31.64%
   M7         Vertical       405855        273911          32.51%
   grid-asap7-2
   M2         Horizontal     510594        366027          28.31%
   M3         Vertical       751030        558790          25.60%
   M4         Horizontal     564831        419357          25.76%
   M5         Vertical       560573        416393          25.72%
   M6         Horizontal     420454        288400          31.41%
   M7         Vertical       417729        287316          31.22%

DRC
---

grid-asap7-1 was routed on to GDS (``make gds LEVEL=wus_asap7 THREADS=4
ROUTE_THREADS=4``). Detailed routing, whose checker holds the technology
LEF's rules on the supply shapes as fixed wires, ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   Router violations left: 0

Total wire length 295,442 um, 638,721 vias. The sign-off's drc then ran on
that GDS (``signoff run signoff/wus_asap7.toml --only drc``)::

   PASS  drc          3 of 3 items passed, 286 s
           note: the deck ran on 38 of the die's 186 windows; --seed draws others
           note: 11818 markers lie in 14 rules that stock blocks break too, and are not judged

   gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   drc_violations 0, drc_stock_markers 11,818

The unjudged markers by rule: LIG.S.4-5 2,749, M1.S.2 2,831, M8.W.2 2,063,
V5.M6.AUX.2 1,359, V7.M8.AUX.2 1,128, V1.S.4 676, M4.S.5 472, M8.S.8 222,
M1.S.6 113, M8.S.6 104, V0.S.1 84, LIG.LISD.S.7 8, M5.S.5 8, LIG.SDT.S.8 1. The
M8 classes and V5.M6.AUX.2 and V7.M8.AUX.2 come from the stacks; a sign-off run
on the old grid had none of the M8 classes and 1,884 V6.M7.AUX.2 and 4,262
V4.M5.AUX.2 markers instead. The deck ran on a fifth of the die's windows, as
the sign-off does on a die of this size.

grid-asap7-2 was not routed. Its stacks are the same as grid-asap7-1's, only
twice as many. The kit's KLayout deck ran on its grid alone, streamed from
``3_pdn.odb`` without cells, in three windows: 26 x 14 um at the south-west
corner, 25.8 x 13.3 um at the north-east corner and 20 x 10 um at the center.
Apart from markers on shapes cut by the window's edge, it found only M8.S.6,
M8.S.8, M8.W.2, V5.M6.AUX.2 and V7.M8.AUX.2, which are among the classes that
stock blocks break and that the sign-off does not judge (``signoff help
decks``, ASAP7). The same run on grid-asap7-1's grid first found 6 M9.L.1
markers in each corner window, at the core's north and south edges, which the
11 nm strap extensions removed.

The deck's rules for the stack pads, read from the kit deck: M3 has a minimum
area of 504 nm2 (M3.A.1), which the pads meet at 720 nm2. M4 to M7 have no
minimum area rule there, only a minimum length of 44 nm (M4.W.5 to M7.W.5),
which the pads meet at 70 nm and more. M8 has a minimum area of 7,520 nm2
(M8.A.1), which the M8 pads meet at 7,600 nm2. Via spacing is 33 nm on V4 and
V5, 45 nm on V6 and V7 and 57 nm on V8, and the cuts of two stacks on one layer
are at least 0.22 um apart.

Not checked
-----------

- The sign-off's grid and ir checks, which read the final database and the
  workload's power, did not run on the new grid. The drop at the workload is
  estimated above from the old grid's ratio.
- grid-asap7-2, the committed grid, was not routed in detail and not checked
  by the sign-off's drc. Its stacks are grid-asap7-1's at twice the count,
  and the deck ran on its grid alone in three windows.
- A bare ``drt::check_drc`` ran clean on the old grid's global-route
  database, but ran out of memory on grid-asap7-1's and was not repeated; the
  detailed router's own count on grid-asap7-1 stands in for it.
- Whether pdngen's ``add_pdn_connect`` options (``-max_rows``,
  ``-max_columns``, ``-fixed_vias``) could build the stacks was not tried.
- Current density in the single cuts was not judged; the technology LEF
  gives no limit.
- Timing differs between the runs by placement noise as much as by the
  grid; no timing figure here is the grid's effect alone.
