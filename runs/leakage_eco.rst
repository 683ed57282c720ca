Leakage-recovery ECO
====================

The closed ASAP7 database of the fourth full pass (flow 1054533, run
full-asap7-4, SIGNOFF PASS) kept about half of its cells in LVT, because
the repairs that closed timing at 1017.25 ps took LVT freely. Those cells
gave 54.0 of the 59.5 uW of leakage that sign-off measured. The ECO level
``wus_asap7_eco`` moves every cell that can spare the delay up to the next
threshold voltage of the same footprint (SLVT to LVT, LVT to RVT), on the
closed database and without new placement or routing.

Stage
-----

``make leakage-eco LEVEL=wus_asap7_eco`` runs ``flow/leakage.tcl`` on
``build/wus_asap7/final.odb`` and writes ``9_leakage.odb``, which
``make final`` then takes in place of fill at this level. ``make views``
writes the GDS, netlists, abstract, SPEF and Liberty into
``build/wus_asap7_eco`` as for the other levels.

The stage extracts the start database as sign-off does, in a session of its
own, and reads the SPEF into the slow (SS) and fast (FF) scenes. A swap
leaves every wire as it is, so this one extraction serves the whole loop.
It then swaps in batches. After each batch it reads setup, slew and
capacitance at SS and hold at SS and FF in the functional mode, and, if
those pass, the same in scan shift, with each mode's SDC (uncertainty and
5% derates included). A batch that breaks a figure is undone. The floors
are 5 ps of setup slack (the post-route ECO's margin), 5 ps of hold slack,
and no slew or capacitance violation.

The cells are taken in four rounds. A round takes only cells whose setup
slack covers the swap's estimated delay 20, 8, 3 and then 1 times over,
plus the 5 ps floor, because the other cells of the same path may be
swapped in the same round, and whose hold slack is 2 ps above its floor.
Within a round the cells go in order of leakage saved per picosecond of
delay. Both come from Liberty, the leakage as the typical-corner value
without a state condition, and the delay as the mean of the cell's SS arcs
at the third slew and load of each table. A failed batch is tried again in halves down to 16 cells,
which are then left out. Where only slew or capacitance failed, the
batch's cells on the failing nets are left out at once. Clock tree cells
(the drivers of clock nets) are not swapped, so that the tree's arrivals
stay as signed off. At the end the stage writes the database, extracts it
afresh and times it again, and fails if a floor is missed there.

Footprints
----------

Before a cell is swapped, the stage compares the size, pin shapes and
obstructions of the two masters in the database, leaving out only the
implant layers (RVTN, LVTN, SLVTN and the P layers). All 85 pairs in
this design matched, so no net was routed again, and a pair that differs
would not be swapped. On two pairs of different drive (NAND2xp5 L against
NAND2xp67 R, BUFx2 L against BUFx3 R) the same comparison reported a
difference, as it must. The kit's three cell GDS files were also compared
once with KLayout, shape by shape after merging. The 424 pairs of the 212
cells differ only on layers 97/0 (SLVT) and 98/0 (LVT), which exist in
one flavour alone. The stock DRC deck checks only that these layers do not
overlap (VT.AUX.2), so a cell of one flavour beside fill of another is
clean. Fill and decaps keep their flavour. Decaps have no Liberty view, so
no tool in this flow puts a leakage figure on them.

A fault of incremental timing
-----------------------------

In the first trials each batch after a particular undo read the same
setup slack, whatever its cells::

   Undid a batch of 2000 in 13.693 s: func setup -14.745, func hold_fast 4.991
   Undid a batch of 1000 in 6.595 s: func setup -1124.324
   Undid a batch of 500 in 5.548 s: func setup -1124.324
   Undid a batch of 250 in 5.031 s: func setup -1124.324

The 1000 cells were half of the 2000 that had just read -14.7 ps, so -1124
ps could not be right. A separate session that timed the design after
each undo gave the start figures back every time. The stage now times the
design after each undo and compares the figures with those before the
batch. With that, the same batch read -14.6 ps and the run went on. A
mismatch would take a full update and then stop the stage, and none
occurred.

Run
---

The stage and the views ran at flow feb700f (later commits change only
comments in ``flow/leakage.tcl``), in one worktree whose
``build/wus_asap7`` held copies of the fourth pass's final database, DEF,
GDS, synthesis netlist and scan chain list. The ASAP7 level was not built
again there, so make was told to take its final database as it was::

   make final LEVEL=wus_asap7_eco -o build/wus_asap7/final.odb THREADS=4
   make views LEVEL=wus_asap7_eco -o build/wus_asap7/final.odb THREADS=4
   signoff run signoff/wus_asap7_eco.toml --out /var/cache/wus_leak/signoff_eco -j 4
   signoff run signoff/wus_asap7_eco.toml --out /var/cache/wus_leak/signoff_eco -j 4 --record

The stage took 2,985 s on four threads, with 131 batch checks. Each kept
batch took about 50 s, most of it in reading each mode's SDC again and
timing it in full. The final stage took 31 s and the views 100 s.

.. list-table:: The stage's rounds
   :header-rows: 1

   * - Round (setup slack over the swap's delay)
     - Eligible
     - Swapped
     - Left out
     - Time
   * - 20 times
     - 24,024
     - 23,703
     - 27 (slew)
     - 447 s
   * - 8 times
     - 3,641
     - 3,433
     - 15
     - 971 s
   * - 3 times
     - 1,257
     - 999
     - 136
     - 849 s
   * - 1 time
     - 404
     - 163
     - 223
     - 472 s

Of the 401 cells left out, 359 broke setup, 27 slew and 15 hold at FF.

The first sign-off run ended SIGNOFF FAIL on the record check alone, because
``runs/signoff.csv`` had no row for the new level::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wus_asap7_eco: run once with --record, and commit it

The second run, with ``--record`` added and the leakage goal in the
configuration, wrote those rows and passed. Every figure but the RTL
simulation's run time equalled the first run's::

   PASS  frozen       5 of 5 items passed, 138 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wus_asap7_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The own checks ran with the commands that ``scripts/signoff.sh`` now gives
them. ``check_vt_mix`` passed with the RVT floor required::

   check_vt_mix: PASS SLVT 32 of 64443 cells (0.05%, limit 25%), RVT 61814 (95.92%, floor 30% required), LVT 2597 (4.03%) in build/wus_asap7_eco/final.odb

``check_scan`` (16 chains flushed), ``check_reset`` and ``check_floorplan``
passed. ``check_clocks`` failed on the lane skew at both corners in both
modes (lane 0 56.8 ps and lane 1 37.1 ps at SS, against 25 ps), as it does
on wus_asap7 (56.7 and 37.1 ps), and is listed in ``signoff/pending``.

Results
-------

Leakage was measured by the sign-off command's power check, which runs
OpenSTA in OpenROAD at the typical corner (the kit's TT Liberty, 0.7 V,
25 C) on the sign-off extraction. Its activity is that of the bench's
sustained LTE-M workload (``+test=workload``), simulated by Verilator on
the final netlist at the signed-off period, and OpenSTA weights each cell's
state-dependent Liberty leakage by the signal probabilities of that run.
The figure before is that of run full-asap7-4 on the same database, and
the split by flavour was summed from the check's ``power/instances.tsv``. The stage's own estimate, the sum of each cell's
Liberty leakage without a state condition, is given beside it.

.. list-table:: wus_asap7 before and after the ECO, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - Before (full-asap7-4)
     - After (leak-asap7-1)
   * - RVT cells and area
     - 33,546 (52.06%), 3,803 um2 (39.2%)
     - 61,814 (95.92%), 9,134 um2 (94.2%)
   * - LVT cells and area
     - 30,835 (47.85%), 5,885 um2 (60.7%)
     - 2,597 (4.03%), 557 um2 (5.7%)
   * - SLVT cells and area
     - 62 (0.10%), 12.0 um2 (0.12%)
     - 32 (0.05%), 9.0 um2 (0.09%)
   * - leakage at the workload, typical
     - 59.45 uW
     - 20.38 uW (-65.7%)
   * - of which RVT, LVT, SLVT cells
     - 4.08, 54.01, 1.36 uW
     - 8.55, 10.76, 1.07 uW
   * - leakage estimate of the stage (Liberty, no activity)
     - 66.85 uW
     - 24.94 uW
   * - total power at the workload, typical
     - 16.26 mW
     - 15.77 mW
   * - setup WNS, func, SS / TT / FF
     - +9.56 / +127.7 / +193.4 ps
     - +5.53 / +126.1 / +193.2 ps
   * - setup WNS, shift, SS
     - +3,553 ps
     - +3,537 ps
   * - hold WNS, SS / FF (both modes)
     - +7.60 / +5.99 ps
     - +7.35 / +5.02 ps
   * - setup and hold WNS of the stage's own extraction, func
     - +9.74 ps, +5.99 ps FF
     - +5.53 ps, +5.02 ps FF
   * - slew, capacitance, fanout
     - pass
     - pass
   * - cells resized, added, removed, moved; nets routed again
     - not applicable
     - 28,277, 0, 0, 0; 0 (frozen check)
   * - router violations, DRC, LVS
     - 0, 0 (16,511 stock markers), pass
     - 0, 0 (16,511 stock markers), pass
   * - static IR drop
     - 0.51%
     - 0.51%
   * - clock skew, whole die, SS
     - 56.7 ps
     - 56.8 ps

The cell and area shares are check_vt_mix's counts and the stage's sums of
the masters' areas, leaving out taps, fill and decaps. The frozen check
counts 28,277 resized cells against the stage's 28,298 swaps, because 21
SLVT cells were swapped twice, to LVT and then to RVT. The RVT share is
over the 30% floor, and SLVT stays far under its 25% cap.

Setup at SS ends 0.5 ps above the stage's 5 ps floor. Sign-off read the
same setup slack as the stage's fresh extraction at the end, within

Run on the fifth pass
---------------------

The stage ran again on the fifth pass's closed database (run full-asap7-5,
flow 37df4e6, SIGNOFF PASS) at 35569c4, whose only change to the stage
since feb700f is that it and the post-route extraction read the base
level's constraints instead of copies. It ran in the clone of that pass, with
make told to take the base level's final database as it was::

   make views LEVEL=wus_asap7_eco THREADS=4 -o build/wus_asap7/final.odb
   signoff run signoff/wus_asap7_eco.toml -j 6 --out build/signoff/wus_asap7_eco --record

The stage took 3,115 s on four threads, with 138 batch checks, while a
sign-off run shared the machine::

   Round with slack over 20 times the swap's delay: 23807 cells eligible, 23462 swapped, 15 refused, 7 checks so far, 296 s
   Round with slack over 8 times the swap's delay: 3754 cells eligible, 3552 swapped, 2 refused, 34 checks so far, 782 s
   Round with slack over 3 times the swap's delay: 1309 cells eligible, 1025 swapped, 182 refused, 93 checks so far, 1112 s
   Round with slack over 1 times the swap's delay: 368 cells eligible, 168 swapped, 194 refused, 138 checks so far, 673 s
   Cells swapped 28207, refused 393, stage time 3115 s

The sign-off command gave SIGNOFF PASS with 28 checks passed, the frozen
and goal checks among them, and wrote the level's rows of
``runs/signoff.csv``.

.. list-table:: wus_asap7 (fifth pass) before and after the ECO, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - Before (full-asap7-5)
     - After (leak-asap7-2)
   * - RVT cells (check_vt_mix)
     - 32,869 (51.47%)
     - 61,036 (95.59%)
   * - LVT cells
     - 30,922 (48.43%)
     - 2,795 (4.38%)
   * - SLVT cells
     - 64 (0.10%)
     - 24 (0.04%)
   * - leakage at the workload, typical
     - 59.85 uW
     - 20.64 uW (-65.5%)
   * - leakage estimate of the stage (Liberty, no activity)
     - 67.19 uW
     - 25.13 uW
   * - total power at the workload, typical
     - 16.31 mW
     - 15.82 mW
   * - setup WNS, func, SS / TT / FF
     - +12.25 / +139.5 / +201.2 ps
     - +5.48 / +135.1 / +199.7 ps
   * - setup WNS, shift, SS
     - +3,619 ps
     - +3,533 ps
   * - hold WNS, func, SS / FF
     - +11.0 / +5.85 ps
     - +10.6 / +5.75 ps
   * - cells resized, added, removed, moved; nets routed again
     - not applicable
     - 28,182, 0, 0, 0; 0 (frozen check)
   * - DRC stock markers, LVS, static IR drop
     - 16,416, pass, 0.50%
     - 16,416, pass, 0.50%
   * - skew within lane 0 and lane 1, SS (own)
     - 40.6 and 31.1 ps
     - 40.5 and 31.0 ps

The own checks ran with the commands of ``scripts/signoff.sh``:
check_scan, check_reset, check_floorplan, check_views and check_vt_mix
pass, and check_clocks misses the lane skew as wus_asap7 does. The frozen
check counts 28,182 resized cells against the stage's 28,207 swaps, because
some SLVT cells went up twice.

0.01 ps, and the same hold at FF.

What was not run or stays open
------------------------------

- ``make signoff`` has not run with the ECO level in it. Its steps were run
  one by one as above, and the own checks were run with the commands that
  ``scripts/signoff.sh`` now gives them.
- The own clock check misses the lane skew target as wus_asap7 does,
  because the tree is unchanged (``signoff/pending``).
- 2,597 cells stay LVT, of which 1,869 are clock tree cells, and 32 stay
  SLVT. The other 728 LVT cells (373 of them flip-flops) and the SLVT cells
  lie on paths that cannot spare the delay, or were left out by a failed
  batch. The clock tree could be swapped too, at the cost of its arrivals,
  and was left as signed off.
- Decaps and fill keep the flavour that fill gave them.
- The stage fails where its fresh extraction misses a floor. That was not
  seen to happen, because this run met every floor.
- CI runs this level's early sign-off on the base level's stitched database.
