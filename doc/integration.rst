Tricot-WUS integration notes
============================

Tricot-WUS detects the NB-IoT and LTE-M wake-up signal in the resource
elements that the modem's FFT delivers, and after each subframe reports a
group, absence or continue on its decision ports, with an interrupt. Software
configures it over AXI4-Lite. You receive it as a flat hard macro for each
kit, both with the top cell ``wus_top`` and the same ports, which the
interface specification gives in full.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Kit
     - Role
     - Run
     - Sign-off command
   * - wus_asap7_eco
     - ASAP7
     - the ASAP7 deliverable, the leakage-recovery ECO of wus_asap7
     - release 1.3 run, 12c5ca0
     - SIGNOFF PASS, with the project's clock check open
   * - wus_asap7
     - ASAP7
     - the closed database under the ECO
     - release 1.3 run, 12c5ca0
     - SIGNOFF PASS, with the project's clock check open
   * - wus_sg13g2
     - IHP SG13G2
     - the SG13G2 deliverable
     - release 1.3 run, 12c5ca0
     - SIGNOFF PASS, with the project's clock and floorplan checks open

These are release 1.3. It adds spare cell clusters and a metal
revision on both kits (section Spare cells and the metal revision), and
times ``scan_en`` in shift on both kits with the scan budget (section Port
budgets). The sign-off command passes on every level in the release 1.3
run's ``make signoff``, and with its release bars on both ASAP7 levels.
The macros are still not signed off as a whole, because the project's own
clock check misses the skew within a lane on every level, and on SG13G2
also the west end's mean insertion in shift and the register clock-pin
slew, while the SG13G2 floorplan check misses the utilization by 0.01
points. The open items are listed at the end, each with its effect on
integration.

Each measured figure below comes from the release 1.3 run, which built
every level from an empty build folder at commit 12c5ca0 (run record SG13G2
scan enable timing and item-keyed pending rows), unless it names another
run. Sign-off figures are from the sign-off command's reports on the final
databases. Clock, scan, reset, floorplan, Vt and TopMetal2 figures are from
the project's own checks on the same databases and their hand-off views.
Each figure stands in one table only.

Outline and orientation
-----------------------

Place the macro in its slot between the FFT engine and the modem's control
subsystem with the long axis east to west. The south edge faces the FFT, which
drives the ``re_`` pins. The north edge faces the control subsystem, which
connects to the ``axi_``, ``dec_`` and ``irq`` pins. Clocks, resets and scan
enter at the west end. Edges are named here for the macro placed unrotated
(R0).

Inside, the intake, sequencer, detector and register file lie in the center of
the long axis, under the pins of both long edges, and the two correlator lanes
fill the west and east parts. The signal pins therefore sit near the middle of
the long edges, and the supply straps cross the whole macro.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - wus_asap7 and wus_asap7_eco
     - wus_sg13g2
   * - die (um)
     - 307.80 x 51.30
     - 2862.08 x 715.52
   * - core (um)
     - 305.64 x 49.14
     - 2842.08 x 695.52
   * - aspect ratio
     - 6:1
     - 4:1
   * - signal routing
     - M1 to M7
     - Metal1 to Metal5
   * - power grid
     - M1 and M2 rails, M8 straps east to west, M9 straps north to south
     - Metal1 rails, Metal5 straps east to west, TopMetal1 straps north to
       south
   * - supply pins
     - M9
     - TopMetal1
   * - left to the chip over the macro
     - Pad only, above M9
     - TopMetal2

The die and core were fixed at RTL freeze and are the same in each pass. The
LEF abstract obstructs every routing layer below the supply pins over the whole
die, apart from an opening at each signal pin (obstruction tables below).

Pins
----

Each signal pin is a single rectangle on an edge of the macro. The signal and
supply pin tables below are the output of ``tclsh scripts/pin_table.tcl
build/LEVEL/views/LEVEL.lef`` on the LEF abstract of the run named in each
title, with the run added to the title. When the views change, run it again
and replace those two tables of the level with its output. The script also
lists every obstruction box, which with the openings at the pins runs to
hundreds of boxes per layer, so the obstruction tables summarize that list by
layer. Check them against it when the views change. wus_asap7_eco keeps the
outline, pins and supply grid of wus_asap7, and the script gives the same
tables on its abstract (release 1.3 run, 12c5ca0), so the wus_asap7 tables
serve it.

Each data pin meets one cell inside the macro, and each clock pin drives the
roots of its tree. The cell is a buffer on ASAP7. On SG13G2 it is a buffer, or
on most inputs a delay cell that hold repair put there. Take each input's
capacitance and each output's drive from the Liberty models.
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_awprot`` and ``axi_arprot``
connect to nothing, because registers are whole words and protection is
ignored. ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0, because the slave
answers only OKAY or SLVERR.

wus_asap7
~~~~~~~~~

