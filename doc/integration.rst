Tricot-WUS integration notes
============================

Tricot-WUS is delivered as a flat hard macro for each kit: ``wus_asap7`` and
``wus_sg13g2``. Both come from the same RTL and have the same ports. This note
tells you what the chip must provide around the macro. The ports and registers
are specified in the interface specification.

Placement in the chip
---------------------

The macro is a long slot between the FFT engine and the modem's control
subsystem. Place it with its south edge facing the FFT, which drives the
``re_`` pins, and its north edge facing the control subsystem, which connects
to the ``axi_``, ``dec_`` and ``irq`` pins. Clocks, resets and scan enter at the
west end.

.. list-table::
   :header-rows: 1

   * - Item
     - wus_asap7
     - wus_sg13g2
   * - outline ratio
     - 6:1
     - 4:1
   * - signal layers used
     - M1 to M7
     - Metal1 to Metal5
   * - power grid
     - M8 straps along the long axis, M9 straps across it
     - Metal5 straps along the long axis, TopMetal1 straps across it
   * - supply pins
     - on M9
     - on TopMetal1
   * - left to the chip
     - routing over the macro is blocked by the grid on M8 and M9
     - TopMetal2, entirely free over the macro

Every data pin meets one buffer placed at the pin (``BUFx2_ASAP7_75t_R`` or
``sg13g2_buf_2``), so each input presents that buffer's input capacitance
and each output drives with that buffer's strength. The clock pins go
straight into the clock trees.

Connect the chip's grid to the supply pins over their full length. The static
IR drop budget inside the macro is 3% of the supply on ASAP7 and 2% on SG13G2;
the chip's own drop adds to it.

Clocks
------

``clk_core`` and ``clk_axi`` must come from one source with aligned rising
edges, clk_axi at exactly half the frequency of clk_core. Transfers between
the two domains are timed and carry no synchronizer, so the chip's clock tree
must keep the skew between the two pins within the macro's clock-latency
model. In scan shift both pins carry the shift clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - wus_asap7
     - wus_sg13g2
   * - clk_core
     - 983.04 MHz
     - 184.32 MHz
   * - clk_axi
     - 491.52 MHz
     - 92.16 MHz
   * - scan shift
     - 100 MHz
     - 25 MHz

Input and output delays
-----------------------

The macro's timing assumes the following external delays, counted from the
mean clock arrival at the macro's registers, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - wus_asap7
     - wus_sg13g2
   * - re_ stream, in and out
     - 410 ps
     - 2.2 ns
   * - dec_ and irq, out
     - 510 ps
     - 2.7 ns
   * - axi_, in and out
     - 915 ps
     - 4.9 ns

Every output comes from a flip-flop, and every input reaches its flip-flops
through at most a hold-enable gate.

Resets
------

``rst_core_n`` and ``rst_axi_n`` may be asserted at any time, independently of
the clocks, and must be released while their clock runs. Hold each low for at
least four cycles of its own clock, with both clocks running. The macro
synchronizes both internally. The interface specification gives what a reset
of one domain does to the other.

Test
----

In functional mode tie ``scan_en`` and ``scan_mode`` low. In scan shift drive
both high: ``scan_mode`` then takes the resets straight from the ports, and
``scan_en`` opens every clock gate. There are 16 chains, ``scan_in[i]`` to
``scan_out[i]``, stitched by location in layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverting on wus_asap7
   * - 0 to 6
     - clk_core
     - 711
     - yes
   * - 7 to 14
     - clk_core
     - 710
     - no
   * - 15
     - clk_axi
     - 752
     - no

The ASAP7 scan flip-flop has only an inverted output, so a chain of odd
length returns its input inverted there. The SG13G2 chains never invert. The
four asynchronous-clear flip-flops of the reset synchronizers are the only
flip-flops outside the chains.

Hand-off views
--------------

``make views LEVEL=wus_asap7`` (or ``wus_sg13g2``, or ``wus_asap7_eco``)
builds the level from its RTL to its final database and GDS, and writes the
views from them to ``build/LEVEL/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``LEVEL.gds``, streamed from the final DEF with the kit's cell layouts
   * - abstract
     - ``LEVEL.lef``
   * - netlist
     - ``LEVEL.v`` without tap and fill cells, ``LEVEL_power.v`` with
       every cell and the supply pins
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
   * - timing models
     - ``LEVEL_CORNER.lib`` (latest arrivals) and ``LEVEL_CORNER_min.lib``
       (earliest arrivals) for each corner
   * - constraints
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, each complete in itself

The views cover the sign-off corners below. The SPEF of a corner is the
sign-off extraction of the final database, with its capacitance unit
scaled as the sign-off command scales it.

