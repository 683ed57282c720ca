Tricot-WUS verification
=======================

Reference model and test cases
------------------------------

The reference model in ``model/wus_model.py`` computes, for one RE stream and
one configuration, every decision that the block reports and the energies that
you read back after the last one. It follows the specification step by step in
integer arithmetic: the intake's framing and alignment, the window opening at a
subframe boundary, the Gold sequence started afresh per hypothesis and
subframe, the Zadoff-Chu phase, the derotation, the sine and cosine table,
the rounded products, the saturating coherent and pair sums, the provisional
energy at odd counts, the clamped energy term, the energy and noise sums, the
threshold rules, framing errors and the energy read-back. The sine and cosine
table is built from the floating-point functions with rounding away from zero,
and the model refuses to load if any entry lies within 1e-6 of a tie.

The model knows nothing of LANES or of clock cycles. It states what leaves the
block, not when. It does not model STOP, resets, the AXI slave or the
interrupt, so the testbench checks those against the interface specification
directly.

Where the specification leaves a result open, the model takes these readings:

* An error decision reports the count c of the subframe that holds the
  framing error, and ``BEST_ENERGY`` and ``NOISE`` read 0 with it, as the
  group and offset do.
* The RE that breaks the framing does not align the intake again, even when
  it carries ``re_subframe_last``. No case depends on this.
* Every case assumes that the mode in use at its START equals its own mode.
  While idle the intake frames with the live ``CONFIG.MODE``, so the
  testbench writes CONFIG before the case's preamble.

Running the model
~~~~~~~~~~~~~~~~~

You run a case through the model, and compare the result with the case files,
with::

   python3 model/wus_model.py run saturation

To follow one hypothesis through one window subframe, for comparison with a
waveform, you print every RE's sequence index m, n, q, Z, d, R, P, C, S, the
four rounded products, the rotated RE x and the running coherent sum with::

   python3 model/wus_model.py trace nbiot --hyp 18 --subframe 3

``python3 model/test_model.py`` runs the model's own checks in under a second.
They compare the Gold sequence with a bit-serial shift register, the
Zadoff-Chu phase with the complex exponential, and the table with its
quarter-wave symmetry. They also confirm that a planted WUS gives the largest
energy at its own hypothesis, that the pair sum (-2^23, -2^23) gives the term
2^32 - 1, that a tie goes to the lowest hypothesis, and that a mode change at
START delays the window by a subframe.

Generating the cases
~~~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py`` writes every case into ``tests/cases/`` from
the model. A planted WUS of hypothesis h in window subframe c is

   y(m) = round(A · w(m) · exp(j·2π·R/1024)) + noise

where w(m) is the reference of h for subframe c, R is the derotation phase of
the RE's symbol, and the noise is Gaussian with a fixed seed per case. Each
component is rounded and clipped to 16 bits. The other hypotheses see the
signal as a mismatch. The amplitude, noise and thresholds of each case are set
so that its outcome below occurs, and the generator asserts that outcome, so a
change of the model or the generator that loses it stops the generation.

