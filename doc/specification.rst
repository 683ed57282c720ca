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
mode in use changes (a write to CONFIG while idle, an AXI reset while idle, or
a START whose copy differs), the intake becomes not aligned, because the RE
count of the current symbol no longer fits. Software therefore writes CONFIG
before the subframe that precedes the window.

Detection window
----------------

The core receives ``CTRL.START`` one or two core cycles after the AXI write is
accepted. If a window is pending or open (``STATUS.BUSY``), START is ignored.
Otherwise the core copies ``CONFIG``, ``FREQ``, ``ROOT`` and ``THRESHOLD`` into
its own registers and the window becomes pending. A write accepted after the
START write therefore never changes the window that START opens.

A pending window opens at the first RE accepted while the intake is aligned and
at k = 0, l = 0, so every window starts at a subframe boundary. REs accepted
outside an open window are discarded, but their markers are still tracked.
The window's subframes are counted c = 1, 2, 3, and so on. At the opening
every energy entry reads 0 until its first pair completes.

The window closes at a detected, absent or error decision. ``CTRL.STOP``
requests the close: the next decision reports absent unless it is detected or
error, and closes the window. STOP has no effect while no window is pending
or open, and a STOP that arrives while the window is pending cancels it
without a decision.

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
subframes before it are decided. Its REs after the error are discarded, and it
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
clk_core to clk_axi is a sticky flag that the AXI side clears. Their clock
trees are balanced to the same insertion delay at the crossing registers.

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
each balanced within its domain, so no chain crosses clocks. ``scan_en`` opens
every clock gate through its test enable, and ``scan_mode`` bypasses the reset
synchronizers so that the resets are controlled from the ports. In the
functional mode both are held at 0.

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