.. list-table::
   :header-rows: 1

   * - Corner
     - wus_asap7
     - wus_sg13g2
   * - slow
     - SS, 0.63 V, 100 C, capacitance times 1.0
     - 1.08 V, 125 C, capacitance times 1.12
   * - typical
     - TT, 0.70 V, 25 C, capacitance times 1.0
     - 1.20 V, 25 C, capacitance times 1.0
   * - fast
     - FF, 0.77 V, 0 C, capacitance times 1.0
     - 1.32 V, -40 C, capacitance times 0.88

Abstract
~~~~~~~~

The signal pins lie on the edges given under Placement in the chip: pins
on the long edges are on the vertical pin layer (M5 on wus_asap7, Metal2 on
wus_sg13g2) and pins at the west end on the horizontal one (M4, Metal3).
The supply pins ``VDD`` and ``VSS`` are the grid's straps across the macro,
on M9 or TopMetal1. Every routing layer below the supply pins is obstructed
over the whole macro, with each signal pin and a spacing halo around it cut
out, so that the chip's router reaches every pin from outside the macro and
nowhere else. On wus_asap7 the via enclosures at the ends of the M9 straps
reach 11 nm past the pins, and those slivers are obstructed too.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads only its own corner
and that corner's SPEF, with the inputs driven ideally. Read both models of
a corner, the latest for setup and the earliest for hold::

   read_liberty -max wus_asap7_slow.lib
   read_liberty -min wus_asap7_slow_min.lib

They differ only in their clock-to-output delays. One table cannot hold
both, and an output's earliest change can come well before its latest,
because several outputs are gated by their domain's reset synchronizer,
whose path is longer than the data's. The two differ by up to 0.34 ns on
wus_asap7 at SS and 2.9 ns on wus_sg13g2 at slow (``axi_bvalid``).

Time the models with propagated clocks. Each clock pin carries the macro's
clock insertion delay as a clock tree path, and with ideal clocks OpenSTA
moves the macro's clock pin earlier by that delay.

The setup and hold values already include the block's own 5% derates on its
internal paths. The clock-to-output delays include none, so apply the chip's
derates to the macro's delays as to any cell, and none to its checks
(``set_timing_derate -cell_delay``, not ``-cell_check``). The setup and hold
values are scalars for an ideal input edge, and the clock-to-output delays
are tables of the output load. The reset pins keep the arcs of the model
writer, since the chip bounds them with its own maximum delay.

Constraints
~~~~~~~~~~~

The constraints call ``at_mean_arrival`` from the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``) to count the port budgets from the
mean clock arrival at the registers, so read them where the sign-off
command is installed, or replace each call with the clock's insertion from
the timing model.

Testing the views
~~~~~~~~~~~~~~~~~

``make check-views LEVEL=...`` builds the views and tests them, and ``make
check-views-only`` tests views already built. The test is
``scripts/check_views``, which takes another folder of views from
``VIEWS`` and a choice of parts and corners from ``--only`` and
``--corners``. It checks that:

- the abstract and both netlists read into OpenROAD with the kit's cells
  and agree on pin names, directions and bus widths, that the supply pins
  are on M9 or TopMetal1 only, that each signal pin is on its edge and
  layer, and that the obstructions cover at least 99% of every routing
  layer below the supply pins without touching a pin;
- each corner's models state that corner's voltage and temperature, have
  the netlist's pins, and, in a Verilog wrapper around the macro, give every
  ``re_``, ``dec_``, ``irq``, ``axi_`` and ``scan_`` port the same setup
  and hold slack as the flat block at that corner, within 2 ps on
  wus_asap7 and 0.0125 ns on wus_sg13g2;
- every pin of the abstract has the same layer and box in the GDS, under a
  label of its own name, no GDS pin is left over, and every shape on the
  supply pin layer lies in a supply pin or an obstruction.

Both sides of the timing comparison start each port's delay at zero from its
own clock, with no uncertainty, the derates of the constraints and the load
of the constraints on every output. The flat side is the final database with
the corner's SPEF and Liberty. The tolerance is a quarter of the hold
uncertainty (8 ps and 50 ps), the smallest margin that the constraints keep
at the boundary, so that a model error within it uses at most a quarter of
that margin in the chip's timing. The models take their setup and hold
values from the flat block and only the load tables of the clock-to-output
delays interpolate, so the differences found stay well inside it (run record
"Hand-off views and their test").

Each level is flat: it holds no hardened partition, so the sign-off
command's timing of a level is its flat timing, and no separate flat timing
run is needed. In a chip the macro is a partition, and the chip's own flat
timing must read the macro's netlist and parasitics.
