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

``make views LEVEL=wus_asap7`` (or ``wus_sg13g2``) builds the level from its
RTL to GDS and writes the views to ``build/LEVEL/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``LEVEL.gds``, streamed from the final database with the kit's cell layouts
   * - abstract
     - ``LEVEL.lef``, with the occupied routing layers blocked over the whole macro
   * - netlist
     - ``LEVEL.v`` without tap and fill cells, ``LEVEL_power.v`` with supply pins
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, one corner each
   * - parasitics
     - ``LEVEL.spef``, extracted with the kit's OpenRCX rules
   * - constraints
     - ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, each reading ``LEVEL.sdc``

Each timing model is written in a session that loads only its own corner,
because a second corner's delays leak into the model when both are loaded.
The inputs are driven ideally while the model is written, so that the chip's
own driver is not counted twice. The constraints call ``at_mean_arrival``
from the sign-off command's SDC helpers to count the port budgets from the
mean clock arrival at the registers, so read them where that helper is
installed, or replace each call with the clock's insertion from the timing
model.

Each level is flat: it holds no hardened partition, so the sign-off
command's timing of a level is its flat timing, and no separate flat timing
run is needed. In a chip the macro is a partition, and the chip's own flat
timing must read the macro's netlist and parasitics.
