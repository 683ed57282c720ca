Metal-only ECO trial
====================

Release 1.3 puts spare cell clusters and eight metal revision bits into
both kits, each bit a tie cell with a tie of the other value beside it. The
trial shows that a fix can be made and signed off in metal alone, and it is
made as a real fix would be. The patch ``eco/metal_revision.patch`` moves
bit 0 of the revision to its tie-high (ID 0x5755_0101) in a copy of the
RTL and sets the bench's expected ID to match. The patched copy is
synthesized as the level's ``files.synth``. On a scratch copy of the
release database the same bit is moved in metal, and the load of one
existing net is moved onto a spare inverter pair in a cluster at the spare
bound's distance (25 um on ASAP7, 260 um on SG13G2). The levels
``wus_asap7_metal`` and ``wus_sg13g2_metal`` hold the trial. They stay
out of ``make signoff`` and nothing of them is released.

Commands
--------

::

   make metal LEVEL=wus_sg13g2_metal
   signoff run signoff/wus_sg13g2_metal.toml -j 4 --out build/signoff/wus_sg13g2_metal
   make metal LEVEL=wus_asap7_metal METAL_START_wus_asap7_metal=build/wus_asap7/final.odb
   signoff run CONFIG -j 4 --out build/signoff/wus_asap7_metal

``make metal`` copies ``rtl/``, ``tb/`` and ``designs/`` into
``build/LEVEL/src``, applies the patch, writes ``build/LEVEL/design.json``
naming the patched copy, and synthesizes it with ``flow/synth.tcl``. It
then copies the start database to ``0_start.odb`` and runs these steps:

- ``flow/metal_eco.tcl`` extracts the start as sign-off does, moves the
  revision bit, picks the net and the cluster, moves the load, removes
  the wires of the changed nets and writes ``metal_patched.def``.
- ``flow/metal_route.tcl`` reads that DEF, makes every other net special
  with its shapes as special wires, and routes the changed nets globally
  and in detail below the frozen layers (M4 on ASAP7, Metal3 on SG13G2).
- ``flow/metal_splice.py`` puts the routed nets into the patched DEF as
  ``final.def`` and fails unless every other net and every other section
  is byte-equal to the start's DEF.
- ``flow/metal_check.tcl`` runs the router's rule check on ``final.def``
  around the changed nets, with every net regular as sign-off has them.
  Each violation on a changed net is covered in the next routing round, up
  to three rounds.
- ``flow/metal_final.tcl`` checks the antennas of the changed nets,
  writes ``final.odb`` from ``final.def`` and times the moved path on a
  fresh extraction. ``flow/gds.py`` then writes ``final.gds``.

The net is the single-load net between synthesized cells whose load has
the slack that a spare pair at the bound costs (0.3 ns on ASAP7, 1 ns on
SG13G2, at the slow corner in func), whose path starts and ends in
clk_axi, and whose farthest cluster within the bound lies closest to the
bound. Its own wiring and the cluster's tie net must lie below the frozen
layers.

The shipped ASAP7 database of release 1.3 (``wus_asap7_eco``) was not
built while the trial ran: its leakage stage ended without writing
``9_leakage.odb``. The ASAP7 trial therefore ran on the
closed 1.3 database ``build/wus_asap7/final.odb``, which signs off, and
CONFIG is a copy of ``signoff/wus_asap7_metal.toml`` whose ``[frozen]
start`` names that database. Nothing else in it differs.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - SG13G2
   * - start database
     - ``build/wus_asap7/final.odb`` (closed)
     - ``build/wus_sg13g2/final.odb``
   * - revision ties, u_low to u_high
     - 0.20 um
     - 3.77 um
   * - moved load
     - ``_48991_``, u_regs.cell_1333/Y to u_regs.cell_1334/B
     - ``_40947_``, u_regs.cell_1473/Y to u_regs.cell_1476/B
   * - its path
     - read_address[1] to read_data[8], clk_axi
     - read_address[0] to read_data[0], clk_axi
   * - spare cluster, distance from the load
     - spare_11, 24.97 um
     - spare_13, 259.88 um
   * - setup slack of the path, before and after
     - 1.333 ns, 1.224 ns
     - 2.394 ns, 1.363 ns
   * - worst setup slack, before and after
     - 0.010 ns, 0.010 ns
     - 0.058 ns, 0.058 ns
   * - changed nets
     - 5 (2 new)
     - 5 (2 new)
   * - other nets byte-equal to the start's DEF
     - 63,835 of 63,835
     - 75,074 of 75,074
   * - layers of the removed wiring
     - M1 to M4, VIA12 to VIA34
     - Metal1 to Metal3, Via1 and Via2
   * - layers of the new wiring
     - M1 to M4, VIA12 to VIA34
     - Metal1 to Metal3, Via1 and Via2
   * - routing rounds, violations on the changed nets left
     - 2, 0
     - 1, 0
   * - antenna violations on the changed nets
     - 0
     - 0