``python3 model/gen_cases.py --check`` regenerates the cases into a scratch
folder and fails if any file differs from ``tests/cases/``. Run it after every
change to the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - D
     - Planted h
     - REs
     - Outcome
   * - ltem_workload
     - LTE-M
     - 8
     - 9
     - 1848
     - continue at c = 1 to 4, detected at c = 5, one subframe follows the
       closing one
   * - ltem_paced
     - LTE-M
     - 4
     - 27
     - 792
     - detected at c = 2, with both FREQ steps nonzero and roots from 131 on
   * - nbiot
     - NB-IoT
     - 6
     - 18
     - 528
     - detected at c = 3
   * - group_GG_OO
     - NB-IoT
     - 1
     - 4·GG + OO
     - 264 each
     - detected at c = 1 with group GG and offset OO
   * - absence_early
     - NB-IoT
     - 8
     - none
     - 396
     - absent at c = 2 by the absence threshold
   * - duration_1
     - NB-IoT
     - 1
     - 6, weak
     - 264
     - absent at c = 1
   * - duration_3
     - NB-IoT
     - 3
     - 6, weak
     - 528
     - absent at c = 3
   * - detect_count_1
     - NB-IoT
     - 4
     - 23
     - 264
     - detected at c = 1
   * - saturation
     - NB-IoT
     - 4
     - 13
     - 660
     - detected at c = 4 with ``BEST_ENERGY`` 0xFFFFFFFF
   * - saturation_even
     - NB-IoT
     - 4
     - 22
     - 660
     - as saturation, on an even hypothesis
   * - stream_error_symbol
     - NB-IoT
     - 4
     - 2
     - 527
     - error at c = 2 (symbol 4 one RE short), one good subframe follows
   * - stream_error_subframe
     - LTE-M
     - 4
     - 31
     - 1056
     - error at c = 1 (``re_subframe_last`` missing), two good subframes
       follow
   * - late_start
     - NB-IoT
     - 3
     - 30
     - 528
     - START in the middle of a subframe, window opens at the next boundary,
       detected at c = 2

In the saturation case, the first pair holds full-scale noise. The third
subframe drives the coherent sum of hypothesis 13 to (-2^23, -2^23) and then
back by 40 REs at the opposite phase, so its value is right only if the sum
saturates at every RE. The fourth subframe stays at the rail, so the pair sum
is (-2^23, -2^23), its term is clamped to 2^32 - 1, and the energy sum
saturates. saturation_even builds the same stream for hypothesis 22, because
at two lanes the odd and the even hypotheses are summed in different lanes.

Case files
~~~~~~~~~~

A case is one detection window in one RE stream, in four files of hex words,
one word per line, each file beginning with a ``//`` line for
``$readmemh``. The configuration file ``NAME.cfg.hex`` holds 32 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - CONFIG
   * - 1
     - FREQ
   * - 2 to 9
     - ROOT[0] to ROOT[7]
   * - 10 to 25
     - THRESHOLD[0] to THRESHOLD[15]
   * - 26
     - START_AT, the index of the first RE that is offered after START
   * - 27
     - number of REs in the stream
   * - 28
     - number of decisions
   * - 29
     - LAST, the index of the last RE that must be offered
   * - 30
     - planted hypothesis h, or 0xFFFFFFFF for none
   * - 31
     - OPEN_AT, the index of the RE at which the window opens

``NAME.re.hex`` holds one 34-bit word per RE, with ``re_subframe_last`` in
bit 33, ``re_symbol_last`` in bit 32 and ``re_data`` in bits 31 to 0.
``NAME.dec.hex`` holds three words per decision: the ``DECISION`` value,
``BEST_ENERGY`` and ``NOISE``. ``NAME.energy.hex`` holds ENERGY[0] to
ENERGY[31] as read after the last decision.

Every stream begins with a whole preamble subframe before START_AT, so the
intake is aligned at START whatever it saw before, provided the mode does not
change at START. Write the case's CONFIG before you offer the preamble: while
idle the intake frames with the live mode, so the preamble aligns it in the
case's mode.

Write START once RE START_AT - 1 has been accepted, and wait until
``STATUS.BUSY`` reads 1 before you offer RE START_AT. An earlier START can
open the window at an earlier boundary. Offer the stream at least up to
LAST, and keep offering it until the last decision has been seen. LAST is the
last RE of the closing subframe, except after an error decision, where it is
the end of the stream so that the good subframes behind the error are seen to
give no decision. A stream that stops inside a subframe leaves the next
case's preamble to realign the intake, which sets
``IRQ_STATUS.STREAM_ERROR``.

Testbench
---------

The self-checking testbench ``tb/wus_tb.sv`` (top module ``wus_tb``) drives
``wus_top`` through its ports only, plays the cases above, and compares
everything that the block reports with them. It is built by Verilator with
``--binary --timing`` and runs from the project's root, once for each test::

   verilator --binary --timing -Wno-fatal --top-module wus_tb <RTL files> tb/wus_tb.sv
   obj_dir/Vwus_tb +test=workload +period_ns=1.01725

