Tricot-WUS specification
========================

Tricot-WUS detects the NB-IoT and LTE-M wake-up signal (WUS) in the resource
elements (REs) that the modem's FFT delivers. For every OFDM symbol it
correlates the REs against 32 hypotheses (eight WUS groups, four start
offsets), combines the correlations over subframes, and reports after each
subframe whether a group was found, the signal is absent, or detection
continues. The sleep controller uses the decision to keep or drop the RF path
for the paging occasion.

The same RTL (top module ``wus_top``) is hardened as two flat macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - clk_core
     - clk_axi
     - Scan shift
   * - wus_asap7
     - ASAP7
     - 983.04 MHz (1017.25 ps)
     - 491.52 MHz
     - 100 MHz
   * - wus_sg13g2
     - IHP SG13G2
     - 184.32 MHz (5.42534 ns)
     - 92.16 MHz
     - 25 MHz
   * - wus_asap7_eco
     - ASAP7
     - as wus_asap7
     - as wus_asap7
     - as wus_asap7

Both core clocks are the 30.72 MHz LTE reference times 32 and times 6, and
clk_axi is half of clk_core with aligned rising edges. The ports, registers and
their timing are given in the interface specification; this document fixes what
the block computes and how it is built.

Operation
---------

Software programs the configuration registers and writes ``CTRL.START``. The
detection window opens at the next subframe boundary of the RE stream. From
then on every subframe produces one decision on the ``dec_`` ports and in the
``DECISION`` register:

.. list-table::
   :header-rows: 1

   * - dec_status
     - Name
     - Meaning
   * - 0
     - continue
     - no decision yet, the window stays open
   * - 1
     - detected
     - the best hypothesis passed the detection threshold, the window closes
   * - 2
     - absent
     - early stop, maximum duration reached, or STOP requested; the window closes
   * - 3
     - error
     - the stream broke its framing inside the window; the window closes

``dec_group`` and ``dec_offset`` give the best hypothesis with every status
except error, where both are 0.

Stream framing
--------------

Each RE carries I in ``re_data[31:16]`` and Q in ``re_data[15:0]``, both 16-bit
two's complement. A WUS symbol holds N REs, where N is 12 in NB-IoT mode and 24
in LTE-M mode (``CONFIG.MODE``), and a subframe holds 11 WUS symbols. The
intake counts the RE index k (0 to N-1) and the symbol index l (0 to 10) of
every accepted RE, and the sequence index of the RE within its subframe is
m = N·l + k (0 to 131 or 0 to 263).

An accepted RE breaks the framing when its markers differ from its position:

* ``re_symbol_last`` must be 1 exactly when k = N-1,
* ``re_subframe_last`` must be 1 exactly when k = N-1 and l = 10.

The intake is *aligned* once it has accepted an RE with ``re_subframe_last``
set. After a core reset it is not aligned, and it accepts and discards REs
until that happens. A framing error sets ``IRQ_STATUS.STREAM_ERROR``, discards
the offending RE, and makes the intake not aligned again. The offending RE
never aligns the intake, even when it carries ``re_subframe_last``. The
framing is checked only while the intake is aligned, and the RE that aligns
it is never an error.

While no window is pending or open, the intake frames the stream with the
live ``CONFIG.MODE``. While a window is pending or open it uses the copy taken
at START. When the
mode in use changes (by a write to CONFIG or an AXI reset while idle, at
START, or when a window closes or a pending window is cancelled), the intake
becomes not aligned, because the RE count of the current symbol no longer
fits. The intake stays aligned when the value stays the same. Software therefore writes CONFIG
before the subframe that precedes the window.

Detection window
----------------

The core receives ``CTRL.START`` one or two core cycles after the AXI write is
accepted. If a window is pending or open (``STATUS.BUSY``), START is ignored.
Otherwise the core copies ``CONFIG``, ``FREQ``, ``ROOT`` and ``THRESHOLD`` into
its own registers and the window becomes pending. A write accepted after the
START write therefore never changes the window that START opens.

A pending window opens at the first RE that is accepted while the intake is
aligned and at k = 0, l = 0, and that keeps the framing, so every window
starts at a subframe boundary. REs accepted
outside an open window are discarded, but their markers are still tracked.
The window's subframes are counted c = 1, 2, 3, and so on. At the opening
every energy entry reads 0 until its first pair completes.