.. list-table:: Signal pins of wus_asap7 (LEF abstract, 307.8 x 51.3 um), release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Edge
     - Layer
     - Pins
     - Centers along the edge (um)
     - Shape (um)
   * - RE stream
     - ``re_data[31:0]``, ``re_subframe_last``, ``re_symbol_last``, ``re_valid``
     - input
     - south
     - M5
     - 35
     - x 152.172 to 155.532
     - 0.024 x 0.084
   * - RE stream
     - ``re_ready``
     - output
     - south
     - M5
     - 1
     - x 154.668
     - 0.024 x 0.084
   * - decision and interrupt
     - ``dec_group[2:0]``, ``dec_offset[1:0]``, ``dec_status[1:0]``, ``dec_valid``, ``irq``
     - output
     - north
     - M5
     - 9
     - x 151.308 to 161.388
     - 0.024 x 0.084
   * - AXI4-Lite
     - ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_bready``, ``axi_rready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``
     - input
     - north
     - M5
     - 71
     - x 150.924 to 208.428
     - 0.024 x 0.084
   * - AXI4-Lite
     - ``axi_arready``, ``axi_awready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_wready``
     - output
     - north
     - M5
     - 41
     - x 151.596 to 158.412
     - 0.024 x 0.084
   * - clocks
     - ``clk_axi``, ``clk_core``
     - input
     - west
     - M4
     - 2
     - y 25.644 to 26.700
     - 0.024 x 0.084
   * - resets
     - ``rst_axi_n``, ``rst_core_n``
     - input
     - west
     - M4
     - 2
     - y 25.740 to 25.836
     - 0.024 x 0.084
   * - test control
     - ``scan_en``, ``scan_mode``
     - input
     - west
     - M4
     - 2
     - y 24.684 to 25.548
     - 0.024 x 0.084
   * - scan data
     - ``scan_in[15:0]``
     - input
     - west
     - M4
     - 16
     - y 49.068 to 50.508
     - 0.024 x 0.084
   * - scan data
     - ``scan_out[15:0]``
     - output
     - west
     - M4
     - 16
     - y 24.780 to 26.604
     - 0.024 x 0.084

.. list-table:: Supply pins of wus_asap7, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Extent (um)
   * - VSS
     - M9
     - 57, north to south
     - 1.600
     - 5.400
     - x 2.280 to 306.280, y 1.071 to 50.229
   * - VDD
     - M9
     - 56, north to south
     - 1.600
     - 5.400
     - x 4.980 to 303.580, y 1.071 to 50.229

.. list-table:: Obstructions of wus_asap7, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Layers
     - Obstructed (um)
     - Left open (um)
   * - M1, M2, M3, M6, M7, M8
     - the whole die, (0.000, 0.000) to (307.800, 51.300)
     - nothing
   * - M4
     - the whole die
     - 38 openings at the west edge, one at each pin, 0.108 deep and 0.024
       wider than the pin at each side
   * - M5
     - the whole die
     - 157 openings at the north and south edges, one at each pin, 0.108
       deep and 0.024 wider than the pin at each side
   * - M9
     - 228 slivers at the strap ends, y 1.060 to 1.071 and 50.229 to 50.240
     - the rest, which holds the supply pins

wus_sg13g2
~~~~~~~~~~

.. list-table:: Signal pins of wus_sg13g2 (LEF abstract, 2862.08 x 715.52 um), release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Edge
     - Layer
     - Pins
     - Centers along the edge (um)
     - Shape (um)
   * - RE stream
     - ``re_data[31:0]``, ``re_subframe_last``, ``re_symbol_last``, ``re_valid``
     - input
     - south
     - Metal2
     - 35
     - x 1414.560 to 1448.160
     - 0.200 x 0.720
   * - RE stream
     - ``re_ready``
     - output
     - south
     - Metal2
     - 1
     - x 1428.960
     - 0.200 x 0.720
   * - decision and interrupt
     - ``dec_group[2:0]``, ``dec_offset[1:0]``, ``dec_status[1:0]``, ``dec_valid``, ``irq``
     - output
     - north
     - Metal2
     - 9
     - x 1390.560 to 1483.680
     - 0.200 x 0.720
   * - AXI4-Lite
     - ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_bready``, ``axi_rready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``
     - input
     - north
     - Metal2
     - 71
     - x 1378.080 to 1929.120
     - 0.200 x 0.720
   * - AXI4-Lite
     - ``axi_arready``, ``axi_awready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_wready``
     - output
     - north
     - Metal2
     - 41
     - x 1380.000 to 1472.160
     - 0.200 x 0.720
   * - clocks
     - ``clk_axi``, ``clk_core``
     - input
     - west
     - Metal3
     - 2
     - y 357.420 to 366.660
     - 0.200 x 0.720
   * - resets
     - ``rst_axi_n``, ``rst_core_n``
     - input
     - west
     - Metal3
     - 2
     - y 358.260 to 359.100
     - 0.200 x 0.720
   * - test control
     - ``scan_en``, ``scan_mode``
     - input
     - west
     - Metal3
     - 2
     - y 349.020 to 356.580
     - 0.200 x 0.720
   * - scan data
     - ``scan_in[15:0]``
     - input
     - west
     - Metal3
     - 16
     - y 700.980 to 713.580
     - 0.200 x 0.720
   * - scan data
     - ``scan_out[15:0]``
     - output
     - west
     - Metal3
     - 16
     - y 349.860 to 365.820
     - 0.200 x 0.720