The changed nets are the revision net, the source net, the two outputs of
the spare pair and the cluster's tie-low net, whose wiring to the two
inverter inputs had to go. Slack is from the stage's own extraction at the
slow corner in func. The spare pair cost 109 ps at 25 um on ASAP7, where
u_regs.cell_1333 went from 93 to 127 ps on 5.8 fF. On SG13G2 it cost
1.03 ns at 260 um, most of it in the nand2_1 that now drives 58 fF
through 260 um of Metal2 and Metal3 (0.21 to 0.71 ns).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - ASAP7
     - SG13G2
   * - synthesis of the patched copy
     - 63 s
     - 45 s
   * - copy of the start, connections, with the start's extraction
     - 96 s
     - 96 s
   * - routing round 1, then splice and check
     - 64 s, 38 s
     - 78 s, 22 s
   * - routing round 2, then splice and check
     - 69 s, 42 s
     - not needed
   * - final database and the moved path's timing
     - 98 s
     - 77 s
   * - GDS
     - 10 s
     - 9 s
   * - ``make metal-eco`` in all
     - 437 s
     - 285 s
   * - sign-off, ``-j 4``
     - 1,497 s
     - 7,093 s (DRC 7,074 s)

The step times are those of the last ``make metal-eco`` with the scripts
as they stand, whose ``final.def`` and ``final.odb`` are byte-equal to
those signed off. Of each routing round, 22 to 28 s go to holding the
other nets and 34 to 40 s to detailed routing. The SG13G2 sign-off ran on
an earlier run without the check step, whose ``final.def`` and
``final.odb`` are byte-equal too. Synthesis ran once for each kit, and
later runs kept it because the patched copy's digest did not change.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - ASAP7
     - SG13G2
   * - verdict
     - SIGNOFF FAIL, 27 checks passed
     - SIGNOFF FAIL, 25 checks passed
   * - failed
     - goals (leakage_power_mw 0.0607 against at most 0.045), record
     - routing, lvs, drc, parasitics (two trunk nets open in the start), record
   * - not applicable
     - macros, antenna (the kit has no rules), rebuilt, levels, faults
     - macros, rebuilt, levels, faults
   * - worst setup and hold slack
     - 0.0097 ns, 0.0041 ns
     - 0.0575 ns, 0.0500 ns

Every other check passed on both kits: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
placement, grid, power, ir, corners, slack, clocks, electrical, sdc,
constrained and exceptions, with routing, drc, lvs and parasitics on
ASAP7 and antenna on SG13G2. The ASAP7 figures are from its second
sign-off. The first one, before the check step, also failed routing and
DRC (25 passed).

The frozen check found no change in ``base_layers``, ``placement``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, none
on M5 to M9 with V4 to V8 (ASAP7) and none on Metal4 to TopMetal1 with
Via3 to TopVia1 (SG13G2), and counts 5 nets rerouted on each kit. It also
reports one cell added and one removed, with none resized or moved,
although both of its netlists hold the same 258,243 cell names on SG13G2.
The bench, its gate simulation and the RTL proof all read ID 0x5755_0101
on the final netlist, and equivalence with the patched synthesis holds.

