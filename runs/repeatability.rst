Repeatability of the flow stages
================================

Two runs of one commit on one input must write identical databases at every
stage, so that a rerun reproduces a result and a change in a database is
always caused by a change in the scripts. The clock tree and placement
stages were each run twice with ``openroad`` directly, at four threads, into
two output folders, from a copy of the same input database. The flow was
that of commit a8634c7 before the fix and c2cf6a1 after it, and the inputs
were the databases of the last full pass.

The two databases were first compared with ``cmp``. Where they differed, a
short odb script listed each instance's name, master, location, orientation
and placement status and each net's pins, and the two lists were compared.
To find the first step that diverged, a scratch copy of ``flow/cts.tcl``
wrote a database after each step: the tree, the clock net repair, the
balance buffers, legalization, clock gate sizing, setup repair, hold repair
and legalization in both rounds, and mirroring.

Clock tree before the fix
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Run A against run B
   * - wus_asap7
     - every step up to the second round's legalization
     - identical bytes
   * - wus_asap7
     - mirroring, and the stage's ``6_cts.odb``
     - one cell differs, ``hold13146`` (BUFx2) is R0 in A and MY in B
   * - wus_sg13g2
     - every step and ``6_cts.odb``
     - identical bytes

The tool's lines of the two ASAP7 runs differ in the count alone::

   A  [INFO DPL-0020] Mirrored 26855 instances
   B  [INFO DPL-0020] Mirrored 26856 instances

Both runs report the same wire length (247,176.9 um before, 240,914.2 um
after) and the same timing report. A third run of ``optimize_mirroring``
alone, in a fresh process on run A's database before mirroring, gave yet
another result. It left ``u_lane_0.u_lane.u_rotator.cell_762`` in MX and
``cell_770`` in MY, where both runs of the stage had R180 and R0. Twelve such
fresh runs, four each with address space randomization, without it, and at
one thread, all agreed with each other.

Cause
-----

The ``optimize_mirroring`` command of the installed OpenROAD (26Q2) keeps
its net boxes in a hash map keyed by the net's address, sorts them by wire
length alone with an unstable sort, and then mirrors cells greedily in that
order. Nets of equal length are therefore visited in an order that depends
on where their records sit in memory. A fresh process that reads one
database appears to place them alike each time, since only their relative
addresses decide which share a hash bucket, so it repeats. In the flow, the
earlier multithreaded steps (repair, parasitic estimation) most likely
allocate memory in an order that varies from run to run, and the order of
the ties changes with it. Where two candidates share a net,
the greedy choice then differs. SG13G2 happened to repeat in this pair of
runs but has the same exposure. Placement calls the same command.

Fix
---

``optimize_mirroring`` was replaced in ``flow/place.tcl`` and
``flow/cts.tcl`` by ``mirror_cells $block``, a proc in ``flow/open.tcl``.
It applies the command's rule: candidates are the movable core cells with a
pin on the edge of a net's pin box, taken from the longest net down, leaving
out supply nets and nets of over 100 pins. Each candidate is mirrored about
its vertical axis and flipped back where the sum of its nets' lengths grows.
Nets of equal length are taken in the order of their ids. On run A's
database before mirroring the two give the same result in figures:

.. list-table::
   :header-rows: 1

   * - wus_asap7, before mirroring
     - ``optimize_mirroring``
     - ``mirror_cells``
   * - cells mirrored
     - 26,855
     - 26,855 of 66,382 candidates
   * - wire length before, after
     - 247,176.9 um, 240,914.2 um
     - 247,176.9 um, 240,914.2 um
   * - run time
     - 1.5 s
     - 15 s

OpenROAD's later sources break the tie by net id in the same way, so the
proc can be dropped for the command once the installed build has that
change.

Clock tree after the fix
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run A against run B
     - Setup WNS, TNS, slow
     - Hold WNS, fast
     - Against the first pair
   * - wus_asap7
     - identical ``6_cts.odb`` and timing report
     - 0.042 ps, 0 ps
     - 3.874 ps
     - same instances and nets as the first pair's run A
   * - wus_sg13g2
     - identical ``6_cts.odb`` and timing report
     - -0.394 ns, -1.395 ns
     - 0.020 ns
     - same instances and nets as the first pair's runs

Placement
---------

``flow/place.tcl`` was run twice on each level from a copy of the last full
pass's ``3_pdn.odb``, with the fix in place. It was not run before the fix.

.. list-table::
   :header-rows: 1

   * - Level
     - Run A against run B
     - Cells mirrored
     - Setup WNS, TNS, slow
     - Cell area
   * - wus_asap7
     - identical ``4_place.odb`` and timing report
     - 19,750 of 57,547 candidates
     - 0.907 ps, 0 ps
     - 8,904 um2 (60%)
   * - wus_sg13g2
     - identical ``4_place.odb`` and timing report
     - 25,341 of 63,626 candidates
     - -0.115 ns, -0.258 ns
     - 1,194,788 um2 (61%)

Global placement, timing-driven, and repair at four threads therefore
repeat. The SG13G2 placement of the last full pass was made from the same
``3_pdn.odb`` with ``optimize_mirroring``, which also mirrored 25,341 cells.
Against run A it differs in two orientations alone, those of
``u_lane_0.u_lane.subframe_first[3]`` and ``[4]`` (R0 and R180 there, MY and
MX here), which is a tie taken in the other order.

Detailed routing
----------------

``flow/route.tcl`` was run once on ASAP7, at eight threads, from a copy of
the last full pass's ``7_groute.odb``, and compared with that pass's own
``8_route.odb``. The scripts have changed since that pass only in where the
marker count is kept and in the floorplan size, which routing does
not read, so the two are runs of one script at different machine loads
(1,526 s and 2,245 s of routing).

.. list-table::
   :header-rows: 1

   * - Level
     - Last full pass against this run
     - Router violations left
   * - wus_asap7
     - identical ``8_route.odb``, and the same log apart from times and memory
     - 0 in both

Not run
-------

Detailed routing on SG13G2 was not repeated, because it takes too long to
run twice. Synthesis, scan insertion, floorplan, power grid, scan
stitching, fill and the final stage were not repeated either. Global
routing had already repeated with identical bytes before this record.
Placement was not run twice before the fix, so whether it repeated with
``optimize_mirroring`` was not measured.

Fourth pass against the third
-----------------------------

The fourth pass rebuilt ASAP7 from synthesis with flow files whose ASAP7
commands are those of the third pass (flow ebd301b): the changes since then
touch SG13G2 settings, its tree options and the ECO stage. Each stage's
database was written out as DEF and compared with the third pass's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass against fourth pass, wus_asap7
   * - placement, scan stitching
     - identical ``.odb``
   * - clock tree, global routing
     - identical DEF; the ``.odb`` files differ in bytes
   * - detailed routing
     - different wires: track assignment reported 28,539 and 28,543
       vertical wires, and the runs parted from there

The fourth pass routed ASAP7 while SG13G2 routed and other ECO and clock
jobs ran on the machine (load average about 20 on 15 cores), so the
router's threads met a different load. The earlier
identical route above ran with less beside it. Detailed routing is
therefore not repeatable under every machine load at eight threads. The
wires differ, while the cells and their places are the same.
