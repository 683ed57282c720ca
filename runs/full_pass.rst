First full pass
===============

This pass took both levels from the frozen RTL (b5b8599) through every stage
of the flow to GDS and ran ``make signoff`` on them. It was run to find every
class of problem, not to close, and several stages were changed on the way.
The figures below come from the flow at commit 208ecfc (the stages) and
7948955 (``make signoff``), with the stages run by ``make``, four threads for every stage but detailed
routing, which runs at eight.

Placement
---------

The first runs of the pass kept the single center fence of the trial
placement, and ASAP7 global routing overflowed in the center column. A
density map of the placed database (cell area per 10 x 5 um tile) showed
why: the center's middle held 8 to 20% and its corners 90 to 100%. The center
was cut into two bands (intake, noise and sequencer in the south, detector,
AXI slave and registers in the north), sized like the lanes by padded cell
area. The overflow then moved into lane 1 and grew::

   Total          2262577       1345147           59.45%            76 / 63 / 255265

Every overflowing tile lay in lane 1, between x = 200 and 307 um. Global
placement alone, saved and mapped before any repair, was even in every
fence (45 to 69% per tile). The first legalization after repair doubled the
wire length and emptied the middle of lane 1::

   original HPWL          190268.3 u
   legalized HPWL         397136.8 u
   delta HPWL                  109 %

The fenced legalizer fills a fence from its edges inward wherever it cannot
keep the cells in place. The earlier runs show the same fault in the center
column. Legalization now lifts the fences and puts them back afterwards.
Global placement still keeps each unit in its fence, and the legalizer moves
cells by 0.2 um on average (1.1 um at most). The few cells left straddling
a fence edge are taken out of that fence, because check_placement counts
them as region violations (DPL-0008).

Other changes in placement:

- Each tie net is split into ties of at most 16 loads, each placed among its
  loads and fenced with them. On SG13G2 one tie cell drove the reset pins of
  all 11,413 flip-flops, and ``repair_tie_fanout`` gave every load a tie of
  its own (11,412 cells), which crowded the flip-flop rows.
- Placement is routability-driven.
- SG13G2 routes on its own tracks, 0.48 um across and 0.42 um along the rows
  on Metal1 to Metal5. The platform's tracks miss the cells' pins (0.42 um
  across on Metal2 and Metal4, 3.48 um on Metal5). The first two rounds of
  detailed routing fell from 25,344 and 9,628 violations to 10,432 and 3,607.

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
   * - WNS / TNS after placement
     - +2.4 ps / 0
     - -0.214 / -3.58 ns
   * - cell area, utilization
     - 8,951 um2, 60%
     - see the stitched row
   * - wire length after legalization (HPWL)
     - 198,562 um (397,137 um with the fenced legalizer)
     - 2,610,345 um

Scan stitching
--------------

The stitch stage now frees scan enable and scan mode from their case
analysis while it repairs, because the repair leaves a constant net
unbuffered. On ASAP7 that put 554 buffers on 46 nets, on SG13G2 2,056
buffers on 12 nets, where scan enable reached 11,661 pins from one port.

.. list-table:: After stitching, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
   * - WNS / TNS
     - -0.8 / -1.1 ps
     - -0.258 / -4.80 ns
   * - cell area, utilization
     - 9,110 um2, 61%
     - 1,216,653 um2, 62%

Clock trees
-----------