``+period_ns`` sets the clk_core period (1.01725 for ASAP7, 5.42534 for
SG13G2). clk_axi runs at twice that period with its rising edges on those of
clk_core. The bench drives every input a fifth of a clk_core period after an
edge and samples the outputs at the edge. Each run prints one line per case or
phase, ends with a ``SUMMARY`` line that counts what it checked, and then
prints ``BENCH PASS``. The first mismatch stops the run with ``BENCH FAIL``, the
case, the decision index, and the expected and received values. A watchdog
stops any run that passes 400,000 clk_core cycles, three times the longest
run.

Case playback
~~~~~~~~~~~~~

For each case the bench writes CONFIG, FREQ, ROOT and THRESHOLD, offers the
REs before START_AT, writes START, and waits until ``STATUS.BUSY`` reads 1. It
also checks that ``STATUS.ALIGNED`` reads 1 at that point, and that BUSY is set
in every read issued at least six clk_core cycles after the START write was
accepted. It then offers the rest of the stream up to LAST, and beyond LAST
until the final decision has been seen and a subframe has ended, so that the
intake stays aligned for the next case. CONFIG is written before the preamble,
so a change of mode never delays the window.

At every ``dec_valid`` the bench compares ``dec_status``, ``dec_group`` and
``dec_offset`` with the case, and measures the clk_core cycles from the
acceptance of that window subframe's last RE. It then reads ``IRQ_STATUS`` until
the decision's flags are set (DECISION, WINDOW_END for a closing decision,
STREAM_ERROR for an error), reads DECISION, BEST_ENERGY and NOISE, and clears
the flags. After the final decision it reads all 32 ENERGY registers. It then
waits one symbol's processing plus 160 cycles past the last RE it offered, and
checks that no further decision came and that BUSY reads 0.

Monitors run through every run. They check that an R or B beat stays on the
port with the same data until its handshake, that each read gives exactly one
R beat and each write exactly one B beat, that no second transfer is accepted
while one is outstanding, that ``irq`` stays low while IRQ_ENABLE is 0, and that
the ``dec_`` fields hold from one decision to the next.

A further monitor requires ``re_ready`` high at every clk_core edge at which
no window is open, whatever the lanes are still doing. A window is open from
the cycle in which the source first offers its RE OPEN_AT until the
``dec_valid`` of its detected, absent or error decision, or until a core
reset. A pending window is not open, so ``re_ready`` must also stay high
between START and RE OPEN_AT. The monitor allows two exceptions and no more:

* The edge that shows the closing ``dec_valid``. ``re_ready`` comes from a
  flip-flop that was loaded before the decision was known, so it must be high
  from the next edge on.
* The edges of the core reset, from the third after ``rst_core_n`` falls to
  the fourth after it rises, where the interface requires ``re_ready`` low.
  The first two edges after the fall are checked, because the domain reset
  is not yet asserted there.

