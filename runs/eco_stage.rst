Post-route ECO stage
====================

The second full pass left both levels short at sign-off. Global routing
repairs on its own estimate of the wires, and nothing repaired after
detailed routing, so the extracted wires decided the last figures: setup
-31.2 ps at SS on 9 ASAP7 endpoints, -0.714 ns at slow on 113 SG13G2
endpoints (where sign-off also takes the extracted capacitance times 1.12),
a few picoseconds of hold, and slew and capacitance on a few dozen pins.

The new stage ``make eco`` (``flow/eco.tcl``) runs between detailed routing
and fill, and writes ``8_eco.odb``. Fill still reads the routed database,
because the stage has not yet kept setup on SG13G2 (below). It extracts the
routed database as the sign-off command does (the same rules, via
resistances and process corner, in an OpenROAD session of its own), and
writes one copy of the SPEF for each scene with ``*C_UNIT`` scaled by the
kit's ``wire_cap_scale`` (SG13G2 1.12 slow and 0.88 fast, ASAP7 1.0). Each
copy is read into its scene and the functional SDC is read after it, as
sign-off does. The stage then reports slack, repairs slew, capacitance,
setup and hold with the closure cell list and the kit's hold margin, and
legalizes with every unchanged cell locked. Each net whose pins changed or
moved loses its wire, and global and detailed routing run incrementally,
with the route stage's options. SG13G2 repairs antennas again afterwards.
The stage then extracts again and reports, and runs a second round only if
something still fails.

Two faults of the tools were met on the way:

- Extraction in the repair session rewrites the routed wires. In the first
  ASAP7 trial the first pass of detailed routing then counted 1,041,661
  violations at 60%, against 17,450 in a whole fresh route. Extraction now
  runs in its own session on a database written for it.
- Detailed routing on the repaired ASAP7 database stopped in its first pass
  on a net that the repair had not touched::

     [ERROR DRT-1231] Pin u_lane_1.u_lane.u_combiner.g_pair\[9\].entry_sum\[31\]$_DFF_P_/SE does not have access point

  It stopped there again after the extraction fix. The stage now removes
  every signal wire when the router stops on DRT-1231 and routes all nets
  again from their guides. SG13G2 routed the changed nets alone.

Figures
-------

The flow's figures are the stage's own report (``eco_timing.rpt``), on the
copies of the second full pass's routed databases (flow f39eab8). Sign-off's
figures before the ECO are from ``make signoff`` of that pass. After the
ECO they come from ``signoff run --only timing`` on the stage's database
taken through fill and final.

The stage's report for SG13G2 after its first round::

   Timing on extracted parasitics, after round 1
     setup slow WNS -0.817 TNS -4.047
     hold slow WNS -0.067 TNS -0.067
     hold fast WNS -0.098 TNS -0.129
     max slew violations 0, worst slack 0.05087
     max capacitance violations 1, worst slack -0.005181
     nets routed again 413
     router violations 0

Sign-off's timing group on the same database, taken through fill and
final::

   fail setup/func/slow_1p08V_125C: -0.81656 ns (at least 0), u_intake.bank_data[981]$_DFF_P_/Q to u_sequencer.issue_data[21]$_DFFE_PP_/D; 20 of 23165 endpoints miss, by 4.047 ns in all
   fail hold/func/fast_1p32V_m40C: -0.098153 ns (at least 0), u_lane_1.u_lane.u_combiner.read_energy[3]$_SDFF_PN0_/Q to u_lane_1.u_lane.u_combiner.energy_bank[120]$_DFF_P_/SCD; 2 of 23163 endpoints miss, by 0.1289 ns in all

.. list-table:: wus_sg13g2, the stage's figures against sign-off's (period 5425 ps)
   :header-rows: 1

   * - Figure
     - Stage, before
     - Sign-off, before
     - Stage, after round 1
     - Sign-off, after round 1
   * - setup WNS, slow
     - -0.714 ns
     - -0.7136 ns
     - -0.817 ns
     - -0.8166 ns
   * - setup TNS, slow
     - -19.81 ns (113 endpoints)
     - -19.81 ns (113 endpoints)
     - -4.047 ns
     - -4.047 ns (20 endpoints)
   * - hold WNS, slow
     - +0.111 ns
     - +0.111 ns
     - -0.067 ns
     - -0.0675 ns
   * - hold WNS, fast
     - -0.013 ns
     - -0.016 ns
     - -0.098 ns
     - -0.0982 ns
   * - slew, slow (slack of the worst pin)
     - 2 pins, -0.355 ns
     - 2 pins, worst 2.863 ns against 2.507 ns
     - 0 pins, +0.0509 ns
     - 0 pins, +0.0509 ns
   * - capacitance, slow
     - 7 pins, -92.1 fF
     - 7 pins, worst 392.1 fF against 300 fF
     - 1 pin, -5.2 fF
     - 1 pin, 305.2 fF (u_sequencer.issue_data[1])