.. list-table:: Supply pins of wus_sg13g2, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Extent (um)
   * - VSS
     - TopMetal1
     - 57, north to south
     - 3.600
     - 50.400
     - x 21.880 to 2847.880, y 10.710 to 703.300
   * - VDD
     - TopMetal1
     - 56, north to south
     - 3.600
     - 50.400
     - x 29.080 to 2804.680, y 11.120 to 703.710

.. list-table:: Obstructions of wus_sg13g2, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Layers
     - Obstructed (um)
     - Left open (um)
   * - Metal1, Metal4, Metal5
     - the whole die, (0.000, 0.000) to (2862.080, 715.520)
     - nothing
   * - Metal2
     - the whole die
     - 157 openings at the north and south edges, one at each pin, 0.930
       deep and 0.210 wider than the pin at each side
   * - Metal3
     - the whole die
     - 38 openings at the west edge, one at each pin, 0.930 deep and 0.210
       wider than the pin at each side
   * - TopMetal1
     - nothing
     - all, for the supply pins

Supply connection
-----------------

The supply pins are the top straps of the power grid. They run north to south,
VDD and VSS alternating along the long axis, as the supply pin tables above
give them. Connect every strap of both nets. The sign-off command computed the
static drop inside the macro with an ideal supply on each pin shape, so a
strap that you leave unconnected, or feed through a long path, raises the drop
inside the macro beyond the figure below.

On ASAP7 the pins are on M9, and M8 is blocked over the whole macro. Reach
each strap from above through V9. On M9 the abstract holds the supply pins and
obstructs only the 11 nm slivers at the strap ends, where the via enclosures
reach past the pins.

On SG13G2 the pins are on TopMetal1, and TopMetal2 is left to the chip. Run
your TopMetal2 straps across the macro and drop TopVia2 onto each TopMetal1
strap that they cross. The macro holds no TopMetal2 shape (project check
``check_top_metal2`` on the GDS of the release 1.3 run, 12c5ca0), so
every TopMetal2 line over it is yours, and you must check the kit's rule
TM2.bR on it. The rule keeps two TopMetal2 lines at least 5 um apart where
either of them is wider than 5 um and they run side by side for more than
50 um. It applies to power straps and rings as well as to signal wires.

Static IR drop
--------------

The IR-drop limit holds for the drop from the chip's supply to the cells of
the macro, so the drop inside the macro and the drop of the chip up to the
supply pins add, and share one limit per rail. The sign-off command measured
the part inside the macro, static, at the typical corner, with the power of
the workload below and an ideal supply on each pin shape. The rest of the
limit is left to the chip, at each strap.

.. list-table:: Static IR drop per rail, sign-off command, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Level
     - Rail
     - Limit, of the typical supply
     - Drop inside the macro
     - Left to the chip
   * - wus_asap7
     - VDD
     - 3% of 0.70 V, 21.0 mV
     - 0.54%, 3.75 mV
     - 2.46%, 17.3 mV
   * - wus_asap7
     - VSS
     - 3% of 0.70 V, 21.0 mV
     - 0.42%, 2.93 mV
     - 2.58%, 18.1 mV
   * - wus_sg13g2
     - VDD
     - 2% of 1.20 V, 24.0 mV
     - 0.06%, 0.78 mV
     - 1.94%, 23.2 mV
   * - wus_sg13g2
     - VSS
     - 2% of 1.20 V, 24.0 mV
     - 0.06%, 0.68 mV
     - 1.94%, 23.3 mV
   * - wus_asap7_eco
     - VDD
     - 3% of 0.70 V, 21.0 mV
     - 0.54%, 3.75 mV
     - 2.46%, 17.3 mV
   * - wus_asap7_eco
     - VSS
     - 3% of 0.70 V, 21.0 mV
     - 0.42%, 2.91 mV
     - 2.58%, 18.1 mV

Clocks
------

``clk_core`` and ``clk_axi`` must come from one source, with clk_axi at half
the frequency of clk_core and every rising edge of clk_axi on a rising edge of
clk_core. Every flip-flop in the macro is clocked on the rising edge.
Transfers between the two clocks are timed inside the macro and have no
synchronizer, so they rely on your tree delivering both edges to the pins at
the same time. In scan shift both pins carry the shift clock at the same
frequency and phase.

.. list-table:: Clock frequencies
   :header-rows: 1

   * - Pin
     - Mode
     - wus_asap7
     - wus_sg13g2
   * - clk_core
     - func
     - 983.04 MHz (1017.25 ps)
     - 184.32 MHz (5.42534 ns)
   * - clk_axi
     - func
     - 491.52 MHz (2034.50 ps)
     - 92.16 MHz (10.85069 ns)
   * - clk_core and clk_axi
     - shift
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)

Each port is launched or captured in the macro on one clock. Drive and capture
it on that clock, or on a clock of exactly its phase. A port on clk_axi
therefore belongs to the half-rate clock itself, whose edges are the clk_core
edges at which clk_axi rises, and never to clk_core or to another phase of a
divider.