Without the first exception the absence run fails, and with the second one
edge shorter at either end the reset_core and reset_both runs fail. The
random traffic ahead of a reset writes START and STOP at random, so no case
file says where its windows open. The monitor therefore pauses from the start
of that traffic until the core reset that follows it, and a run fails if the
monitor is still paused at its end. The ``SUMMARY`` line counts the edges
checked, about 224,000 over the twelve runs.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it checks
   * - ``workload``
     - ltem_workload
     - An always-valid source after START. Every decision and the energies.
       Prints the three figures below and requires every steady-state symbol
       interval to equal SLOTS·N and every decision latency to stay within
       SLOTS·N + 128. A filler subframe follows the stream without a gap,
       so that the next subframe starts while the lanes still work on the
       closed window, and ``re_ready`` must stay high.
   * - ``paced``
     - ltem_paced
     - A fixed-seed random source: valid about five cycles in eight, dropped
       without a handshake, and gaps of up to 600 cycles.
   * - ``nbiot``
     - nbiot, late_start
     - NB-IoT decisions. In late_start, START comes 70 REs into a subframe and
       the decisions match only if the window opens at OPEN_AT.
   * - ``groups``
     - the 32 group cases
     - Played back to back, every fifth from the paced source. Each detects
       its own group and offset at c = 1, with every energy.
   * - ``absence``
     - absence_early, duration_1, duration_3, detect_count_1
     - Early absence, windows of one and three subframes, detection at c = 1.
       In a replay of duration_3, new CONFIG, FREQ, THRESHOLD and a START
       written during the window change nothing. In another replay, STOP
       after the first decision makes the second absent and closes the window.
       STOP, and START with STOP, change nothing while idle and cancel a
       pending window without a decision. duration_1 and absence_early are
       replayed with T_det or T_abs of THRESHOLD[0] at the edge of the first
       decision and one step past it, computed from its E_max and W, and
       the outcome must follow the exact 48-bit comparison.
   * - ``saturation``
     - saturation, saturation_even
     - The clamped term and saturated energies, bit for bit.
   * - ``errors``
     - stream_error_symbol, stream_error_subframe, nbiot, detect_count_1
     - The error decision with STREAM_ERROR set, no decision from the good
       subframes behind the error, ALIGNED set again after them, and a
       correct detection in the next case. In nbiot the source holds back
       the last RE of the first window subframe until the lanes are idle,
       and the RE after it breaks the framing in the next cycle. The first
       decision must continue at the ports, and the error decision at c = 2
       follows it at once with BEST_ENERGY, NOISE and every energy 0.
   * - ``axi``
     - absence_early
     - Reset value of every register. Every WSTRB pattern on every read-write
       register, with random bits 1 and 0 of the address. Read-only registers
       and CTRL with byte 0 disabled ignore writes and answer OKAY. All 957
       unmapped words answer SLVERR and read 0. Ready is held high, held low
       for 12 cycles, or random, and AW and W arrive in either order or
       together. Then, after absence_early, a read meets a write on every
       register class (see Reads that meet writes below).
   * - ``irq``
     - duration_3, detect_count_1
     - STREAM_ERROR from a framing error outside a window. DECISION and
       WINDOW_END from every decision. Masking by IRQ_ENABLE, the level, and
       write-1-to-clear, including with byte 0 disabled. ``irq`` follows each
       write within three clk_core cycles of its B response. A
       write-1-to-clear of STREAM_ERROR is swept from 6 cycles before to 16
       cycles after the framing error.
   * - ``reset_core``
     - nbiot, group cases
     - The core reset at its minimum length inside a window, with the source
       still offering. At 10, 50 and 90 percent of the period after an edge,
       with ``re_valid`` held. After random traffic. At 0 to 5 clk_core cycles
       after the START write's acceptance, each followed by a full case. A
       1,200-cycle reset during which the energies, DECISION, BEST_ENERGY and
       NOISE answer SLVERR with 0, STATUS.CORE_RESET reads 1, the other
       registers keep their values, and START is answered OKAY and lost.
   * - ``reset_axi``
     - nbiot, group cases
     - The AXI reset at its minimum length at 10, 45 and 90 percent of the
       AXI period, with a read and a write waiting for their responses and
       with AR, AW and W held, and ``irq`` high before it. Two AXI resets
       inside an NB-IoT window, the second held across a decision whose flags
       must be lost. The reset falling from 4 cycles before to 6 cycles after
       the START write's planned acceptance. AXI resets after odd and even
       numbers of START and STOP writes, with no window and with a pending
       one.
   * - ``reset_both``
     - nbiot
     - Both resets at the AXI minimum length inside a window, at three
       phases with every request held, and after random traffic, then a full
       case.