The stage and sign-off agree to within 3 ps on every figure, well inside
a few percent of the period. The first round cut the setup TNS by 80% and
cleared the slew and most of the capacitance, but its worst setup path and
two new hold misses came out of the rerouting, which the estimate of the
repair did not see. Setup repair only resized cells (136 up, 42 pin swaps):
buffering failed on the routed nets (RSZ-0075), and the repair's own
estimate ended at -0.254 ns.

The second round then resized 16 cells and swapped 32 pins (its estimate
ended at -0.486 ns), added 2 hold buffers and routed 110 nets again. Its
report::

   Timing on extracted parasitics, after round 2
     setup slow WNS -1.194 TNS -33.058
     hold slow WNS 0.145 TNS 0.000
     hold fast WNS 0.031 TNS 0.000
     max slew violations 0, worst slack 0.05101
     max capacitance violations 1, worst slack -0.005279

Hold is clean, but setup came out 0.38 ns worse than after the first round
and 0.48 ns worse than before the ECO. The cause has not been found yet.

Sign-off's timing group on the second round's database (taken through
fill and final) agrees again: setup -1.1942 ns at slow on 42 endpoints,
hold +0.1446 ns at slow and +0.0313 ns at fast, the worst slew pin
u_regs.cell_852/A2 at +0.0510 ns, and one pin at 305.3 fF::

   fail setup/func/slow_1p08V_125C: -1.1942 ns (at least 0), u_axi_slave.read_address[3]$_DFFE_PP_/Q to u_lane_0.u_lane.u_combiner.read_energy[6]$_SDFF_PN0_/D; 42 of 23165 endpoints miss

The stage's run had stopped at its closing antenna report (STA-0564,
positional arguments, on ``check_antennas -report_file``), so it wrote
neither ``eco_timing.rpt`` nor ``8_eco.odb``, and sign-off read the
database that the round wrote for its extraction. The figures above are from its
log, and that report line is gone from the stage. The stage as committed has
not run end to end on either level.

.. list-table:: wus_asap7, the stage's figures against sign-off's before the repair (period 1017 ps)
   :header-rows: 1

   * - Figure
     - Stage, before
     - Sign-off, before
   * - setup WNS, SS
     - -31.245 ps (TNS -148.4 ps)
     - -31.245 ps (TNS -148 ps, 9 endpoints)
   * - hold WNS, SS
     - -1.341 ps
     - -1.726 ps
   * - hold WNS, FF
     - -2.315 ps
     - -2.315 ps
   * - slew
     - 51 pin checks at SS and FF, worst slack -50.1 ps
     - 41 pins at SS and 45 at FF, worst 370 ps at FF against 320 ps
   * - capacitance
     - none
     - none

On ASAP7 the repair itself worked on the extracted parasitics: setup reached
+0.448 ps on its estimate with four Vt swaps, hold took 370 buffers (374
endpoints under the 6 ps margin), and slew two buffers. Legalization
moved 376 cells with 69,239 locked, by 7.1 um at most. Detailed routing then
stopped on DRT-1231 twice, as above. The run that routed every net again
was killed by the machine's out-of-memory handler at 80% of the first pass
(14.5 GB, with other jobs running), so no ASAP7 figure after the ECO exists
yet.

What is still open
------------------

- ASAP7 has no routed ECO result. The stage must route every net again
  there (about 25 minutes alone on the machine), and it was not run to its
  end. Its DRT-1231 fallback has run only as far as the first pass.
- SG13G2 setup got worse over the two rounds (-0.714, -0.817, -1.194 ns)
  while TNS first fell and then rose, so the stage as committed writes a
  database that is worse in setup than its input. Each round's own
  estimate improved setup, and the extracted routes then lost it. Until
  the cause is found, the stage should keep the best round's database, or
  the flow should not rely on it for setup.
- The stage repairs in functional mode only, at slow and fast. Shift mode
  and the typical corner were read only by sign-off.
- The stage's antenna loop now stops on a clean check; the SG13G2 run above
  predates that and routed once more for nothing. The route stage's loop
  has the same fault.
- The databases came from the second full pass (flow f39eab8), not from a
  full build of this commit. Sign-off ran only its timing group here: no
  DRC, LVS, antenna or Vt-mix check has been run on the ECO's database.