.. list-table:: Clock of each port
   :header-rows: 1

   * - Ports
     - Clock and edge
   * - ``re_``, ``dec_``, ``irq``
     - clk_core, rising
   * - ``axi_``
     - clk_axi, rising
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk_core, rising
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_axi, rising
   * - ``scan_mode``
     - none, constant in each mode
   * - ``scan_en``
     - 0 in func; in shift clk_core, rising, with the scan budget
   * - ``rst_core_n``, ``rst_axi_n``
     - asserted asynchronously, released through the macro's own
       synchronizer on clk_core or clk_axi

The insertion delay is the delay from a clock pin of the macro to the clock
pins of its flip-flops. Balance each clock pin in your tree as a sink with the
mean insertion below, because the port budgets count from that mean. The
spread is the range over all flip-flops of the clock.

.. list-table:: Clock insertion delay, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Mean (sign-off command)
     - Min, max (clock check)
     - Spread (clock check)
   * - wus_asap7
     - clk_core
     - SS
     - 552.5 ps
     - 535.2 ps, 580.5 ps
     - 45.4 ps
   * - wus_asap7
     - clk_core
     - TT
     - 405.1 ps
     - not measured
     - not measured
   * - wus_asap7
     - clk_core
     - FF
     - 321.2 ps
     - 308.2 ps, 342.0 ps
     - 33.8 ps
   * - wus_asap7
     - clk_axi
     - SS
     - 548.4 ps
     - 540.8 ps, 566.6 ps
     - 25.8 ps
   * - wus_asap7
     - clk_axi
     - TT
     - 401.1 ps
     - not measured
     - not measured
   * - wus_asap7
     - clk_axi
     - FF
     - 315.5 ps
     - 309.2 ps, 332.5 ps
     - 23.3 ps
   * - wus_sg13g2
     - clk_core
     - slow
     - 2.175 ns
     - 1.996 ns, 2.359 ns
     - 0.363 ns
   * - wus_sg13g2
     - clk_core
     - typical
     - 1.382 ns
     - not measured
     - not measured
   * - wus_sg13g2
     - clk_core
     - fast
     - 0.937 ns
     - 0.860 ns, 1.048 ns
     - 0.188 ns
   * - wus_sg13g2
     - clk_axi
     - slow
     - 2.138 ns
     - 2.014 ns, 2.309 ns
     - 0.295 ns
   * - wus_sg13g2
     - clk_axi
     - typical
     - 1.361 ns
     - not measured
     - not measured
   * - wus_sg13g2
     - clk_axi
     - fast
     - 0.924 ns
     - 0.858 ns, 0.991 ns
     - 0.133 ns

The mean is the sign-off command's, on its own extraction at each corner. The
range and spread are those of the project's clock check (``make
check-clocks``), which reads the SPEF of each corner from the hand-off views
and measures only the slow and fast corners. The two sources give the same
mean, to the last digit shown, at every corner that both measured.

The clock trees inside the macro bring both clocks to the registers that
transfer data between them at the same mean arrival, within the difference
below. Any skew that your tree leaves between the two pins adds to that
difference. The Liberty models hold no path between the two clocks, so time
that skew in your flat timing, with the netlist and SPEF of the macro.

.. list-table:: clk_core arrival minus clk_axi arrival at the crossing registers, clock check, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Level
     - Corner
     - func
     - shift
     - Limit
   * - wus_asap7
     - SS
     - +2.9 ps
     - +9.6 ps
     - 25 ps
   * - wus_asap7
     - FF
     - -0.5 ps
     - +9.1 ps
     - 25 ps
   * - wus_sg13g2
     - slow
     - +0.030 ns
     - +0.060 ns
     - 0.100 ns
   * - wus_sg13g2
     - fast
     - -0.002 ns
     - +0.013 ns
     - 0.100 ns

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low. You may assert each at any
time, independently of the clocks, and both clocks must run while either is
asserted. Inside, each reset is synchronized to its own clock. The domain
reset follows two edges of that clock after the pin falls and ends four edges
after it rises. Hold each reset at least as long as the table gives. The
interface specification, section Resets, gives what a reset of one domain
alone does to the other.

.. list-table:: Minimum reset length, from the interface specification
   :header-rows: 1

   * - Reset
     - Minimum length
     - wus_asap7, func
     - wus_sg13g2, func
   * - rst_core_n alone
     - 4 clk_core cycles
     - 4.07 ns
     - 21.70 ns
   * - rst_axi_n alone
     - 4 clk_axi cycles
     - 8.14 ns
     - 43.40 ns
   * - both together
     - 4 clk_axi cycles
     - 8.14 ns
     - 43.40 ns

In the first cycle after a domain reset ends, its ports accept transfers. The
project's four-state reset check held both resets low for 4 clk_axi cycles on
the final netlist of each level and found all control outputs known after
release (release 1.3 run, 12c5ca0). With ``scan_mode`` high the
synchronizers are bypassed, and each reset pin drives its domain directly.

Port budgets
------------