The window closes at a detected, absent or error decision. ``CTRL.STOP``
requests the close: the next decision reports absent unless it is detected or
error, and closes the window. STOP has no effect while no window is pending
or open, and a STOP that arrives while the window is pending cancels it
without a decision.

A STOP whose write is accepted at least three clk_core cycles before
``dec_valid`` rises applies to that decision, and a later one to the next. A
window closes, and ``STATUS.BUSY`` falls, at the edge that ends the
``dec_valid`` pulse of its closing decision. A START accepted from that edge
on is taken.

Work that the lanes have already taken from a subframe after the closing
subframe is discarded: it produces no decision and writes no energy.

Hypotheses
----------

Hypothesis h = 4·g + o covers group g (0 to 7) and start offset o (0 to 3).
The start offset is the WUS subframe at which the window begins: in window
subframe c, hypothesis h expects WUS subframe j = c - 1 + o.

The reference for sequence index m of window subframe c is

   w(m) = θ(m) · exp(-j·π·u·n·(n+1) / 131),  n = m mod 131

where u is ``ROOT[g]`` (8 bits; values from 131 on act as u mod 131) and θ is
the QPSK scrambling symbol below. Any root value is accepted.

Zadoff-Chu phase
~~~~~~~~~~~~~~~~

The Zadoff-Chu phase is computed exactly as q = (u · n · (n+1)) mod 262 and
mapped to a 10-bit phase Z = floor((1024·q + 131) / 262). No tie occurs in
this rounding.

Gold scrambling
~~~~~~~~~~~~~~~

The scrambling sequence c(i) is the length-31 Gold sequence of LTE with
N_c = 1600:

* x1(0) = 1, x1(1..30) = 0, x1(i+31) = x1(i+3) xor x1(i),
* x2(0..30) are the bits of c_init (bit 0 first),
  x2(i+31) = x2(i+3) xor x2(i+2) xor x2(i+1) xor x2(i),
* c(i) = x1(i + 1600) xor x2(i + 1600).

Each hypothesis and subframe starts the sequence afresh with

   c_init = ((N_ID + 1) · (j + 1) mod 2048) · 2^12 + g · 2^9 + N_ID

where N_ID is ``CONFIG.CELL_ID`` (9 bits) and j = c - 1 + o. RE m uses the bit
pair b0 = c(2m), b1 = c(2m+1) and the QPSK quadrant d = b0 + 2·b1, so that θ is
1, j, -1 or -j for d = 0, 1, 2, 3.

Residual-frequency derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit phase R is 0 for the window's first symbol. After each window symbol
it advances by ``FREQ.SYMBOL_STEP``, and after the last symbol of each
subframe it also advances by ``FREQ.GAP_STEP``, which stands for the symbols of
the subframe that carry no WUS. All phase arithmetic is modulo 1024.

Reference phase
~~~~~~~~~~~~~~~

The three parts are summed into one 10-bit phase

   P = (256·d - Z + R) mod 1024

so the reference is exp(j·2π·P/1024) and the lane multiplies each RE by its
conjugate.

Arithmetic
----------

Every step below is bit-exact. Rounding to nearest breaks ties away from zero,
written rnd(x).

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Range
   * - sine, cosine
     - C = rnd(511·cos(2π·P/1024)), S = rnd(511·sin(2π·P/1024))
     - -511 to 511
   * - products
     - each of yI·C, yQ·S, yQ·C, yI·S rounded to 18 bits: r(p) = rnd(p / 128)
     - -130816 to 130816
   * - rotation
     - xI = r(yI·C) + r(yQ·S), xQ = r(yQ·C) - r(yI·S)
     - 19 bits
   * - coherent sum
     - per subframe, A = sat24(A + x) per component, from 0, in order of m
     - -2^23 to 2^23 - 1
   * - pair sum
     - at the second subframe of a pair, B = sat24(A1 + A2) per component
     - -2^23 to 2^23 - 1
   * - energy term
     - t(X) = min((XI^2 + XQ^2) >> 15, 2^32 - 1)
     - 32 bits unsigned
   * - energy
     - E = sat32(E + t(B)), 0 at the window's opening
     - 32 bits unsigned
   * - RE power
     - p = (yI^2 + yQ^2) >> 8
     - 0 to 2^23
   * - noise
     - per subframe S = sat32(sum of p); window W = sat32(W + S), 0 at the opening
     - 32 bits unsigned

sat24 and sat32 clamp to the range in the same row. The coherent sum saturates
after every RE, so the order of REs matters. The term is clamped because the
pair sum (-2^23, -2^23) gives exactly 2^32.

