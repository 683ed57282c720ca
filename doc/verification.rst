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
* The mode in use before the first START after a core reset is not defined,
  so every case assumes that the mode in use at its START equals its own mode.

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
saturates.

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
change at START. If the previous START used another mode, or the core was
reset, write the case's CONFIG with START and then STOP before you offer the
stream. The pending window is then cancelled without a decision and the
preamble aligns the intake in the new mode.

Write START once RE START_AT - 1 has been accepted, and wait until
``STATUS.BUSY`` reads 1 before you offer RE START_AT. An earlier START can
open the window at an earlier boundary. Offer the stream at least up to
LAST, and keep offering it until the last decision has been seen. LAST is the
last RE of the closing subframe, except after an error decision, where it is
the end of the stream so that the good subframes behind the error are seen to
give no decision. A stream that stops inside a subframe leaves the next
case's preamble to realign the intake, which sets
``IRQ_STATUS.STREAM_ERROR``.