The constraints give the chip a share of each clock period at every data port,
as an external delay counted from the mean clock arrival at the flip-flops
inside the macro (the mean in the insertion table). For an input it is the
latest time at which the data may arrive after that mean arrival. For an
output it is the time that the chip needs before the next edge. The minimum
external delay is 0 at all ports in both modes, so an input must hold until
the mean arrival, and an output can change right after it.

.. list-table:: Maximum external delay by mode, from the constraints and the sign-off configuration
   :header-rows: 1

   * - Ports
     - Clock
     - wus_asap7, func
     - wus_asap7, shift
     - wus_sg13g2, func
     - wus_sg13g2, shift
   * - ``re_`` inputs and ``re_ready``
     - clk_core
     - 410 ps
     - 410 ps
     - 2.2 ns
     - 2.2 ns
   * - ``dec_``, ``irq``
     - clk_core
     - 510 ps
     - 510 ps
     - 2.7 ns
     - 2.7 ns
   * - ``axi_`` inputs and outputs
     - clk_axi
     - 915 ps
     - 915 ps
     - 4.9 ns
     - 4.9 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, 40% of the period
     - clk_core
     - 406.9 ps
     - 4.0 ns
     - 2.170 ns
     - 16.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``, 40% of the period
     - clk_axi
     - 813.8 ps
     - 4.0 ns
     - 4.340 ns
     - 16.0 ns
   * - ``scan_en``, 40% of the period in shift
     - clk_core
     - held at 0
     - 4.0 ns
     - held at 0
     - 16.0 ns
   * - ``rst_core_n``, ``rst_axi_n``, from the pin to the synchronizer, half a
       clk_core period
     - none
     - 508.6 ps
     - 5.0 ns
     - 2.713 ns
     - 20.0 ns

The reset bound is a maximum delay inside the macro, without clock latency,
and the reset pins have no hold check because they are asynchronous.
``scan_en`` and ``scan_mode`` are held at 0 in functional mode. In shift
mode ``scan_mode`` is held at 1, and ``scan_en`` is timed on both kits as
an input of clk_core with the scan budget, so that its paths to every scan
flip-flop and clock gate test enable meet setup and hold at the shift clock.
Drive it in your chip as such an input.

.. list-table:: Conditions of the budgets
   :header-rows: 1

   * - Item
     - wus_asap7
     - wus_sg13g2
   * - driver of every input
     - BUFx4_ASAP7_75t_R
     - sg13g2_buf_4
   * - load on every output
     - 4 fF
     - 20 fF
   * - clock uncertainty, setup and hold
     - 30 ps, 8 ps
     - 160 ps, 50 ps
   * - derate on cells and wires
     - 5% late and early
     - 5% late and early
   * - sign-off corners
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C

If your driver is weaker or your load heavier than these, time the ports with
the Liberty models rather than take the budgets as met.

Scan
----

Full scan covers all flip-flops except the four of the two reset
synchronizers. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
stitched by location, and no chain crosses between the clocks. In shift drive
``scan_en`` and ``scan_mode`` high and both clocks at the shift frequency.
``scan_en`` opens all clock gates, and ``scan_mode`` takes the resets straight
from the pins. In functional mode tie both low.

.. list-table:: Scan chains, project check ``check_scan`` on the final netlist, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - Output inverted on ASAP7
   * - 0 to 2
     - clk_core
     - 715
     - yes
   * - 3 to 14
     - clk_core
     - 714
     - no
   * - 15
     - clk_axi
     - 753
     - yes

The chain lengths are the same on every level. The ASAP7 scan flip-flop has
only an inverted output, so a chain of odd length returns its input inverted
there. The SG13G2 chains never invert. The check shifted 1,570 cycles through
every chain in a simulation of each level's final netlist, and every chain
flushed. Only shift is a timed test mode. A capture cycle, with ``scan_mode``
high and ``scan_en`` low, is timed in neither mode.

Power at the workload
---------------------

The workload is the bench's sustained LTE-M run with a source that is always
valid, which keeps the correlator lanes busy in each cycle. The sign-off
command computed its power at the typical corner from the run's activity,
which came from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power at the workload, typical corner, sign-off command, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
     - wus_asap7_eco
   * - total
     - 16.52 mW
     - 75.07 mW
     - 16.04 mW
   * - internal, switching
     - 10.84 mW, 5.62 mW
     - 53.64 mW, 21.41 mW
     - 10.46 mW, 5.56 mW
   * - leakage
     - in the Vt mix and leakage table
     - 0.0175 mW
     - in the Vt mix and leakage table
   * - clock tree, flip-flops, logic
     - 5.21 mW, 6.12 mW, 5.19 mW
     - 17.62 mW, 41.72 mW, 15.73 mW
     - 5.15 mW, 5.83 mW, 5.07 mW
   * - workload length, energy
     - 23.71 us, 391.9 nJ
     - 126.50 us, 9.496 uJ
     - 23.71 us, 380.4 nJ

The ECO level wus_asap7_eco
---------------------------