Every reset is checked at the ports as the interface specification gives
it. ``re_ready``, ``dec_valid``, every AXI ready and valid, and ``irq`` (for the
AXI reset) are low at every edge from the third after the port falls to the
fourth after it rises. Requests held through the reset are accepted at the
fifth. A read issued so that it is accepted in the first AXI cycle after a
core reset ends gets OKAY and 0. After each reset the bench checks the
registers, the energies and BUSY, and the next case must decide bit for bit.

Reads that meet writes
~~~~~~~~~~~~~~~~~~~~~~

The interface specification requires that a read accepted in the same cycle
as a write returns the value from before the write. The ``axi`` run holds
every register class of the register map to this rule. It first plays
absence_early, so that DECISION, BEST_ENERGY, NOISE and all 32 energies hold
the nonzero values of a closed window, and then drives AR, AW and W itself
with both response ready inputs held high. In a meeting, AR is accepted at
the clk_axi edge that completes the write: with AW and W together, with W
after AW was accepted an edge earlier, or with AW after W. The bench also
offers the read at the AXI edge after the write's acceptance, where it must
return the new value, and the write at the edge after the read's acceptance,
where the read must return the old value. A meeting that is not accepted at
one edge fails the run, as does a wrong read value, a wrong response on
either channel, or a wrong register value afterwards. The interface lets the
slave hold a ready low, so a read planned one cycle from a write only has to
keep its order. The run counts those that came at the next edge, and fails
if none did.

.. list-table::
   :header-rows: 1

   * - Class
     - Registers
     - Write that meets the read
     - Read returns
     - Checked afterwards
   * - Read-only, core domain
     - DECISION, BEST_ENERGY, NOISE, ENERGY[0] to ENERGY[31]
     - the inverted value to the same address, at the edge in one of the
       three orders and one cycle before and after; a random THRESHOLD[i]
       value at the edge
     - the value of the case, OKAY
     - the value of the case; THRESHOLD[i] holds the new value
   * - Read-write, AXI domain
     - CONFIG, FREQ, IRQ_ENABLE, ROOT[0] to ROOT[7], THRESHOLD[0] to
       THRESHOLD[15]
     - a random value at the edge in each of the three orders, and with
       random WSTRB bits low; a random value one cycle before and after
     - the old value, and the new value one cycle after the write
     - the written fields and bytes
   * - Write-one-to-clear
     - IRQ_STATUS, with STREAM_ERROR set by a framing error
     - 0; STREAM_ERROR with byte 0 disabled; STREAM_ERROR with AW and W
       together, with AW early, and one cycle before and after
     - STREAM_ERROR set, and 0 one cycle after the clear
     - STREAM_ERROR cleared only by a clear whose byte is enabled
   * - Read-only, AXI domain
     - ID, CAPABILITY, STATUS
     - the inverted value to the same address, at the edge in each order and
       one cycle before and after
     - the value, OKAY
     - the value
   * - Command
     - CTRL, with reads of CTRL, STATUS, DECISION and ENERGY[17]
     - START, STOP, and STOP with byte 0 disabled, while no window is open
     - CTRL 0; STATUS as before the command, so BUSY 0 at the edge of START
       and 1 at the edge of STOP; the core value
     - STATUS six clk_core cycles after the write, with BUSY set by START and
       cleared by STOP on the pending window, and no decision
   * - Unmapped
     - 0x02C, 0x03C, 0x060, 0x0C0, 0xFFC
     - a write to the same address, at the edge and one cycle before and
       after; a FREQ write at the edge of an unmapped read; an unmapped write
       at the edge of a FREQ or ENERGY read
     - 0 with SLVERR for an unmapped read, the value with OKAY for a mapped
       one; B is SLVERR for an unmapped write and OKAY for FREQ
     - FREQ holds the mapped write's value

The run ends by reading every core value and read-write register again, and
prints what it checked: at two lanes, 218 meetings at one edge, and 144 reads
one AXI cycle after or before a write, all of them at the next edge.