Subframes pair up as (1, 2), (3, 4), and so on. At an odd c the coherent sum
A1 is stored, and the energy reported to the detector is the provisional
sat32(E + t(A1)), which is not stored. At an even c the pair sum B gives the
stored and reported energy E = sat32(E + t(B)). Every subframe therefore gets a
decision, including a window of one subframe.

Decision
--------

For window subframe c the detector takes the largest reported energy E_max
over the 32 hypotheses (the lowest h wins a tie), the window noise W, and the
entry ``THRESHOLD[c-1]`` with its detection threshold T_det and absence
threshold T_abs (16 bits unsigned each). The comparisons are unsigned and
exact on 48 bits:

1. detected if E_max · 2^16 > T_det · W,
2. otherwise absent if c equals the maximum duration D = ``CONFIG.DURATION`` + 1
   or STOP was requested,
3. otherwise absent if E_max · 2^16 < T_abs · W (early stop),
4. otherwise continue.

Note that an all-zero stream gives E_max = W = 0 and continues until the
maximum duration. ``BEST_ENERGY`` and ``NOISE`` hold E_max and W of the last
decision.

A subframe with a framing error gives the decision error as soon as the
subframes before it are decided. It leaves at most SLOTS·N + 128 clk_core
cycles after the offending RE is accepted. Its REs after the error are discarded, and it
writes no energy. The error decision reports the count c of that subframe,
and ``BEST_ENERGY`` and ``NOISE`` read 0 after it.

Throughput and latency
----------------------

The block has LANES correlator lanes (2 or 4, reported in ``CAPABILITY``), and
each lane holds SLOTS = 32 / LANES hypotheses. A symbol takes exactly
SLOTS·N cycles of clk_core: 384 on LTE-M at two lanes. A new symbol starts in
the cycle after the last one ends, so an always-valid source is accepted at
one symbol per SLOTS·N cycles, and ``re_ready`` is low for the rest.

The decision leaves (``dec_valid``) at most SLOTS·N + 128 clk_core cycles after
the subframe's last RE is accepted, whatever the timing of the input.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - wus_intake
     - 1
     - handshake with skid register, two symbol banks of 24 x 32 bits,
       framing, window opening, subframe record
   * - wus_noise
     - 1
     - RE power summed per subframe
   * - wus_sequencer
     - 1
     - issues slot, RE and phase terms to every lane in lockstep
   * - wus_lane
     - LANES
     - reference generator, sine-cosine table, rotator, coherent
       accumulator and bank, combiner
   * - wus_refgen, wus_sincos, wus_rotator, wus_combiner
     - one each per lane
     - parts of the lane
   * - wus_detector
     - 1
     - best hypothesis, thresholds, decision and window closing
   * - wus_axi_slave, wus_regs
     - 1 each
     - AXI4-Lite slave and register file in the clk_axi domain
   * - wus_clock_gate, wus_reset_sync, wus_sync
     - many
     - wrappers for the kit's clock gate and flip-flops
   * - wus_revision
     - 1, in wus_regs
     - wrapper for the tie cells of ``ID.METAL_REVISION``

A lane processes one hypothesis slot over all N REs of the symbol before it
moves to the next slot, so every lane reads the same RE in the same cycle.
The sequencer reads the RE from the full symbol bank and broadcasts it with
the phase terms that all hypotheses share (the Zadoff-Chu term n·(n+1) mod 262,
the x1 bits of the Gold sequence, the derotation R and the subframe's Gold
initialization terms). Each lane registers its own copy at its input, so the
wire along the die has a full cycle.