On ASAP7 timing was closed first with SLVT cells rationed to at most 25% of
the cells. wus_asap7_eco then recovers leakage on the closed wus_asap7
database as an ECO. It swaps cells with setup slack to a higher threshold
voltage of the same footprint, and leaves the outline, pins and supply grid as
they are. It is signed off to the same limits as wus_asap7, and it is the
ASAP7 macro that you integrate. Its netlist, Liberty models, SPEF and power
differ from those of wus_asap7, and its pin, supply and obstruction tables are
those of wus_asap7. It keeps the clock tree of wus_asap7 as well. The mean
insertion that the sign-off command reads on it in the release 1.3 run,
12c5ca0, is within 0.2 ps of the wus_asap7 figures at every corner, and the
crossing balance that the clock check reads is within 0.2 ps, so the clock
tables of wus_asap7 serve it too.

.. list-table:: Vt mix and leakage, before and after the ECO, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_asap7_eco
   * - SLVT cells (at most 25%)
     - 64, 0.10%
     - 20, 0.03%
   * - LVT cells
     - 31,786, 49.03%
     - 3,691, 5.69%
   * - RVT cells (at least 30%)
     - 32,984, 50.87%
     - 61,123, 94.28%
   * - leakage at the workload, typical corner
     - 60.7 uW
     - 21.6 uW (-64.5%)

The cell counts are from the project check ``check_vt_mix``, over the 64,834
standard cells of wus_asap7 without tap, fill and decap cells. wus_asap7_eco
has the same number of cells. The leakage is that of the sign-off command's
power check, with the activity of the workload above.

Spare cells and the metal revision
----------------------------------

From release 1.3 on, both macros carry spare cells and a metal revision,
so that a fix after the base layers are frozen can be made in metal alone.
The spares stand in clusters on a regular grid over the core. Each
cluster holds its own tie-high and tie-low cell, every spare gate input is
tied to one of them, and every spare output is open. A fix takes a gate by
cutting its input from the tie net and wiring it to the logic, so it adds
wire and vias but no cell. Spare flip-flops are sinks of free-running
leaves of the clock tree and have their data tied, so a fix never has to
join a clock net. In the lanes they hang on clk_core, and in the center
half of each cluster's flip-flops hang on clk_core and half on clk_axi.
Spares are kept from repair and sizing, stay out of the scan chains, are
fixed in place and keep LVT on ASAP7 through the leakage ECO.

.. list-table:: Spare clusters by kit, check_spares on the final databases, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Figure
     - wus_asap7_eco
     - wus_sg13g2
   * - grid
     - 13 x 2, 26 clusters
     - 10 x 3, 30 clusters
   * - cluster
     - 4 DFFHQNx1, 4 NAND2x1, 4 NOR2x1, 6 INVx1, 2 AOI22x1, 2 OAI21x1,
       2 XOR2x1, 2 AO22x1, 2 BUFx4, TIEHIx1 and TIELOx1, all LVT
     - 2 dfrbpq_1, 4 nand2_1, 4 nor2_1, 4 inv_1, 2 a22oi_1, 2 o21ai_1,
       2 xor2_1, 2 buf_2, tiehi and tielo
   * - inputs tied high
     - NOR2 and OAI21
     - NOR2, OAI21 and the flip-flops' RESET_B
   * - farthest core point from a cluster, bound
     - 21.0 um, 25 um
     - 230.5 um, 260 um
   * - spare area, share of the core
     - 92.5 um2, 0.62%
     - 8,382.5 um2, 0.43%
   * - spare leakage, share of the macro's, typical corner
     - 0.75 uW of 19.76 uW, 3.8%
     - 0.12 uW of 44.33 uW, 0.27%

Cells are named ``spare_NN_KIND_K`` (for example ``spare_07_inverter_2``),
and cluster NN's ties drive the nets ``spare_NN_high`` and
``spare_NN_low``. ``make check-spares-only DATABASE=...`` prints the map of
a database: every cluster with its box and contents, the farthest core
point, every spare flip-flop with its clock and leaf net, and the spares'
area, Vt and leakage share. The place of every cluster in the release 1.3
run's final databases is in the spare map (``doc/spare_map.rst``, written
by ``scripts/spare_map_table.py`` from the ``check_spares`` logs):

.. include:: spare_map.rst

``ID[7:0]`` (``METAL_REVISION``) comes from eight tie-low cells
``u_regs.u_revision.g_bit[N].u_low``, each with a tie-high
``u_regs.u_revision.g_bit[N].u_high`` beside it whose output is open. A
metal-only release sets bit N by moving the net
``u_regs.metal_revision[N]`` from the tie-low's output to the tie-high's.
``ID[15:8]`` (``BASE_REVISION``) is 0x01 and changes only with the base
layers.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

These are the steps of the trial of run record Metal-only ECO trial, which
moved revision bit 0 to its tie-high (ID 0x5755_0101) and the load of one
clk_axi net onto a spare inverter pair at the spare bound's distance. A
real fix follows them with its own patch and its own choice of spares:

#. Write the change as a patch to the RTL and the bench, as
   ``eco/metal_revision.patch`` does, and set the metal revision in
   ``wus_revision`` with it. ``make metal LEVEL=wus_asap7_metal`` (or
   ``wus_sg13g2_metal``) copies ``rtl/``, ``tb/`` and ``designs/`` into
   ``build/LEVEL/src``, applies ``METAL_PATCH`` and synthesizes the copy
   as the level's ``files.synth``, so that equivalence, the RTL proof, the
   bench and its gate simulation judge the patched design.
#. The same command copies the release database (``METAL_START``:
   ``build/wus_asap7_eco/final.odb`` or ``build/wus_sg13g2/final.odb``)
   and makes the change in ``flow/metal_eco.tcl``: it moves the
   connections onto the spare cells, cuts the spare inputs that it uses
   from their cluster's tie net, and removes the wiring of every changed
   net. A fix of another kind edits this script; nothing else is placed,
   sized or removed.
#. ``flow/metal_route.tcl`` routes only the changed nets, below the lowest
   frozen layer (M5 on ASAP7, Metal4 on SG13G2), with every other net
   held as special wires in a session read from the DEF, because the
   detailed router also moves neighbouring wires and clock trunks on a
   routed database. ``flow/metal_splice.py`` puts the new wiring into the
   patched DEF and fails unless every other net is byte-equal to the
   start's.
#. ``flow/metal_check.tcl`` runs the router's rule check around the
   changed nets, with every net regular, as sign-off sees them; the router
   keeps no corner spacing to held special wires. Each violation is
   covered in the next routing round, up to three rounds.
#. ``flow/metal_final.tcl`` checks the antennas of the changed nets,
   writes ``final.odb`` and times the moved paths on a fresh extraction,
   and ``flow/gds.py`` writes ``final.gds``.
#. ``signoff run signoff/LEVEL.toml`` judges the result with every check.
   Its ``[frozen]`` table keeps the base layers, placement, ports, pins,
   pin order, outline and clock tree, and the layers above those that the
   change needs (V4 to M9 on ASAP7, Via3 to TopMetal1 on SG13G2).

The masks that change are those of the layers that the changed nets use:
M1 to M4 with V1 to V3 on ASAP7, Metal1 to Metal3 with Via1 and Via2 on
SG13G2, as in the trial. A spare at the bound's distance costs about
0.1 ns on ASAP7 and 1 ns on SG13G2 in the trial, so a fix picks the
nearest cluster that has the cells it needs.

Hand-off views
--------------

``make views LEVEL=wus_asap7_eco`` (or ``wus_sg13g2``) builds each stage of
the level that is not yet built, up to the final database and GDS, and writes
the views from them to ``build/LEVEL/views/``. The build of wus_asap7_eco
starts from the closed wus_asap7 database.

.. list-table:: Views in build/LEVEL/views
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
whose path is longer than the data's. The views test table below gives the
largest difference.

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

.. list-table:: Views test and models, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_sg13g2
     - wus_asap7_eco
   * - tolerance of the models against the flat boundary timing
     - 2 ps
     - 0.0125 ns
     - 2 ps
   * - largest difference, setup and hold, any corner
     - 0.0002 ps
     - 0.006 ps
     - 0.0002 ps
   * - largest difference, clock to output, any corner
     - 0.92 ps
     - 1.33 ps
     - 0.92 ps

The latest and earliest clock-to-output tables differ most at
``re_ready`` on ASAP7 at SS, by 0.34 ns, and at ``dec_valid`` on SG13G2 at
slow, by 1.49 ns (``LEVEL_slow.lib`` against ``LEVEL_slow_min.lib`` of the
release 1.3 run, 12c5ca0). Which paths set the latest and the earliest
arrival at these two outputs was not traced.

Each model gives each clock pin the macro's clock insertion as a clock tree
path: the earliest and the latest arrival at the clocked pins inside the
macro, for a rising and a falling clock edge. Balance the macro's clock
pins in your tree against these.

.. list-table:: Clock tree paths of the models, rising edge (falling in brackets), release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Level and corner
     - Clock
     - Earliest
     - Latest
   * - wus_asap7, SS
     - clk_core
     - 514.5 (556.8) ps
     - 577.4 (649.5) ps
   * - wus_asap7, SS
     - clk_axi
     - 526.1 (588.3) ps
     - 567.5 (656.1) ps
   * - wus_asap7, TT
     - clk_core
     - 377.1 (395.6) ps
     - 424.7 (454.6) ps
   * - wus_asap7, TT
     - clk_axi
     - 384.5 (408.8) ps
     - 418.3 (447.5) ps
   * - wus_asap7, FF
     - clk_core
     - 298.7 (306.7) ps
     - 339.9 (352.3) ps
   * - wus_asap7, FF
     - clk_axi
     - 302.6 (311.1) ps
     - 332.3 (343.7) ps
   * - wus_sg13g2, slow
     - clk_core
     - 1.938 (1.888) ns
     - 2.301 (2.209) ns
   * - wus_sg13g2, slow
     - clk_axi
     - 1.955 (1.683) ns
     - 2.250 (2.141) ns
   * - wus_sg13g2, typical
     - clk_core
     - 1.229 (1.215) ns
     - 1.490 (1.440) ns
   * - wus_sg13g2, typical
     - clk_axi
     - 1.238 (1.074) ns
     - 1.430 (1.369) ns
   * - wus_sg13g2, fast
     - clk_core
     - 0.839 (0.827) ns
     - 1.028 (0.994) ns
   * - wus_sg13g2, fast
     - clk_axi
     - 0.836 (0.718) ns
     - 0.970 (0.925) ns

