Runs
====

Each row is one run that decided something. Slack is at the slow corner with
the SDC's uncertainty and 5% derates, ideal clocks before the tree. Hold,
overflow and DRC are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - trial-asap7-1
     - wus_asap7
     - placement (pre-commit RTL)
     - -432 ps
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - trial_placement.rst
   * - trial-asap7-2
     - wus_asap7
     - placement, RTL b5b8599, flow a7250f5
     - -20.0 ps
     - -154.5 ps
     - not run
     - not run
     - not run
     - 8,971 um2 (60%)
     - trial_placement.rst
   * - trial-sg13g2-1
     - wus_sg13g2
     - placement, RTL b5b8599, flow a7250f5
     - -18 ps
     - -32 ps
     - not run
     - not run
     - not run
     - 1,183,061 um2 (60%)
     - trial_placement.rst
   * - stitch-asap7-1
     - wus_asap7
     - scan stitch, flow 09dfd9f
     - -7.8 ps
     - -11.3 ps
     - not run
     - not run
     - not run
     - 8,988 um2 (60%)
     - scan_stitch.rst
   * - stitch-sg13g2-1
     - wus_sg13g2
     - scan stitch, flow 09dfd9f
     - -47 ps
     - -215 ps
     - not run
     - not run
     - not run
     - 1,183,493 um2 (60%)
     - scan_stitch.rst

   * - cts-asap7-3
     - wus_asap7
     - global route from the run 3 tree, placed database of trial-asap7-2
     - -876 ps (-32.2 ps after the tree)
     - -113.4 ns
     - -126 ps fast (+5.6 ps after the tree)
     - 88,196
     - not run
     - 9,476 um2 (63%)
     - cts_groute.rst
   * - cts-sg13g2-3
     - wus_sg13g2
     - global route from the run 3 tree, placed database of trial-sg13g2-1
     - -0.551 ns (-0.297 ns after the tree)
     - -66.3 ns
     - +0.017 ns fast
     - 0
     - not run
     - 1,298,499 um2 (66%)
     - cts_groute.rst
   * - cts-asap7-stitch
     - wus_asap7
     - clock tree from 5_stitch.odb, flow 9dedb24
     - -29.2 ps
     - -144.2 ps
     - +1.8 ps fast
     - not run
     - not run
     - 9,917 um2 (66%)
     - cts_groute.rst
   * - cts-sg13g2-stitch
     - wus_sg13g2
     - clock tree from 5_stitch.odb, flow 9dedb24
     - -0.240 ns
     - -1.589 ns
     - +0.012 ns fast
     - not run
     - not run
     - 1,304,191 um2 (66%)
     - cts_groute.rst
   * - full-asap7-1
     - wus_asap7
     - sign-off, flow 208ecfc, make signoff at 7948955
     - -254.4 ps (sign-off, SS)
     - -7.52 ns
     - -13.6 ps SS, -8.7 ps FF
     - 0
     - 0 router, 0 deck
     - 9,998 um2 (66.9%)
     - full_pass.rst
   * - full-sg13g2-1
     - wus_sg13g2
     - sign-off, flow 208ecfc, make signoff at 7948955
     - -0.792 ns (sign-off, slow)
     - -67.18 ns
     - -66.1 ps slow, -62.6 ps fast
     - 0
     - 0 router, 2,091 deck (M5.b)
     - 69.3% of the core
     - full_pass.rst
   * - full-asap7-2
     - wus_asap7
     - sign-off, make signoff at f39eab8
     - -31.2 ps (sign-off, SS)
     - -0.148 ns
     - -1.7 ps SS, -2.3 ps FF
     - 0
     - 0 router, 0 deck
     - 10,061 um2 (68.0%)
     - second_pass.rst
   * - full-sg13g2-2
     - wus_sg13g2
     - sign-off, make signoff at f39eab8
     - -0.714 ns (sign-off, slow)
     - -19.81 ns
     - +111 ps slow, -16.0 ps fast
     - 0
     - 0 router, 0 deck
     - 1,338,399 um2 (68.8%)
     - second_pass.rst
   * - full-asap7-3
     - wus_asap7
     - sign-off, make signoff at ebd301b (own sign-off run beside it)
     - -21.4 ps (sign-off, SS)
     - -0.063 ns
     - -2.7 ps FF
     - 0
     - 0 router, 0 deck
     - 9,688 um2 (64.8%)
     - third_pass.rst
   * - full-sg13g2-3
     - wus_sg13g2
     - sign-off, make signoff at ebd301b
     - -1.096 ns (sign-off, slow)
     - -33.53 ns
     - -29.6 ps fast
     - 0
     - 0 router, 0 deck
     - 69.2% of the core
     - third_pass.rst
   * - map-sg13g2-delay
     - wus_sg13g2
     - placement, flow 12460e4, delay map
     - -0.145 ns
     - -1.292 ns
     - not run
     - not run
     - not run
     - 1,196,441 um2 (61%)
     - area_mapping.rst
   * - map-sg13g2-area
     - wus_sg13g2
     - placement, flow 12460e4, area map (not kept)
     - -0.280 ns
     - -6.211 ns
     - not run
     - not run
     - not run
     - 1,161,697 um2 (59%)
     - area_mapping.rst
   * - order-asap7-1
     - wus_asap7
     - global routing, placement of full-asap7-2, stitch at cc59297
     - +0.27 ps (global route parasitics)
     - 0
     - 14.6 ps slow, 6.0 ps fast
     - 0
     - not run
     - 9,635 um2 (65%) after the tree
     - scan_order.rst
   * - order-sg13g2-1
     - wus_sg13g2
     - global routing, placement of full-sg13g2-2, stitch at cc59297
     - -0.060 ns (global route parasitics)
     - -0.060 ns
     - +170 ps slow, +33 ps fast
     - 0
     - not run
     - 1,331,597 um2 (68%) after the tree
     - scan_order.rst
   * - repeat-asap7-cts
     - wus_asap7
     - clock tree, twice from one database, flow c2cf6a1
     - 0.042 ps
     - 0 ps
     - +9.7 ps SS, +3.9 ps FF
     - not run
     - not run
     - 10,033 um2 (68%)
     - repeatability.rst
   * - repeat-sg13g2-cts
     - wus_sg13g2
     - clock tree, twice from one database, flow c2cf6a1
     - -0.394 ns
     - -1.395 ns
     - +126 ps slow, +20 ps fast
     - not run
     - not run
     - 1,335,103 um2 (69%)
     - repeatability.rst
   * - grid-asap7-base
     - wus_asap7
     - global route, a8634c7
     - +1.8 ps
     - 0
     - +5.6 ps fast
     - 0
     - not run
     - not recorded
     - asap7_grid.rst
   * - grid-asap7-1
     - wus_asap7
     - GDS and sign-off drc, ffed7f1
     - +0.8 ps (global route)
     - 0
     - +6.0 ps fast
     - 0
     - 0 router, 0 deck
     - not recorded
     - asap7_grid.rst
   * - grid-asap7-2
     - wus_asap7
     - global route, b633568
     - +1.2 ps
     - 0
     - +6.0 ps fast
     - 0
     - not run
     - not recorded
     - asap7_grid.rst
   * - eco-sg13g2-1
     - wus_sg13g2
     - ECO round 1 on the routed database of full-sg13g2-2, sign-off timing group
     - -0.817 ns (sign-off, slow)
     - -4.05 ns
     - -67 ps slow, -98 ps fast
     - not run
     - 0 router, deck not run
     - not measured
     - eco_stage.rst
   * - eco-sg13g2-2
     - wus_sg13g2
     - ECO round 2 of the same run, sign-off timing group
     - -1.194 ns (sign-off, slow)
     - -33.06 ns
     - +145 ps slow, +31 ps fast
     - not run
     - 0 router, deck not run
     - not measured
     - eco_stage.rst
   * - eco-asap7-1
     - wus_asap7
     - ECO on the routed database of full-asap7-3, round 1 kept, fill and final, sign-off timing group
     - +7.5 ps (sign-off, SS)
     - 0
     - +7.7 ps SS, +6.0 ps FF
     - not run
     - 0 router, deck not run
     - not measured
     - eco_stage.rst
   * - eco-sg13g2-3
     - wus_sg13g2
     - ECO on the routed database of full-sg13g2-3, round 1 discarded and the input kept; round 1 through fill and final, sign-off timing group
     - -1.366 ns (sign-off, slow, round 1)
     - -5.71 ns
     - +137 ps slow, +34 ps fast
     - not run
     - 0 router, deck not run
     - not measured
     - eco_stage.rst
   * - balance-asap7-1
     - wus_asap7
     - post-route clock balance, trial version, on the routed database of full-asap7-3, own extraction
     - -32.3 ps (SS)
     - -0.162 ns
     - -4.5 ps SS, -4.2 ps FF
     - not run
     - 0 router, deck not run
     - -6.5 um2 (22 added, 85 removed, 111 sized)
     - post_route_balance.rst
   * - balance-sg13g2-1
     - wus_sg13g2
     - post-route clock balance on the routed database of full-sg13g2-3, own extraction
     - -1.097 ns (slow)
     - -34.80 ns
     - +26 ps slow, -22 ps fast
     - not run
     - 0 router, deck not run
     - -78 um2 (37 added, 8 removed, 70 sized)
     - post_route_balance.rst
   * - balance-asap7-2
     - wus_asap7
     - post-route clock balance on the routed database of full-asap7-3, own extraction
     - -18.2 ps (SS)
     - -0.079 ns
     - -8.5 ps SS, -12.7 ps FF
     - not run
     - 0 router, deck not run
     - -0.7 um2 (9 added, 14 removed, 7 sized, 310 registers moved)
     - post_route_balance.rst

   * - rc-sg13g2-1
     - wus_sg13g2
     - global route of full-sg13g2-3's tree with the fitted RC, 6c28844 and the fit
     - -0.688 ns (estimate)
     - -2.216 ns
     - +28 ps fast
     - 0
     - not run
     - not measured
     - rc_correlation.rst
   * - rc-sg13g2-2
     - wus_sg13g2
     - the same with wires split at 300 um
     - -0.292 ns (estimate)
     - -2.273 ns
     - +30 ps fast
     - 0
     - not run
     - not measured
     - rc_correlation.rst
   * - tree-sg13g2-1
     - wus_sg13g2
     - global route, fitted RC, 300 um split, sg13g2_buf_8 tree roots, a6daf26
     - -0.119 ns (estimate)
     - -0.850 ns
     - +25 ps fast
     - 0
     - not run
     - 69.1%
     - fourth_pass.rst
   * - tree-sg13g2-2
     - wus_sg13g2
     - global route, as tree-sg13g2-1 with sg13g2_buf_4 leaf clusters and branch delays, c3530c2
     - -0.158 ns (estimate)
     - -0.634 ns
     - +31 ps fast
     - 0
     - not run
     - 68.6%
     - fourth_pass.rst
   * - eco-asap7-2
     - wus_asap7
     - ECO with the slew split on the routed database of a fourth-pass clone (f61909d), stage figures only
     - +0.8 ps (stage, SS)
     - 0
     - +7.6 ps SS, +6.0 ps FF
     - not run
     - 0 router, deck not run
     - not measured
     - fourth_pass.rst
   * - eco-sg13g2-4
     - wus_sg13g2
     - ECO on the routed database of tree-sg13g2-1: stopped on RSZ-0074 in setup repair, then round 1 with the retry without buffering, stage figures only
     - -0.140 ns (stage, slow)
     - -0.364 ns
     - +163 ps slow, +30 ps fast
     - not run
     - 0 router, deck not run
     - not measured
     - fourth_pass.rst
   * - full-asap7-4
     - wus_asap7
     - sign-off, fourth pass at 1054533 with --record, SIGNOFF PASS
     - +9.6 ps (sign-off, SS)
     - 0
     - +6.0 ps FF
     - 0
     - 0 router, 0 deck (16,511 stock markers)
     - 9,700 um2 (64.9%)
     - fourth_pass.rst
   * - full-sg13g2-4
     - wus_sg13g2
     - sign-off, fourth pass at 1054533 with --record, SIGNOFF OPEN (setup)
     - -0.096 ns (sign-off, slow)
     - -0.096 ns
     - +28.2 ps typical
     - 0
     - 0 router, 0 deck
     - 1,334,455 um2 (67.9%)
     - fourth_pass.rst
   * - views-asap7-4
     - wus_asap7
     - hand-off views and make check-views on the final database of full-asap7-4, flow 01016ef, PASS
     - as full-asap7-4
     - as full-asap7-4
     - as full-asap7-4
     - as full-asap7-4
     - as full-asap7-4
     - as full-asap7-4
     - views.rst
   * - views-sg13g2-4
     - wus_sg13g2
     - hand-off views and make check-views on the final database of full-sg13g2-4, flow 01016ef, PASS
     - as full-sg13g2-4
     - as full-sg13g2-4
     - as full-sg13g2-4
     - as full-sg13g2-4
     - as full-sg13g2-4
     - as full-sg13g2-4
     - views.rst
   * - leak-asap7-1
     - wus_asap7_eco
     - leakage ECO on the database of full-asap7-4 at feb700f, 28,277 cells resized, sign-off with --record
     - +5.5 ps (sign-off, SS)
     - 0
     - +5.0 ps FF
     - 0
     - 0 router, 0 deck (16,511 stock markers)
     - 9,700 um2 (64.9%)
     - leakage_eco.rst
   * - tree-asap7-5
     - wus_asap7
     - clock tree at 37df4e6 (tree's own cells for wire repair, leaf sizing), lane skew on estimates 33.6 and 29.9 ps
     - -137.5 ps (estimate)
     - -6.82 ns
     - -48.2 ps FF
     - 0
     - not run
     - not measured
     - fifth_pass.rst
   * - tree-sg13g2-5
     - wus_sg13g2
     - clock tree at 37df4e6, 85 leaves upsized, lane skew on estimates 0.201 and 0.192 ns
     - -1.896 ns (estimate)
     - -354.8 ns
     - -0.061 ns fast
     - 0
     - not run
     - not measured
     - fifth_pass.rst
   * - eco-sg13g2-5
     - wus_sg13g2
     - global route -0.202 ns, routed and ECO at 37df4e6 to fcf0f8d, setup repair stopped on RSZ-0074, sizing fallback, round dropped; change taken back
     - -0.342 ns (stage, slow)
     - -0.868 ns
     - -0.002 ns fast
     - 0
     - 0 router, deck not run
     - not measured
     - fifth_pass.rst
   * - full-asap7-5
     - wus_asap7
     - sign-off, fifth pass at 37df4e6 with --record, SIGNOFF PASS
     - +12.3 ps (sign-off, SS)
     - 0
     - +5.8 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - fifth_pass.rst
   * - leak-asap7-2
     - wus_asap7_eco
     - leakage ECO on the database of full-asap7-5 at 35569c4, 28,182 cells resized, sign-off with --record, SIGNOFF PASS
     - +5.5 ps (sign-off, SS)
     - 0
     - +5.7 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - leakage_eco.rst
   * - weak-sg13g2-1
     - wus_sg13g2
     - ECO stage at a81301b on the routed database of full-sg13g2-4, 24 weak drivers buffered, sign-off slack check PASS (run stopped during DRC)
     - +0.070 ns (sign-off, slow)
     - 0
     - +0.031 ns fast (stage)
     - 0
     - 0 router, deck not finished
     - not measured
     - weak_drivers.rst
   * - release-asap7
     - wus_asap7
     - make signoff from an empty build folder at 749f180 with --record, then --release, SIGNOFF PASS in both
     - +12.3 ps (sign-off, SS)
     - 0
     - +5.8 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - release.rst
   * - release-asap7-eco
     - wus_asap7_eco
     - leakage ECO in the same make signoff on the database of release-asap7, 28,182 cells resized, then --release, SIGNOFF PASS in both
     - +5.5 ps (sign-off, SS)
     - 0
     - +5.7 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - release.rst
   * - release-sg13g2
     - wus_sg13g2
     - make signoff from an empty build folder at 749f180 with --record, first sign-off SIGNOFF FAIL on a stale pending row, second SIGNOFF PASS, then --release SIGNOFF PASS
     - +0.044 ns (sign-off, slow)
     - 0
     - +30.5 ps fast
     - 0
     - 0 router, 0 deck
     - 1,334,404 um2 (67.9%)
     - release.rst

   * - rebuild-asap7-1
     - wus_asap7
     - make final from an empty build folder at 5f0cc85, compared stage by stage with release-asap7; first differing database 6_cts.odb (cell ids), routes part at track assignment
     - +12.3 ps (ECO stage, SS)
     - 0
     - +5.8 ps FF (stage)
     - 0
     - 0 router, deck not run
     - not measured
     - repeatability.rst
   * - weak-place-sg13g2-1
     - wus_sg13g2
     - step after placement on release 1.0's placement, every gate over 0.3 ns buffered (1,938), then within 0.5 ns of failing (576, ed81dde)
     - -0.006 ns (placement)
     - -0.007 ns
     - not run
     - not run
     - not run
     - 1,248,970 um2 (63.5%)
     - weak_drivers_placement.rst
   * - clock-sg13g2-1
     - wus_sg13g2
     - new clock network at ed81dde, routed to the ECO; stopped there, because clock nets named like their drivers broke the SPEF's node names
     - -0.020 ns (global route)
     - -0.040 ns
     - +0.063 ns fast (global route)
     - 1 congested cell
     - 0 router
     - not measured
     - clock_network.rst
   * - clock-sg13g2-2
     - wus_sg13g2
     - new clock network at f9ac11a from the same placement, routed, ECO, final, views, own checks and the sign-off command
     - +0.097 ns (ECO stage, slow)
     - 0
     - +0.032 ns fast (ECO stage)
     - 1 congested cell
     - 0 router, 0 deck; sign-off 28 passed, record check failed (power 73.0 against 78.8 mW recorded)
     - 1,322,200 um2 (67.3%)
     - clock_network.rst
   * - clock-sg13g2-3
     - wus_sg13g2
     - clock-sg13g2-2's placement with e300482's stages (clock nets above the leaves on Metal4 and Metal5, west branch on global-route estimates, leaf slew 0.120 ns), routed and ECO, clock check only
     - +0.058 ns (ECO stage, slow)
     - 0
     - +0.038 ns fast (ECO stage)
     - 0 congested cells
     - 0 router
     - not measured
     - clock_network.rst
   * - release11-asap7
     - wus_asap7
     - make signoff from an empty build folder at ec8b2c0 with --record, one invocation, then --release, SIGNOFF PASS in both; every database and view equal to release-asap7's
     - +12.3 ps (sign-off, SS)
     - 0
     - +5.8 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - release_1_1.rst
   * - release11-asap7-eco
     - wus_asap7_eco
     - leakage ECO in the same make signoff, then --release, SIGNOFF PASS in both; databases and views equal to release-asap7-eco's
     - +5.5 ps (sign-off, SS)
     - 0
     - +5.7 ps FF
     - 0
     - 0 router, 0 deck (16,416 stock markers)
     - 9,663 um2 (64.6%)
     - release_1_1.rst
   * - release11-sg13g2
     - wus_sg13g2
     - the same make signoff: new clock network, routed, ECO (one weak driver buffered), final, views, SIGNOFF PASS, then --release SIGNOFF PASS
     - +0.058 ns (sign-off, slow)
     - 0
     - +36.1 ps fast
     - 0 (2 congested cells after repair at global route)
     - 0 router, 0 deck
     - 1,324,735 um2 (67.4%)
     - release_1_1.rst
   * - clock-asap7-2
     - wus_asap7
     - global routing, new clock network on release 1.1's 5_stitch.odb, flow ee315f6
     - +1.4 ps
     - 0
     - -3.6 ps fast
     - 0 congested cells
     - not run
     - 9,346 um2 (62%) after the tree
     - asap7_clock_network.rst
   * - clock-asap7-4
     - wus_asap7
     - global routing, the same with trims on global-route arrivals, flow be12d5c
     - +0.1 ps
     - 0
     - +1.9 ps fast
     - 0 congested cells
     - not run
     - 9,356 um2 (62%) after the tree
     - asap7_clock_network.rst
   * - clock-asap7-7
     - wus_asap7
     - global routing, attempt 4 with the upper clock nets on M6 and M7 and the drivers' slew held on global-route estimates, flow 2394f72
     - -3.8 ps
     - -4.0 ps
     - +3.1 ps fast
     - 0 congested cells
     - not run
     - 9,362 um2 (62%) after the tree
     - asap7_clock_network.rst
   * - between-sg13g2-5
     - wus_sg13g2
     - global routing, 16 taps and branches within 150 um on release 1.1's 5_stitch.odb, flow 0671a13, taken back
     - -0.261 ns
     - -0.615 ns
     - not measured
     - 4 congested cells
     - not run
     - 1,347,667 um2 (68.6%)
     - clock_between_gates.rst
   * - build8f-asap7-a, build8f-asap7-b
     - wus_asap7
     - two builds to the views at 8f1196b in different environments, identical databases; sign-off command 27 passed, record failed
     - +8.9 ps (sign-off, SS)
     - 0
     - +5.7 ps FF, func and shift
     - 0
     - 0 router, 0 deck (16,241 stock markers)
     - 9,669 um2 (64.4%)
     - repeatability.rst, shift_timing.rst
   * - build8f-asap7-eco-a, build8f-asap7-eco-b
     - wus_asap7_eco
     - leakage ECO on each of those builds, identical databases; sign-off command 28 passed, record failed
     - +5.9 ps (sign-off, SS)
     - 0
     - +5.4 ps FF, func and shift
     - 0
     - 0 router, 0 deck
     - 9,669 um2 (64.4%)
     - repeatability.rst
   * - build8f-sg13g2
     - wus_sg13g2
     - build to the views at 8f1196b, release 1.1's network, 0.7 ns weak-driver margin; no ECO round; SIGNOFF PASS
     - +0.091 ns (sign-off, slow)
     - 0
     - +24.2 ps fast
     - 0 (1 congested cell after repair at global route)
     - 0 router, 0 deck
     - 1,326,900 um2 (67.5%)
     - weak_drivers_placement.rst
   * - release12-asap7
     - wus_asap7
     - make signoff from an empty build folder at b3b5329 with --record, one invocation, then --release, SIGNOFF PASS in both; every database and view equal to build8f-asap7-a's
     - +8.9 ps (sign-off, SS)
     - 0
     - +5.7 ps FF, func and shift
     - 0
     - 0 router, 0 deck (16,241 stock markers)
     - 9,669 um2 (64.4%)
     - release_1_2.rst
   * - release12-asap7-eco
     - wus_asap7_eco
     - leakage ECO in the same make signoff, then --release, SIGNOFF PASS in both; databases and views equal to build8f-asap7-eco-a's
     - +5.9 ps (sign-off, SS)
     - 0
     - +5.4 ps FF, func and shift
     - 0
     - 0 router, 0 deck (16,241 stock markers)
     - 9,669 um2 (64.4%)
     - release_1_2.rst
   * - release12-sg13g2
     - wus_sg13g2
     - the same make signoff, no ECO round, SIGNOFF PASS, then --release SIGNOFF PASS; every database and view equal to build8f-sg13g2's
     - +0.091 ns (sign-off, slow)
     - 0
     - +24.2 ps fast
     - 0 (1 congested cell after repair at global route)
     - 0 router, 0 deck
     - 1,326,876 um2 (67.5%)
     - release_1_2.rst
   * - spares13-asap7
     - wus_asap7
     - build to the views at flow 999da86 with spare cells and revision ties, SIGNOFF PASS (28 passed); its leakage ECO was stopped unfinished
     - +9.7 ps (sign-off, SS)
     - 0
     - +4.1 ps FF
     - 0
     - 0 router, 0 deck
     - 9,793 um2 (65.2%)
     - spare_cells.rst
   * - spares13-sg13g2-a
     - wus_sg13g2
     - build to the views at flow 999da86, buf_4 spares; check_floorplan failed on utilization; sign-off run stopped by the memory limit
     - +0.058 ns (flow's extraction, slow)
     - 0
     - +49 ps fast
     - 0
     - 0 router
     - 1,337,432 um2 (68.04%)
     - spare_cells.rst
   * - spares13-sg13g2-b
     - wus_sg13g2
     - build at 4e89c5a, buf_2 spares; -0.059 ns after repair at global routing, -0.024 ns before the ECO round
     - see the record
     - see the record
     - see the record
     - 0
     - see the record
     - see the record
     - spare_cells.rst
   * - metal-trial-sg13g2
     - wus_sg13g2_metal
     - make metal on a copy of spares13-sg13g2-a, then every check: SIGNOFF FAIL, 25 passed (frozen, equiv, rtl, gatesim, clocks, slack among them)
     - +0.058 ns (sign-off, slow)
     - 0
     - see the record
     - not run
     - 3 Metal3 area (start's trunk nets), 2 opens
     - 1,337,432 um2 (68.04%)
     - metal_trial.rst
   * - metal-trial-asap7
     - wus_asap7_metal
     - make metal on a copy of spares13-asap7 (closed database), then every check: SIGNOFF FAIL, 25 passed
     - +9.7 ps (sign-off, SS)
     - 0
     - see the record
     - not run
     - 3 M3 corner spacings on the moved net
     - 9,793 um2 (65.2%)
     - metal_trial.rst
   * - release13-asap7
     - wus_asap7
     - make signoff from an empty build folder at 2ce93fa with --record, SIGNOFF PASS; release bars stopped on a full disk
     - +15.7 ps (sign-off, SS)
     - 0
     - +6.0 ps FF
     - 0
     - 0 router, 0 deck
     - 9,777 um2 (65.4%)
     - release_1_3.rst
   * - release13-asap7-eco
     - wus_asap7_eco
     - leakage ECO in the same make signoff, SIGNOFF PASS
     - +5.2 ps (sign-off, SS)
     - 0
     - +5.0 ps FF
     - 0
     - 0 router, 0 deck
     - 9,777 um2 (65.4%)
     - release_1_3.rst
   * - release13-sg13g2
     - wus_sg13g2
     - make signoff from an empty build folder at 2ce93fa with --record, SIGNOFF PASS, utilization 68.01% over the floorplan check's 68%
     - +0.036 ns (sign-off, slow)
     - 0
     - +35.7 ps fast
     - 0
     - 0 router, 0 deck
     - 1,336,930 um2 (68.01%)
     - release_1_3.rst
   * - release13b-asap7
     - wus_asap7
     - make signoff from an empty build folder at 12c5ca0 with --record, SIGNOFF PASS, every figure as release13-asap7; then --release, SIGNOFF PASS
     - +15.7 ps (sign-off, SS)
     - 0
     - +6.0 ps FF
     - 0
     - 0 router, 0 deck (16,504 stock markers)
     - 9,777 um2 (65.4%)
     - scan_enable_sg13g2.rst
   * - release13b-asap7-eco
     - wus_asap7_eco
     - leakage ECO in the same make signoff, SIGNOFF PASS; then --release, SIGNOFF PASS
     - +5.2 ps (sign-off, SS)
     - 0
     - +5.0 ps FF
     - 0
     - 0 router, 0 deck (16,504 stock markers)
     - 9,777 um2 (65.4%)
     - scan_enable_sg13g2.rst
   * - release13b-sg13g2
     - wus_sg13g2
     - make signoff from an empty build folder at 12c5ca0 with --record, scan_en timed in shift; SIGNOFF PASS, make signoff exit 1 on the unlisted own item clk_core.region.west_end; every layout figure of its record equal to release13-sg13g2's
     - +0.036 ns (sign-off, slow)
     - 0
     - +35.7 ps fast
     - 0
     - 0 router, 0 deck
     - 1,336,928 um2 (68.01%)
     - scan_enable_sg13g2.rst

``signoff.csv`` holds the figures that the sign-off command's record check
compares each run with. It is written by ``signoff run --record``, last in the release 1.3 run
at 12c5ca0 (release13b-asap7, release13b-asap7-eco and release13b-sg13g2).

The excerpts ``wus_asap7_place_worst.txt`` and ``wus_sg13g2_place_worst.txt``
hold the worst path of each placed level and the next ones' end points.