The intake fills one symbol bank while the lanes read the other. It accepts
the last RE of a symbol only when the lanes are within N + 4 issues of
finishing the current symbol, so a full bank waits at most a few cycles and
the latency bound holds for an always-valid source.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - input register: RE, slot, RE index, first and last flags
   * - L1, L2
     - reference phase P from the slot's root, Gold state and R
   * - L3, L4
     - quarter-wave table and sign fold: C and S
   * - L5, L6
     - four products and their rounding; in L6 the coherent bank entry of the
       slot that starts next is read into a prefetch register
   * - L7
     - 2:1 select of the running sum or the prefetched entry (0 at a
       subframe's first symbol), 24-bit saturating add, bank write at the
       slot's last RE

The prefetch is safe because an entry is read at least (SLOTS - 1)·N + 1
cycles after it was last written. At the last symbol of a subframe the final
sum also goes to the combiner, which receives one sum per N cycles, computes
the pair sum and the energy term, and streams (h, energy) to the detector.

Storage
~~~~~~~

Every store is built from flip-flops; there is no SRAM.

.. list-table::
   :header-rows: 1

   * - Bank
     - Where
     - Size at two lanes
   * - symbol banks
     - wus_intake
     - 2 x 24 x 32 bits
   * - coherent bank
     - each lane
     - 16 x 48 bits
   * - pair bank
     - each lane
     - 16 x 48 bits
   * - energy bank
     - each lane
     - 16 x 32 bits
   * - Gold state
     - each lane
     - 16 x 31 bits
   * - registers and configuration copy
     - wus_regs and the core units
     - about 1,200 bits

Every bank entry has its own clock gate, enabled only in the cycle in which
the entry is written, and each lane's pipeline has a gate that closes when the
lane is idle.

Clocks, resets and test
-----------------------

clk_core and clk_axi come from one source, so every transfer between them is
timed by the constraints and needs no synchronizer. A command from clk_axi to
clk_core is a toggle, because the core sees each AXI cycle twice. An event from
clk_core to clk_axi is a sticky flag that the AXI side clears.

On ASAP7 the clock trees are built by the tree builder and then balanced by
branch. A register behind a clock gate arrives a gate's delay after a free
register (about 60 ps without this step), and most port registers are free.
The tree stage therefore hangs the reset synchronizers of
the west end on a branch of their own from the clock port, fixes a target at
the 97th percentile of each clock's register arrivals, and delays every
branch whose registers are all at least a step early (16 ps on ASAP7, 0.1 ns
on SG13G2) by a chain of buffers, until no branch is. The arrivals are read
on global-route parasitics, because placement estimates put the ASAP7 clock
arrivals 160 ps early. The root of the earlier clock is then delayed until
clk_core and clk_axi reach the crossing registers at the same mean arrival.
Timing repair after the tree is left to global routing, on the same
parasitics. The targets are those of the timing budget: skew within a lane
of 25 ps (ASAP7) and 100 ps (SG13G2), and each region's mean arrival within
25 ps and 150 ps of the port registers' mean. ``scripts/check_clocks.tcl``
reports both, by region, mode and corner.

On SG13G2 the clock network is designed rather than left to the tree
builder, because one tree of sg13g2_buf_4 put 4.26 ns of the 5.43 ns period
into insertion. It is built in three stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it builds
   * - clock gates
     - ``flow/sg13g2_gates.tcl``
     - Every gate of over 48 registers, or whose registers span over 600 um,
       is cloned into gates of equal groups at their centroids (the lanes'
       pipeline gates into 21 each, the detector's into 11). The ungated
       registers sit in groups of up to 48 behind gates whose enables are
       tied high, with the west end apart.
   * - trunk
     - ``flow/sg13g2_trunk.tcl``
     - A sg13g2_buf_16 at each clock pin, a feed along the core's middle to
       its centre split at its middle, and an H-tree of sg13g2_buf_16 pairs
       along the long axis to eight equally spaced taps, with a rule of
       double width and spacing where its wires take Metal4 or Metal5. Every tap is the same
       wire and the same cells from the pin. clk_axi follows clk_core's
       H-tree to the two centre taps only.
   * - local trees
     - ``flow/sg13g2_cts.tcl``
     - Below each tap, branch buffers of up to six gates, then below each
       gate one gate driver and leaves of up to eight registers. Each
       level is sized so that its stage delay matches the level's median,
       and the drivers and leaves once more towards clk_core's median
       arrival. clk_axi's west-end gate is fed through a chain of
       sg13g2_buf_4 delayed to clk_axi's centre insertion.

Every register thus sits one branch buffer, one gate, one gate driver and
one leaf below its tap. The gate driver is a level that the plan did not
have: sg13g2_slgcp_1, the kit's only clock gate, drives like a
sg13g2_buf_1, and would take 0.17 ns more into six leaves than into one.
The longest trunk stage follows from the fitted Metal5 RC at the slow scale
and the slow table of sg13g2_buf_16, for 0.100 ns of slew. The clock check
also reports each tap's insertion and the trunk's slews.

Each reset port is asserted asynchronously. In wus_reset_sync two flip-flops
with an asynchronous clear release it on the domain's clock, and two ordinary
flip-flops on the same clock follow them, so that assertion is timed too. The
output of the last flip-flop is the domain reset, used as a synchronous reset
everywhere else, for the other domain's view of it, and to hold the domain's
ready and valid outputs low. A domain reset is asserted two edges of its clock
after its port falls and released four edges after its port rises.

While either domain reset is asserted, the receiving side of every toggle
follows the toggle and fires nothing, so a reset of one domain never creates
or loses a command of the other. The minimum reset lengths and what a reset of
one domain does to the other are given in the interface specification.

Full scan covers every flip-flop except the four asynchronous-clear flip-flops
of the two reset synchronizers, because ASAP7 has no scan flip-flop with an
asynchronous clear. There are 16 chains, 15 on clk_core and one on clk_axi,
each balanced within its domain, so no chain crosses clocks. Each chain
starts and ends on its domain's westmost flip-flops, next to the scan ports,
because those flip-flops are port registers. A chain takes one clock gate's
flip-flops at a time, because neighbours on different gated branches need
hold buffers in shift. ``scan_en`` opens every clock gate through its test
enable, and ``scan_mode`` bypasses the reset synchronizers so that the resets
are controlled from the ports. In the functional mode both are held at 0.

Synthesis
---------

Yosys maps each module on its own against the slow-corner Liberty and then
flattens the design, so the name of every cell begins with the instance path
of its unit. ASAP7 maps logic to RVT and LVT cells and flip-flops to LVT. The
scan flip-flops are swapped in after synthesis.

Delay target
~~~~~~~~~~~~

ABC times each module's logic on its own at the slow corner, with a fixed
driver and output load and without placed wires. Its delay target
(``abc_period`` in the kit's settings) is therefore the part of a pipeline
stage that the gates may take: the period less clock-to-Q and setup,
uncertainty, OCV, skew and wire.

.. list-table::
   :header-rows: 1

   * - Item
     - ASAP7
     - SG13G2
   * - clk_core period
     - 1017.25 ps
     - 5425.34 ps
   * - setup uncertainty
     - 30 ps
     - 160 ps
   * - OCV, 5% of a full path
     - about 45 ps
     - about 250 ps
   * - clock skew within a lane
     - 25 ps
     - 100 ps
   * - scan flip-flop clock-to-Q and setup
     - 97 ps (LVT) to 133 ps (RVT)
     - about 750 ps
   * - left for logic and wire
     - 784 ps with RVT, budgeted as 750 ps
     - 4165 ps, budgeted as 4.15 ns
   * - wire, about 15% of that
     - about 100 ps
     - about 0.65 ns
   * - logic alone, the ABC target
     - 650 ps
     - 3500 ps

The wire share is an allowance for wire load and RC at the slow corner, not
a measured figure.

The delay-oriented script (``flow/abc.script``) gives exactly the same
netlist at the derived target as at the whole period: ASAP7 at 650 ps and
1017 ps, and SG13G2 at 3500 ps and 5425 ps, gave byte-identical netlists.
Its mapper cannot reach either target in the large modules and maps their
cones for the least delay. The target only binds a script that recovers area
up to it.

Both kits map with the delay-oriented script. An area-recovering map of
SG13G2 at 3500 ps gave 22% fewer cells at synthesis but 135 ps less slack
and five times the negative slack at placement, so it was not kept (run
record Area mapping on SG13G2).

Cells by unit
~~~~~~~~~~~~~

The tables below count the cells of the synthesized netlist by unit and by
kind. They are generated by ``make size-table LEVEL=wus_asap7`` (or
``wus_sg13g2``), which runs ``scripts/size_table.tcl`` on
``build/LEVEL/synth.v`` and writes ``build/LEVEL/size_table.rst``. The
tables here come from the synthesis at the derived delay targets, whose
netlists are the same as those of commit 12460e4.

The script takes each unit's cells by the instance path at the start of
their names, which the flat netlist keeps because each module is mapped on
its own. No separate hierarchical synthesis is run. The kinds are taken from
the cell type: flip-flops, integrated clock gates, multiplexers, the XOR,
XNOR, majority and adder cells that carry most of the arithmetic, buffers
and inverters, and all other logic. A clock-gate wrapper counts in the row
of the unit that holds it. Each lane is split into its four parts and its
own cells (input and pipeline registers, coherent accumulator, coherent bank
and prefetch). wus_reset_sync is the two reset synchronizers. The top level
holds the read-back multiplexer of the lanes' energies (96 two-input NANDs),
the buffers that synthesis puts where one net drives another directly, and
the tie cells.

ASAP7, 57,128 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Multiplexers
     - XOR, XNOR, majority, adder
     - Buffers, inverters
     - Other logic
     - Cells
     - Area (um2)
   * - wus_intake
     - 1,758
     - 48
     - 0
     - 13
     - 1,778
     - 624
     - 4,221
     - 664.7
   * - wus_noise
     - 391
     - 0
     - 0
     - 529
     - 584
     - 2,043
     - 3,547
     - 433.9
   * - wus_sequencer
     - 344
     - 0
     - 0
     - 159
     - 447
     - 2,561
     - 3,511
     - 420.2
   * - lane 0, wus_refgen
     - 590
     - 16
     - 0
     - 225
     - 251
     - 2,255
     - 3,337
     - 445.3
   * - lane 0, wus_sincos
     - 40
     - 0
     - 0
     - 2
     - 74
     - 522
     - 638
     - 68.5
   * - lane 0, wus_rotator
     - 186
     - 0
     - 0
     - 1,453
     - 508
     - 1,247
     - 3,394
     - 417.5
   * - lane 0, wus_combiner
     - 1,616
     - 32
     - 0
     - 753
     - 1,187
     - 4,604
     - 8,192
     - 1,098.6
   * - lane 0, wus_lane own cells
     - 1,159
     - 17
     - 0
     - 90
     - 428
     - 1,881
     - 3,575
     - 554.1
   * - lane 1, wus_refgen
     - 590
     - 16
     - 0
     - 221
     - 254
     - 2,256
     - 3,337
     - 442.8
   * - lane 1, wus_sincos
     - 40
     - 0
     - 0
     - 2
     - 78
     - 522
     - 642
     - 69.7
   * - lane 1, wus_rotator
     - 186
     - 0
     - 0
     - 1,453
     - 508
     - 1,247
     - 3,394
     - 417.5
   * - lane 1, wus_combiner
     - 1,616
     - 32
     - 0
     - 743
     - 1,167
     - 4,587
     - 8,145
     - 1,093.9
   * - lane 1, wus_lane own cells
     - 1,159
     - 17
     - 0
     - 97
     - 431
     - 1,843
     - 3,547
     - 552.5
   * - wus_detector
     - 1,028
     - 1
     - 0
     - 220
     - 1,054
     - 2,169
     - 4,472
     - 606.8
   * - wus_axi_slave and wus_regs
     - 750
     - 72
     - 0
     - 0
     - 809
     - 1,408
     - 3,039
     - 428.9
   * - wus_reset_sync
     - 8
     - 0
     - 0
     - 0
     - 6
     - 6
     - 20
     - 3.7
   * - top level
     - 0
     - 0
     - 0
     - 0
     - 19
     - 98
     - 117
     - 10.0
   * - total
     - 11,461
     - 251
     - 0
     - 5,960
     - 9,583
     - 29,873
     - 57,128
     - 7,728.6

SG13G2, 57,061 cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Multiplexers
     - XOR, XNOR, majority, adder
     - Buffers, inverters
     - Other logic
     - Cells
     - Area (um2)
   * - wus_intake
     - 1,758
     - 48
     - 76
     - 11
     - 66
     - 483
     - 2,442
     - 93,601
   * - wus_noise
     - 391
     - 0
     - 4
     - 476
     - 428
     - 1,919
     - 3,218
     - 44,633
   * - wus_sequencer
     - 344
     - 0
     - 97
     - 137
     - 433
     - 3,030
     - 4,041
     - 49,310
   * - lane 0, wus_refgen
     - 590
     - 16
     - 0
     - 218
     - 408
     - 2,292
     - 3,524
     - 55,003
   * - lane 0, wus_sincos
     - 40
     - 0
     - 0
     - 4
     - 56
     - 524
     - 624
     - 6,931
   * - lane 0, wus_rotator
     - 186
     - 0
     - 0
     - 747
     - 490
     - 2,804
     - 4,227
     - 44,973
   * - lane 0, wus_combiner
     - 1,616
     - 32
     - 3
     - 483
     - 935
     - 5,022
     - 8,091
     - 136,492
   * - lane 0, wus_lane own cells
     - 1,159
     - 17
     - 19
     - 101
     - 443
     - 1,932
     - 3,671
     - 78,320
   * - lane 1, wus_refgen
     - 590
     - 16
     - 0
     - 216
     - 398
     - 2,344
     - 3,564
     - 55,097
   * - lane 1, wus_sincos
     - 40
     - 0
     - 0
     - 2
     - 53
     - 523
     - 618
     - 6,983
   * - lane 1, wus_rotator
     - 186
     - 0
     - 0
     - 747
     - 490
     - 2,804
     - 4,227
     - 44,973
   * - lane 1, wus_combiner
     - 1,616
     - 32
     - 3
     - 489
     - 933
     - 4,990
     - 8,063
     - 136,324
   * - lane 1, wus_lane own cells
     - 1,159
     - 17
     - 19
     - 101
     - 443
     - 1,928
     - 3,667
     - 78,300
   * - wus_detector
     - 1,028
     - 1
     - 5
     - 120
     - 413
     - 2,540
     - 4,107
     - 77,260
   * - wus_axi_slave and wus_regs
     - 750
     - 72
     - 90
     - 0
     - 211
     - 1,721
     - 2,844
     - 55,793
   * - wus_reset_sync
     - 8
     - 0
     - 0
     - 0
     - 2
     - 6
     - 16
     - 486
   * - top level
     - 0
     - 0
     - 0
     - 0
     - 19
     - 98
     - 117
     - 909
   * - total
     - 11,461
     - 251
     - 316
     - 3,852
     - 6,221
     - 34,960
     - 57,061
     - 965,389

Flip-flops are 11,461 on both kits, 20% of the cells, and take 43% of the
ASAP7 cell area and 58% of the SG13G2 cell area (``sg13g2_dfrbpq_1`` is
49 um2, its scan twin 63.5 um2). The banks of the specification hold 6,624
of them: the symbol banks, and in each lane the coherent, pair and energy
banks and the Gold state. The rest hold the registers, the configuration
copies and the pipeline. Every bank entry has its own clock gate, 251 gates
in all. The combiner is the largest part of a lane, with the pair and
energy banks and a 24-bit squarer. The rotator's four 16 x 10 products and
the noise unit's RE power show as XOR and majority cells. ASAP7's
flip-flops have only an inverted output (``DFFHQNx1``). 9,462 of its 9,577
buffers and inverters are ``INVx1`` cells, and 6,375 of those invert a
flip-flop's output.

Floorplan
---------

The long axis runs east to west. The core is sized at 58% utilization of the
synthesized cell area with scan flip-flops, and the die keeps a 6:1 (ASAP7) or
4:1 (SG13G2) ratio. The RE stream enters on the south edge, facing the FFT.
AXI4-Lite, decision and interrupt leave on the north edge, and clocks, resets
and scan on the west end.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - west end
     - clock entry, reset synchronizers, scan ports
   * - lane 0 (and lane 1 at four lanes)
     - lane pipeline on its inner side, banks spread outward
   * - center
     - intake, noise and sequencer on the south band under the ``re_`` pins,
       detector, AXI slave and registers on the north band
   * - lane 1 (lanes 2 and 3 at four lanes)
     - mirror of lane 0

The RE broadcast thus travels at most half the die, and no bus crosses the die
twice. Signals route on M1 to M7 (ASAP7) and Metal1 to Metal5 (SG13G2). The
ASAP7 grid has M1 and M2 rails, M8 straps along the long axis and M9 straps
across it, with the supply pins on M9, and no straps on M3 to M7, which are
left to signals. The M9 straps are 1.6 um wide, and a VSS and a VDD strap
alternate every 2.7 um, because at 5.4 um the single-cut stacks left a worst
static drop 43% above that of the M5 and M6 straps they replace, and at 2.7 um
28% below it. The M8 straps are 0.32 um wide, each centered on a rail of its
own net, with a VSS and a VDD strap 19 rows apart every 10.8 um. A rail is
joined by a single-cut via stack wherever it passes under an M9 strap of its
net, and under an M8 strap of its net where that strap crosses an M9 strap. An
M8 strap leaves 0.09 um to the pads of the other net's stacks on the rails
beside it, because a stack to M9 cannot pass through the other net's M8. Each
pad of a stack is one track wide, lies on its layer's track and is stretched
along the layer to the layer's minimum area: at least 40 nm long on M3, 84 nm
on M4 and M5, 70 nm on M6 and M7 and 190 nm on M8. A stack thus takes one track
of M3, M5 and M7 over that length, where a pad filled across the strap's width
would take the whole width. The SG13G2 grid has Metal1 rails, Metal5 straps
along the long axis and TopMetal1 straps across it, with the supply pins on
TopMetal1 and nothing on TopMetal2, which is left to the chip. The static IR
drop is at most 3% (ASAP7) and 2% (SG13G2) of the supply.

Each region is a placement fence sized by the padded cell area of its units,
so every fence starts at the same density. The center is split into two
bands, each sized the same way, because a single center fence left its
middle empty and packed its corners.

The outline was fixed at RTL freeze, from the first synthesis with scan
flip-flops at 58% utilization.

Spare cells stand in clusters on a regular grid over the core, placed after
global placement on fixed sites, so that a fix in metal alone finds gates
within a short wire of any point. Every gate input is tied to its cluster's
own tie cells and every output is open. Spare flip-flops are clocked from
free-running leaves of the tree and have their data tied. Spare gates and
ties are kept from repair, stay out of the scan chains and are not swapped by
the leakage-recovery ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Cluster
     - Farthest core point
   * - wus_asap7
     - 13 x 2
     - 4 flip-flops, 4 NAND2, 4 NOR2, 4 inverters, 2 AOI22, 2 OAI21,
       2 XOR2, 2 selects (AO22 and an inverter), 2 buffers, a tie pair; LVT
     - 25 um
   * - wus_sg13g2
     - 10 x 3
     - 2 flip-flops, 4 NAND2, 4 NOR2, 4 inverters, 2 AOI22 (with an
       inverter, a select), 2 OAI21, 2 XOR2, 2 buffers, a tie pair
     - 260 um

In a lane the spare flip-flops hang on clk_core. In the center half of each
cluster's flip-flops hang on clk_core and half on clk_axi, because a fix
that holds a clk_core event for the register file needs both.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Cell area with scan flip-flops
   * - wus_asap7
     - 307.80 x 51.30
     - 305.64 x 49.14
     - 8,621 um2
   * - wus_sg13g2
     - 2862.08 x 715.52
     - 2842.08 x 695.52
     - 1,135,421 um2

Every stage from placement on times the design with the wire capacitance of
each corner scaled as the sign-off extraction scales it (1.12 at the SG13G2
slow corner and 0.88 at its fast corner, 1.0 on ASAP7). On SG13G2 the
layers' resistance and capacitance are fitted to the sign-off extraction of
a routed build (``make fit-rc``, which writes ``flow/sg13g2_rc.tcl``),
because the kit's settings give Metal5 half its extracted capacitance and
the global router puts long nets there. ASAP7 keeps the kit's settings,
which lie within 12% of its fit. SG13G2 wires longer than 300 um get
repeaters at every repair, because repair cannot buffer a net with one load
and the kit's 4-input gates come in one size. The fit and its effect are
recorded in the run record Wire RC against the sign-off extraction.

RTL freeze
----------

The RTL was frozen at commit b5b8599, with LANES = 2 on both kits. From
there on an RTL change needs a reason from a report, a review or a failing
test, and the change names it.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9b2d081
     - The sequencer decodes the bank and RE index a cycle ahead into 48
       registered word selects, and ORs the selected words.
     - Sign-off timing of the first full pass: -254.4 ps at SS from
       ``u_sequencer.address_bank``, which selected all 1,536 bits of both
       banks, and -74 ps from ``address_k`` after a trial that chose the
       bank last.
   * - 9b2d081
     - Each lane's ``energy_hyp`` is formed from ``slot_k4`` without
       flip-flops.
     - The sign-off command's RTL proof: ``u_detector.node_hyp[10]``
       differed through ``energy_hyp[5]``, a flip-flop that held a constant
       lane bit and that synthesis removed.
   * - 5aab866
     - Each lane's combiner registers the ENERGY read slot on the ungated
       clk_core before its bank read, and the register file loads ENERGY
       read data and the core-reset response one clk_axi edge later. Other
       reads keep their timing, so a read and a write accepted together
       still return the value from before the write.
     - Sign-off timing of the second full pass: -31.2 ps at SS from
       ``u_axi_slave.read_address[1]`` in the center to the lane 0
       combiner's ``read_energy[31]``, through the 16:1 energy read, in one
       clk_core period.
   * - be0b19b
     - ``ID`` takes its bits 7:0 (``METAL_REVISION``, 0x00) from eight tie
       cells in the kit wrapper ``wus_revision``, each with a tie cell of the
       other value beside it, and bits 15:8 (``BASE_REVISION``) read 0x01.
       The register still reads 0x5755_0100.
     - The hand-off review found that the block had no way to mark a
       metal revision: synthesis folded the constant into the read logic,
       so a change in metal alone could not be told apart.