The case passed in the ``axi`` run on both levels, with
``signoff run signoff/wus_asap7.toml --only bench,coverage`` and the same for
wus_sg13g2, on the RTL of commit a8634c7. Line and branch coverage stayed at
100% and 99.5%, and the twelve runs took 6.4 s of simulation. It was seen to fail on two bad
inputs, each a bench that expected the wrong value in one meeting. With the
CONFIG read expected to return the written value, the run stopped with
``read of 0x010 at the edge of a write of 0x312688e5 (WSTRB 1111) to 0x010
gives 0x000c0700 with response 0, expected 0x01260801``. With the STATUS read
expected to show BUSY at the edge of START, it stopped with ``read of 0x00c
at the edge of a write of 0x00000001 (WSTRB 1111) to 0x008 gives 0x00000000
with response 0, expected 0x00000001``.

Figures
~~~~~~~

The workload run prints these figures for the sign-off goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - RTL, two lanes
   * - ``symbol_cycles``
     - largest interval between accepted symbol ends inside the window, from
       the third symbol on
     - 384
   * - ``decision_cycles``
     - largest interval from a window subframe's last RE to its
       ``dec_valid``, over every decision of the run
     - 429
   * - ``lanes``
     - LANES from the CAPABILITY register
     - 2

The twelve runs take about 6 s of simulation together in the sign-off
command's build.

Mutants
~~~~~~~

The sign-off command's mutant check was run with its default draw and with
``--seed 2``::

   signoff run signoff/wus_asap7.toml --only mutants,coverage --out build/mutants_work
   signoff run signoff/wus_asap7.toml --only mutants --seed 2 --out build/mutants_work_s2

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - Caught, all modules
     - Caught, control logic
   * - default
     - before
     - 27 of 30
     - 15 of 20
   * - default
     - now
     - 29 of 30
     - 17 of 20
   * - seed 2
     - before
     - 24 of 30 (below the bar of 26)
     - 18 of 20
   * - seed 2
     - now
     - 27 of 30
     - 18 of 20

Both draws were run again on ASAP7 after the ENERGY read change of 5aab866,
and the default draw on SG13G2 with bench and coverage. They gave the same
figures and survivors, and the lines below are those of that change. The
SG13G2 default draw numbers the slot_k1 survivor 4 instead of 5.