Clock gates whose output slew is over 50 ps (ASAP7) after the tree are
upsized. The legalizer now takes the tree's buffers within 1.8 um on
average on ASAP7, against 3.1 um with the fences. On SG13G2 it failed within
100 um and 20 um on eight flip-flops of the intake's symbol banks::

   [INFO DPL-0035]  u_intake.bank_data\[189\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

so the stage retries within 400 um and 100 um.

.. list-table:: After the tree and repair, placement parasitics
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
   * - setup WNS / TNS, slow, before repair
     - -43.3 / -246.7 ps
     - -1.388 / -74.3 ns
   * - hold WNS, fast, before repair
     - -66.6 ps
     - -0.351 ns
   * - hold buffers
     - 6,066
     - 751
   * - setup WNS / TNS, slow, after repair
     - -0.2 / -0.2 ps
     - -0.319 / -10.98 ns
   * - hold WNS, fast, after repair
     - +2.7 ps
     - +0.026 ns
   * - cell area, utilization
     - 10,040 um2, 67%
     - 1,361,181 um2, 69%

The SG13G2 balance of clk_axi against clk_core did not settle. The mean
arrival at the crossing registers differed by -0.056 ns, one root buffer on
clk_core moved it to +0.327 ns, and the loop alternated between the roots
until its limit of 40 buffers, at +0.199 ns (limit 0.1 ns). ASAP7 settled at
-10.0 ps with 7 buffers.

Global routing
--------------

ASAP7 now routes globally without overflow, with 22.8% of the resources
used, against 255,265 overflow before the legalizer change::

   Total          2262235        515858           22.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 407699 um

SG13G2 routes without overflow as before::

   Total          1364295        519924           38.11%             0 /  0 /  0

With global-route parasitics, ASAP7 setup reads -187.5 ps (TNS -7.69 ns) at
the slow corner, and SG13G2 -0.693 ns (TNS -123.9 ns). The worst ASAP7 path
is the sequencer's bank select, ``u_sequencer.address_bank``, which drives
about 1,500 multiplexer inputs through a buffer tree of 192 ps at its last
stage. That is the RTL weak spot named before freeze, and it is the first
RTL change that this pass calls for: a copy of the select register for each
word group. Hold is met at both corners on ASAP7 (+0.1 ps fast) and misses
by 17 ps at the fast corner on SG13G2. Antenna repair on SG13G2 found 67
violations, inserted diodes in three rounds and left none. The repair's own
legalization of the diodes failed inside the fences (DPL-0036), so the
fences are lifted while it runs.

Detailed routing and fill
-------------------------

Detailed routing is bounded at 8 rounds on ASAP7 and 20 on SG13G2. Both
levels routed clean well inside the bound.

.. list-table:: Router violations after each round, eight threads
   :header-rows: 1

   * - Level
     - Rounds
     - Violations after each round
     - Time
     - Signal wire length
   * - wus_asap7
     - 5
     - 10,038, 1,171, 687, 18, 0
     - 1,206 s
     - 299,850 um
   * - wus_sg13g2
     - 7
     - 10,573, 3,634, 2,851, 35, 7, 7, 0
     - 1,096 s
     - 3,898,116 um

The first ASAP7 route was lost, because filler placement in the same stage
stopped on the implants::

   [ERROR DPL-0050] No fillers found for LVTN.

Fill is now a stage of its own (``9_fill.odb``) with the fillers and decaps
of every Vt flavour. The check after routing found 16 antenna violations on
SG13G2, which the flow does not repair after detailed routing. ASAP7 has no
antenna rules.

The sign-off run in a fresh checkout first failed to build SG13G2, because
``make signoff`` exported the first level's ``CTS_INPUT`` to the second
level's build, whose tree stage then read the ASAP7 database::

   [ERROR EST-0202] layer Metal1 not found.

The variable is now set for each level.

Sign-off
--------

``make signoff`` ran in a fresh checkout of 7948955 whose ``build`` link
pointed at the build folder of these runs, so every stage was found built
from the same files and only the GDS and the timing models were written
again. The sign-off command ran on both levels at once, with six cores each.

wus_asap7 ended in ``SIGNOFF OPEN`` after 23 checks passed, with every miss
on the pending list::

   SIGNOFF OPEN wus_asap7 (not signed off): 23 passed; open: rtl, slack, clocks, electrical, record

.. list-table:: Misses by class
   :header-rows: 1

   * - Class
     - wus_asap7
     - wus_sg13g2
   * - setup
     - -254.4 ps at SS, -27.0 ps at TT, +68.4 ps at FF (106 endpoints at SS,
       7.52 ns in all), on ``u_sequencer.address_bank`` to ``issue_data``;
       ``dec_valid`` output -6.0 ps
     - -0.792 ns at slow (381 endpoints, 67.18 ns in all), on
       ``u_detector.node_hyp[8]`` to ``node_value[1]``; met at typical and
       fast
   * - hold
     - -13.6 ps at SS, -7.7 ps at TT, -8.7 ps at FF, on three ``scan_in``
       to first scan flip-flop paths
     - -66.1, -67.8 and -62.6 ps on ``scan_in[4]`` to its first flip-flop
   * - slew, capacitance
     - slew over 320 ps on 1,098 pins at SS, worst 458 ps in the lane 1
       combiner
     - capacitance over 300 fF on 7 pins, worst 381.8 fF at
       ``u_sequencer.issue_pair_second``
   * - port buffers
     - 17 ports meet logic without a buffer
     - 113 ports
   * - port register skew
     - 78.6 ps at SS against 50.9 ps, 47 of 76 clk_core port registers
     - 599.6 ps (clk_core) and 455.9 ps (clk_axi) against 300 ps
   * - antenna
     - no rules in the kit
     - 16 nets, worst ratio 307.6 against 200 on Metal4
   * - DRC
     - 0 (19,696 markers of the classes that a stock block also has)
     - 2,091 M5.b markers (Metal5 space 0.21 um); the deck finished after this record was first written, in a separate run of the DRC check alone on the same GDS (73 minutes)
   * - LVS
     - pass
     - pass
   * - static IR drop
     - 0.60% (limit 3%)
     - 0.06% (limit 2%)
   * - RTL match
     - ``u_detector.node_hyp[10]`` differs in the proof
     - the same register, with five RTL registers that have no partner
   * - own checks
     - ``check_clocks``: shift crossing balance -27.8 ps against 25 ps at
       the slow corner; scan flush, reset, floorplan and Vt mix pass
     - ``check_floorplan``: utilization 69.3% against at most 68%; scan
       flush, reset, clocks and TopMetal2 pass

The tool's lines for the worst setup paths::

   setup/func/SS: -0.25443 ns (at least 0), u_sequencer.address_bank$_DFFE_PP_/QN to u_sequencer.issue_data[10]$_DFFE_PP_/D; 106 of 23069 endpoints miss, by 7.515 ns in all
   setup/func/slow_1p08V_125C: -0.79212 ns (at least 0), u_detector.node_hyp[8]$_DFF_P_/Q to u_detector.node_value[1]$_DFF_P_/D; 381 of 23069 endpoints miss, by 67.18 ns in all

Other figures of the run: power at the workload and the typical corner is
17.5 mW on ASAP7 (leakage 0.059 mW) and 88.2 mW on SG13G2 (leakage
0.019 mW, summed from the command's instance table). The ASAP7 Vt mix is
53.7% RVT, 46.3% LVT and no SLVT (check_vt_mix on the final database). ASAP7 holds 68,502 placed cells and
9,998 um2 of cells (66.9% of the core). The SG13G2 own checks in this record
were run by the same commands as ``make signoff`` on the same files, while
the sign-off command's DRC of SG13G2 was still running.

The RTL match names the same register on both kits, and the proof notes
that every difference comes through RTL registers that synthesis removed or
recoded, so the next step is to trace whether a constant register was
merged, not to change the RTL. The sequencer's bank select and the
detector's hypothesis compare are the RTL changes that these runs call for;
each is a timing miss in this report.

Not run
-------

No closure step ran after routing: no timing repair on extracted
parasitics, no antenna repair after detailed routing and no ECO. The
leakage-recovery ECO has not started. The hand-off SDC still calls the
sign-off command's SDC helper.
