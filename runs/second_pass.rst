Second full pass
================

This pass took the fixes that the first full pass called for and ran
``make signoff`` again in a fresh checkout, with a build folder that started
empty. The first attempt, at commit 33615e3, was stopped during detailed
routing when the first pass's SG13G2 DRC result came in (see below). The
run at f39eab8 then reused the stages whose inputs had not changed (ASAP7
up to global routing, whose power grid came out byte-identical, and SG13G2
up to the floorplan) and built the rest. The stages ran at four threads and
detailed routing at eight.

RTL
---

Two RTL changes were made after freeze, each with its report (see the
specification, RTL freeze).

The first full pass ended on ASAP7 with -254.4 ps at SS from the sequencer's
bank select. One flip-flop, ``u_sequencer.address_bank``, chose between both
banks, 1,536 bits, before the 24:1 read by ``address_k``::

   37   32.9729    0.1210    0.0922    0.4974 ^ u_sequencer.address_bank$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
  172  129.9317    0.0861    0.0632    0.8564 v load_slew5998/Y (BUFx24_ASAP7_75t_R)
  123   89.6183    0.0432    0.2232    1.1700 v wire5995/Y (BUFx24_ASAP7_75t_R)
                                       -0.2544   slack (VIOLATED)

A trial that chose the bank last (global-route parasitics, on the first
pass's clock tree) moved the worst path to ``address_k`` at -74 ps, because
the index then fans out to both banks. The sequencer now decodes the bank and
the index a cycle ahead, from the same next-state terms that load
``address_k``, into 48 registered word selects, and ORs the selected words.
Each select flip-flop drives 32 AND terms.

The RTL proof failed on one register, ``u_detector.node_hyp[10]``. Its input
is ``energy_hyp[5]``, bit 0 of lane 1's hypothesis number, which is the lane's
own constant. Synthesis removed that flip-flop, so the proof had no partner
for it and left it free. ``energy_hyp`` is now formed from ``slot_k4`` and the
lane number without flip-flops.

Flow
----

- Global routing now repairs on its own parasitics, in two rounds, each of
  ``repair_design`` with a 20% slew margin, setup repair of every violating
  endpoint, hold repair, legalization and incremental rerouting. The
  placement estimate had missed the long wires: on the first pass's SG13G2
  tree a detector net of 121.7 fF was left to a ``sg13g2_nand3b_1``.
  On ASAP7 this repair may take SLVT cells, within the cap that
  ``check_vt_mix`` holds.
- The stitch stage puts a buffer on every data port (``buffer_ports``, 116
  input and 65 output buffers on each kit). The first pass had 17 ASAP7
  ports and 113 SG13G2 ports on logic.
- On SG13G2 the route stage repairs antennas after detailed routing and
  routes again, up to two rounds. A trial on the first pass's database went
  from 16 nets over the ratio to none, in two rounds of about 10 minutes each.
- The clock balance at the crossing registers stops when the difference
  changes sign within the limit. On SG13G2 one buffer moves the difference
  by 128 ps against a 50 ps target, and the loop alternated between the
  trees up to its limit of 40 buffers, about 5 ns of insertion at the root.
  It now stops after 12 buffers at -56 ps (limit 100 ps).
- The SG13G2 Metal5 straps were 0.7 um off the middle between the rail via
  stacks. The sign-off DRC of the first pass, which finished only after the
  first landing (73 minutes), found this one class::

     FAIL  drc          3 of 4 items passed, 4372 s
             fail rule/M5.b: 2091 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1434.88, 19.30) in wus_top, ...

  Each strap lay 0.18 um from the 0.62 um Metal5 pad of its own net's stack.
  The strap offset is now 9.45 um, which puts both edges 0.88 um from the
  pads. The ASAP7 grid is unchanged.

A dedicated clock branch for the port registers was tried on the first
pass's ASAP7 database, to bring them within 5% of the period of their mean.
The tree builder does not build through an existing buffer
(``CTS-0105 Net "clk_core" already has clock buffer ... Skipping``) and left
clk_core unbuilt, so the idea was dropped.

Results
-------

``make signoff`` at f39eab8 took 144 minutes, building both levels side by
side and then running the sign-off command and the own checks. Detailed routing ended with no violation
on both (ASAP7 1,526 s; SG13G2 1,341 s, then two antenna rounds of 458 s and
261 s). The sign-off command gave SIGNOFF FAIL on both levels, and
``make signoff`` failed. The FAIL comes from rows of ``signoff/pending`` that
this pass made stale: the rtl proof now passes on both levels and the SG13G2
antenna check finds no net, so the command asked for those rows to be
removed. The command's other misses were open items listed in
``signoff/pending``. One own check failed without a row, the SG13G2 crossing
balance, and it is listed now.