Each survivor of the earlier bench is listed below with the test that now
catches it, or the reason why none can. Numbers are those of
``mutants/mutants.csv`` in the draw given.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Outcome
   * - default, 6
     - wus_detector.sv:141, bit 12 of E_max inverted in the byte compare
       against T_det·W
     - Caught by ``absence``. With T_det one past the edge, duration_1
       compares E_max 0x000BEF82 with 0x000BEF93, and the mutant reports
       detected instead of absent.
   * - default, 20
     - wus_detector.sv:367, bit 9 of the partial product stuck at 1 in
       T_det·W
     - Caught by ``absence``. With T_det at the edge, the product grows past
       E_max of duration_1, and the mutant reports absent instead of
       detected.
   * - default, 91
     - wus_intake.sv:402, the pending-window term of the ready look-ahead
       inverted
     - Caught by ``workload``. The mutant holds ``re_ready`` low for the last
       RE of the filler subframe's first symbol, outside any window, until
       the lanes near the end of the closed window's last symbol.
   * - default, 97
     - wus_intake.sv:495, the second entry of the subframe-record queue never
       written
     - Caught by ``errors``. The error record behind the first subframe's
       record goes through the second entry, and the mutant reports a stale
       record (DECISION 0x001F0003 instead of 0x00020003).
   * - default, 5
     - wus_combiner.sv:152, bit 2 of lane 1's slot_k1 inverted
     - None possible. The inverted output also feeds the register's hold
       path, so the bit toggles at every pipeline edge while it holds.
       Exactly three edges pass from the load to the only read, so the read
       sees the value loaded.
   * - default, 101
     - wus_intake.sv:331, the symbol bank's count written in every cycle
       except at the symbol's first write
     - None possible. Only the entry of the bank that is written next is
       rewritten, with the count of the subframe being written. At the
       symbol's last RE that is the count it would have stored at its first,
       and the sequencer has taken a full bank before the write pointer
       returns to it.
   * - default, 103
     - wus_noise.sv:131, the core reset of noise_push removed
     - None possible. The reset clears the noise pipeline's valid flags at
       its first edge, so the push is 0 from the second edge on, and the
       record queue is cleared at every edge of the reset. The domain reset
       lasts at least four clk_core cycles. The proof treats the reset as a
       free input that may last one cycle.
   * - default, 107
     - wus_intake.sv:435, the open-window term of the ready look-ahead
       inverted while the intake is not aligned
     - None possible. The mutant differs only when an RE is taken while the
       window is idle, pending or closing after a framing error, the intake
       is not aligned, and the symbol bank that is written next is still in
       use. That bank is in use only while both banks are, from the end of a
       written symbol until the lanes finish the symbol before it. Only an
       open window writes a bank, and during that span it takes no RE,
       because the next symbol has no free bank, so no framing error can
       end it there. A decision leaves 20 cycles after the lanes finish the
       subframe's last symbol, but both banks are in use again only when the
       lanes near the end of the next symbol, at least SLOTS·N - N - 4 cycles
       after they start it. The window therefore never
       leaves the open state with that bank in use, and the mutant survives
       the ``re_ready`` monitor in every run.
   * - seed 2, 1
     - wus_combiner.sv:246, lane 0's energy saturation select stuck at 0
     - Caught by ``saturation``. saturation_even saturates hypothesis 22 in
       lane 0, and the wrapped energy loses the detection at c = 4.
   * - seed 2, 3
     - wus_detector.sv:368, the multiplier bit of T_abs·W inverted in the low
       half of the sum
     - Caught by ``absence``. With T_abs one past the edge, absence_early must
       be absent at c = 1, and the mutant continues.
   * - seed 2, 20
     - wus_intake.sv:489, the error flag of the queue's first entry lost
       while a record waits
     - Caught by ``errors``. The error record waits behind the first
       subframe's decision, and the mutant turns it into a record without
       error, so the error decision never comes.
   * - seed 2, 9
     - wus_clock_gate.sv:10, clock inverted at the clock gate of lane 1's
       coherent entry 8
     - None possible in simulation. The entry is written at the falling edge
       of its write cycle with the same data, because the enable and the sum
       change only at rising edges, and the entry is read (SLOTS - 1)·N + 1
       cycles later at the earliest. The change matters only for timing.
   * - seed 2, 15
     - wus_intake.sv:424, bit 3 of LAST_SYMBOL inverted in the ready
       look-ahead (10 becomes 2)
     - None possible. It changes the look-ahead only while a window is
       pending, the intake is aligned, and the symbol bank that is written
       next is still in use. As shown for default 107, that bank is never in
       use while no window is open, so the mutant survives the ``re_ready``
       monitor in every run.
   * - seed 2, 18
     - wus_refgen.sv:117, bit 7 of the Zadoff-Chu term stuck at 0 in its
       zero check
     - None possible. The term n(n+1) mod 262 never equals 128, the only
       nonzero value that the stuck bit turns into 0.
   * - seed 2, 95
     - wus_combiner.sv:153, the load condition of slot_k1 inverted
     - None possible. slot_k1 then loads tap_slot in every cycle except the
       tap's, and tap_slot holds from one tap to the next, so slot_k1 is
       right from the cycle after the tap, two cycles before its only read.
   * - seed 2, 104
     - wus_intake.sv:489, the load of the first entry's count inverted for a
       record pushed into an empty queue
     - None possible. The entry then takes the count that the noise pipeline
       carried one cycle earlier, and while a record waits, the count of
       each later cycle. The count changes only at a subframe's last RE. The
       only record that can follow such an RE at once is an error record,
       which goes into the second entry, and the only record that waits is
       an error record, behind which nothing is written.