What broke
----------

On SG13G2, routing, LVS, DRC and parasitics fail on two clock trunk nets
that the release database already leaves open::

   fail opens: 2 of 75077 signal nets open: clk_axi_trunk_east_west_clock (clk_axi_trunk_east_west_west/A on Metal1 at 1796.930 360.785 um does not reach clk_axi_trunk_east_west/X), clk_core_trunk_east_clock (clk_core_trunk_east_east/A on Metal1 at 2155.970 368.345 um does not reach clk_core_trunk_east/X)
   fail rule/M3.d: 3 of 'Min. Metal3 area (µm²) = 0.144' at (2124.96, 375.06) in wus_top, (2142.24, 375.06) in wus_top, (2163.84, 359.94) in wus_top

The trial does not touch these nets, whose DEF entries are byte-equal to
the start's. ``signoff run --only routing`` on the release configuration
and ``build/wus_sg13g2/final.odb`` gives the same two opens and the same
three Metal3 areas (3 router violations), and the stage's extraction of
the start database leaves both nets in pieces, as in the final one. The
fix belongs to the release build's trunk stage and was not made here.

On ASAP7 the first sign-off failed routing and DRC on the moved net::

   fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _00919_ and _48991_ at 140.319 37.771 um, _00934_ and _48991_ at 142.659 37.675 um, _48991_ and clknet_2_2__leaf_u_detector.copy_clk at 143.127 37.675 um
   fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (140.32, 37.77) in wus_top, (143.13, 37.67) in wus_top, (142.66, 37.67) in wus_top

The router had reported no violation: it keeps no corner spacing to the
special wires that hold the other nets. The check step was added,
which runs the router's own checker on ``final.def`` as sign-off does and
found exactly these three. A blockage at each spot was routed straight
through, and so was a special wire added in the routing session after
its first run. A special wire of a net of its own over each spot, put in
before routing in a fresh session, moved the route: the second round was
clean. The spare pair's timing did not change.

The record check fails on both kits because ``runs/signoff.csv`` has no
row for a metal level. The trial is not recorded, since it is not
released, and ``runs/signoff.csv`` was left as it was.

Four faults were met before the trial, on stand-ins made from the release
1.2 databases (spare inverters and revision ties on filler sites):

- ``detailed_route -top_routing_layer`` stops with DRT-0510 in this
  OpenROAD. ``set_routing_layers -signal`` now bounds both routers.
- ``odb::dbWirePathItr`` leaves out the RECT patches of a wire, and the
  decoder's ``getRect`` has no Tcl form. The routing step takes each
  rectangle's offsets from the wire's raw codes, at the decoder's point.
  On ``_00000_`` it then held all eight shapes of the DEF's wiring.
- The database keeps escaped brackets in names such as
  ``u_regs.metal_revision\[0\]``, so the revision net and ties are looked
  up in both forms.
- Stand-in cells on filler sites lay under other nets' Metal2 wires, and
  the router left four shorts there after 64 iterations. The stand-ins
  then lost those wires. The 1.3 databases had no such overlap.

The global router reports no capacity taken by the held special wires
(GRT-0053, 0.00% on every layer), so its guides ignore them. On ASAP7 the
moved net's route jogs between M2, M3 and M4 along its row for that
reason.

The splice fails as it must when another net differs. With one point of
``_00000_`` moved by 1 nm in the patched DEF, it stopped with
``splice: nets changed but not listed: _00000_``.

Not checked
-----------

ASAP7's DRC ran on 38 of the die's 186 windows, as sign-off draws them,
and the first run's findings show that the moved net's windows were among
them. SG13G2's DRC did not check density. The trial did not run on the
shipped ASAP7 database, so
``signoff/wus_asap7_metal.toml`` has not been run as written, and its
leakage goal (0.045 mW) was judged on the closed database, which leaks
0.0607 mW before the leakage recovery. The release databases were
only read: the SHA-256 of ``build/wus_sg13g2/final.odb`` and
``build/wus_asap7/final.odb`` was the same before and after each trial and
its sign-off.