.. list-table:: Sign-off figures, first and second pass
   :header-rows: 1

   * - Figure
     - ASAP7 first
     - ASAP7 second
     - SG13G2 first
     - SG13G2 second
   * - setup WNS func, slow
     - -254.4 ps
     - -31.2 ps
     - -0.792 ns
     - -0.714 ns
   * - setup TNS func, slow (endpoints)
     - -7.52 ns (106)
     - -0.148 ns (9)
     - -67.18 ns (381)
     - -19.81 ns (113)
   * - setup WNS func, typical / fast
     - -27.0 / +68.4 ps
     - +195.3 / +306.9 ps
     - met
     - +1.541 / +2.082 ns
   * - hold WNS, slow / typical / fast
     - -13.6 / -7.7 / -8.7 ps
     - -1.7 / +2.1 / -2.3 ps
     - -66.1 / -67.8 / -62.6 ps
     - +111 / +32 / -16.0 ps
   * - rtl proof
     - node_hyp[10] differs
     - pass
     - node_hyp[10] differs
     - pass
   * - ports without a buffer
     - 17
     - 0
     - 113
     - 0
   * - slew or capacitance pins over, slow
     - 1,098 slew
     - 41 slew
     - 7 capacitance
     - 7 capacitance, 2 slew
   * - port register skew, slow (limit)
     - 78.6 ps (50.9)
     - 52.0 ps (50.9)
     - 599.6 ps (300)
     - 683.2 ps (300)
   * - antenna nets over
     - no rules
     - no rules
     - 16
     - 0
   * - DRC
     - 0 (19,696 stock markers)
     - 0 (21,863 stock markers)
     - 2,091 M5.b
     - 0
   * - LVS
     - pass
     - pass
     - pass
     - pass
   * - static IR drop
     - 0.60%
     - 0.46%
     - 0.06%
     - 0.07%
   * - power at the workload, typical
     - 17.5 mW
     - 16.95 mW
     - 88.2 mW
     - 86.6 mW
   * - utilization of the core
     - 66.9%
     - 68.0%
     - 69.3%
     - 68.8%
   * - placed cells
     - 68,502
     - 69,243
     - not recorded
     - 72,295

The timing after global routing shows what the new repair did before
detailed routing, on the same stage's own parasitics::

   wus_asap7   Timing after global routing, before repair
                 setup slow WNS -95.773 TNS -1747.133
               Timing after repair
                 setup slow WNS 0.420 TNS 0.000
   wus_sg13g2  Timing after global routing, before repair
                 setup slow WNS -0.582 TNS -104.140
               Timing after repair
                 setup slow WNS -0.069 TNS -0.069

ASAP7 lost 31 ps between that estimate and sign-off, on nine paths into the
lane 0 combiner's read registers. SG13G2 lost 0.64 ns. Its worst path now
starts at the new word selects and runs through ``sg13g2_buf_1`` fanout
buffers and a ``sg13g2_nand4_1`` on 117 fF with a 2.09 ns slew::

     4  109.5687    0.5642    0.5349    3.7186 v fanout30606/X (sg13g2_buf_1)
     1  116.7939    2.0885    1.7595    7.5724 v u_sequencer.cell_2064/Y (sg13g2_nand4_1)
                                       -0.7136   slack (VIOLATED)

The flow estimates and repairs on the kit's nominal wire capacitance, while
the sign-off command takes the slow corner's capacitance as 1.12 times the
nominal extraction. The 12% is not yet in the flow's slow corner, so repair
stops short of it. The capacitance misses at 392 fF against 300 fF point the
same way.

Found in this pass and not yet fixed:

- The floorplan sized the core from each synthesis, so the RTL changes
  shrank both outlines by a row (ASAP7 306.18 x 51.03 um, SG13G2 2847.20 x
  711.74 um). Commit 8373e69 takes the frozen core from the kit settings.
  That commit has not been through ``make signoff``.
- SG13G2 crossing balance on the final layout is -139 ps at slow (limit
  100 ps), although the tree stage stopped at -56 ps on its placement
  estimate. ASAP7 is balanced in functional mode only, and shift mode misses
  by 47.9 ps at slow.
- Port register skew on SG13G2 is about twice the limit, since the tree's
  own skew is 1.0 ns.
- The figures in ``runs/signoff.csv`` come from a second run of the
  sign-off command on each level's databases, with ``--record``, after
  ``make signoff``. On SG13G2 that second run's RTL proof took another path
  than the first (its folder holds ``read_slang-optimised``), ran 2,921 s
  instead of 1,341 s, and reported 77 of 11,514 registers unmatched, such
  as ``u_lane_0.u_lane.slot[5]`` and ``u_refgen.gold_start_l1``. The run
  of ``make signoff`` on the same files passed the proof. The search for
  the cause is in the record of the RTL proof (``rtl_proof.rst``).
- The tree stage is not bit-exact. Run again at four threads on the same
  input (ASAP7, f39eab8), it gave two cells of lane 0's rotator the other
  mirrored orientation, so every later stage reruns. Global routing run
  again on the same tree database gave a byte-identical result.
- No repair runs after detailed routing. The ASAP7 misses (31 ps setup,
  2.3 ps hold, 41 slew pins) are the size that a post-route ECO stage
  should fix.