The values are ``min_clock_tree_path`` and ``max_clock_tree_path`` of
``LEVEL_CORNER.lib`` in the views of the run; the ``_min`` models
carry the same values. The wus_asap7_eco models differ from those of
wus_asap7 by at most 0.3 ps. The values differ from the register range
of the insertion table (on SG13G2 at slow, clk_core 1.996 to 2.359 ns),
which the clock check reads at the flip-flops' clock pins. Which pins the
model writer spans was not examined.

A model holds the boundary timing of the functional mode only, and no path
between clk_core and clk_axi inside the macro. For shift mode and for the
skew between the clock pins, time the netlist of the macro with its SPEF in
your flat timing.

Each level is flat and holds no hardened partition, so the sign-off command's
timing of a level is its flat timing. In the chip the macro is a partition,
and your flat timing must read its netlist and SPEF.

Open items
----------

.. list-table:: Open items of release 1.3
   :header-rows: 1

   * - Item
     - Level
     - Figure
     - Effect on integration
   * - clock skew within a lane against 25 ps, slow and fast
     - wus_asap7
     - lane 0 37.1 ps and lane 1 41.4 ps at SS, 25.2 ps and 27.2 ps at FF
     - None at the pins. Sign-off timing includes the skew and passes.
   * - clock skew within a lane against 25 ps, slow and fast
     - wus_asap7_eco
     - lane 0 37.2 ps and lane 1 41.4 ps at SS, 25.3 ps and 27.1 ps at FF
     - None at the pins. The ECO keeps the clock tree of wus_asap7, and
       sign-off timing includes the skew and passes.
   * - clock skew within a lane against 0.100 ns
     - wus_sg13g2
     - lane 0 0.268 ns and lane 1 0.239 ns at slow, lane 1 0.136 ns at fast
     - None at the pins. Sign-off timing includes the skew.
   * - west end's mean insertion against the port registers' mean in
       shift, against 0.150 ns
     - wus_sg13g2
     - -0.159 ns at slow. In shift every scan flip-flop is a port register
       through ``scan_en``, and the reset synchronizer of clk_core sits
       near the clock pin. Func passes.
     - None. Shift hold and setup pass at every corner.
   * - register clock-pin slew against 0.150 ns at slow
     - wus_sg13g2
     - 3 pins at 0.1500 to 0.1504 ns, below one leaf buffer of the intake
     - None at the pins. Sign-off timing includes the slew, and the
       sign-off command's slew check passes.
   * - utilization against the floorplan's 68%
     - wus_sg13g2
     - 68.01%, with the spare clusters' 0.43 points
     - None.
   * - whole-die skew, insertion and clock power above release 1.2
     - all
     - whole-die skew 45.4 ps and 0.363 ns at slow (the sign-off command
       counts the spare flip-flops), SG13G2 mean insertion 2.175 ns, clock
       power 5.21 mW and 17.62 mW
     - Balance your tree against the insertion in the timing models.
   * - the sign-off command's RTL proof on SG13G2 can fail on a loaded
       machine, when a time limit of its own makes it read the RTL another
       way
     - wus_sg13g2
     - passed in the release 1.3 run, run record RTL proof on SG13G2
     - None on the views. A rerun that fails this way on the same files
       reflects no change of the design.
   * - cells above the first plan estimate
     - both
     - 57,106 and 56,900 at synthesis, against 46,000 and 30,000
     - None. The outline was fixed at RTL freeze from the real size.

All figures in this table are from the release 1.3 run, 12c5ca0.

.. list-table:: What the sign-off did not cover, release 1.3 run, 12c5ca0
   :header-rows: 1

   * - Item
     - Level
     - What to do in the chip
   * - The DRC deck ran on 38 of the die's 186 windows, and 16,504 markers on
       each level in 13 rules that stock blocks break too were not judged.
     - wus_asap7 and wus_asap7_eco
     - Run the full deck on the chip with the macro's GDS.
   * - The kit has no LVS deck, so metal and vias were traced to the cells'
       pins and no device was extracted.
     - wus_asap7 and wus_asap7_eco
     - Include the macro in the chip's connectivity check.
   * - Density was not checked.
     - wus_sg13g2
     - Check density and fill on the chip.
   * - The kit has no antenna rules.
     - wus_asap7 and wus_asap7_eco
     - None.
   * - Equivalence and the RTL proof compared the functional mode only
       (``scan_en`` and ``scan_mode`` low), and 6 of 34,587 compare points
       rest on random simulation.
     - both
     - Run the chip's scan patterns on the macro's netlist.
   * - The IR drop is static, with an ideal supply on every pin shape.
     - both
     - Analyse the drop on the chip with the macro's supply pins fed as they
       are.