What is not checked
~~~~~~~~~~~~~~~~~~~

* STATUS read one AXI cycle after START or STOP. The interface lets BUSY
  rise up to four clk_core cycles after the write's acceptance, so the bench
  reads STATUS six cycles after it.
* A read that meets a write while its response ready input is low, during a
  reset, or while the core updates the value read.
* An energy read while the lanes update it. ENERGY is read only after the
  final decision.
* The delay from a hardware-set flag to ``irq``, which the interface does not
  bound. The bench allows eight clk_core cycles.
* The ``dec_`` fields after a core reset, which the interface leaves open.
* The cycle in which a flag is set is not visible at the ports. The
  clear-against-set sweep shows instead that at no step is the flag lost
  without ``irq`` having risen.
* STOP on a window whose next decision would be detected or error.
* Scan. ``scan_en`` and ``scan_mode`` are held at 0.
* The exact cycles of ``re_ready`` for a symbol's last RE. The symbol interval
  and the decision latency cover them only as a whole.
* ``re_ready`` during the random traffic ahead of a reset, where START and
  STOP are written at random and no case file says where a window opens.

Netlist and layout checks
-------------------------

``make signoff`` runs the sign-off command on each level and then the
project's own checks, which cover what the command does not measure. Each of
them was seen to fail on a bad input. The leakage-recovery ECO is built after
wus_asap7, and its checks run with wus_asap7's settings and constraints on
the ECO's own netlist, database and parasitics, with the scan chains that
wus_asap7 stitched.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad input that made it fail
   * - ``scripts/check_scan``
     - flushes a pattern through all 16 chains of the final netlist in
       Verilator and compares every bit
     - a chain broken in a copy of the netlist
   * - ``scripts/check_reset``
     - simulates the final netlist in Icarus with every flip-flop unknown,
       holds both resets for the minimum length of the interface
       specification, and requires ``re_ready``, ``dec_valid``, ``irq`` and
       the AXI handshake outputs to be 0 or 1 in the 41 core cycles from the
       last reset cycle
     - a copy of the netlist with the ``irq`` flip-flop cut from its reset
       (ASAP7) and one with ``axi_bvalid`` cut (SG13G2)
   * - ``make check-floorplan``
     - utilization of the core, cells inside their fences, pins on their
       planned edges, signal routing under the locked top layer, nothing on
       TopMetal2, scan flip-flops everywhere but in the reset synchronizers
     - see the scan stitching record
   * - ``make check-clocks``
     - insertion, skew and the clk_core to clk_axi difference at the crossing
       registers, at both corners and in both modes, the slew at every
       clock-tree pin against any ``-clock_path`` limit of the SDC, and the
       register clock-pin slew
     - the placed database with no tree, and the SG13G2 constraints with a
       clock-path limit of 0.3 ns added
   * - ``scripts/check_vt_mix``
     - shares of RVT, LVT and SLVT cells on ASAP7, leaving out taps, fill and
       decaps; SLVT at most 25%, and RVT at least 30% for the ECO level
     - databases with 27% SLVT and with 29.7% RVT written for the test
   * - ``scripts/check_top_metal2``
     - the TM2.bR spacing of the SG13G2 layout rules on the GDS, with KLayout
     - ``tests/cases/top_metal2_break.gds`` from
       ``tests/cases/gen_top_metal2.py``, which breaks it in five ways

The reset check runs one case only: both resets together at the minimum
length, released at one phase, with idle inputs. The other outputs that stay
unknown after reset are reported without failing (``axi_rdata``, one bit each
of ``axi_bresp`` and ``axi_rresp``, and most ``scan_out`` bits), because the
interface specification leaves them open while their valid is low. The model
is zero-delay, with 1 ps on each flip-flop's output so that a flip-flop
behind a deeper clock path still takes the old value. ASAP7 is simulated on
the kit's RVT models for every Vt flavour. The Vt shares count instances, not
area or leakage.
