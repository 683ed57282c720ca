Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a concrete failing case, the
fix that the design carries, and the test or run that must show the fix
working. The last two rows came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LTE-M from an always-valid source: the last symbol of a subframe fills
       the free bank early, waits most of the previous symbol, and the
       decision leaves about 760 cycles after the last RE, against 512.
     - high
     - The intake accepts a symbol's last RE inside a window only when the
       lanes are within N + 4 issues of finishing the current symbol.
     - bench run workload (FIGURE decision_cycles against the limit);
       runs paced and nbiot
   * - R2
     - AXI read with axi_rready held high: with nothing but buffers between
       port and flip-flop, rvalid cannot fall after the handshake and the
       master takes the beat twice. The B channel fails alike.
     - high
     - Outputs come from flip-flops; axi_rready and axi_bready drive the hold
       enables of the R and B output registers.
     - bench run axi (ready held high, held low, random)
   * - R3
     - The accumulate stage (16:1 read of 48 bits, saturating add, write
       fan-out) misses the SG13G2 slow corner by about 0.2 ns.
     - high
     - The next slot's bank entry is prefetched in L6, so L7 holds a 2:1
       select and the add; every stage is held to about 16 SG13G2 levels.
     - placed timing at the slow corner on both kits
   * - R4
     - A window of one subframe, or odd subframe counts: the combiner squares
       only at the second subframe of a pair, so no decision leaves.
     - high
     - At the first subframe of a pair the combiner reports a provisional
       energy that is not stored.
     - bench run absence (maximum durations 1 and 3, detection at count 1)
   * - R5
     - A reset of one domain during a START toggle: a core reset re-fires the
       last command, an AXI reset fires a phantom one, and an AXI reset
       clears the configuration under a running window.
     - high
     - While either reset is asserted the receiving side follows the toggle
       and fires nothing; the core copies its configuration at START.
     - bench runs reset_core and reset_axi (reset in each cycle of the
       transfer, AXI reset mid-window)
   * - R6
     - rst_axi_n falls shortly after an edge; synchronously reset ready and
       valid flip-flops stay high to the next edge and a handshake completes
       into a slave in reset.
     - medium
     - Every ready and valid output is forced low by its domain reset, which
       is the same timed reset that clears the logic behind the port (see
       R12), so a port never accepts while its logic is in reset.
     - bench runs reset_core and reset_axi (several phases between edges,
       valid held)
   * - R7
     - Full-scale REs matched at -135 degrees saturate both pair-sum
       components at -2^23; the energy term is then exactly 2^32 and wraps
       to 0 in 32 bits.
     - medium
     - The term is clamped to 2^32 - 1 before the saturating add.
     - bench run saturation, bit-exact against the model
   * - R8
     - The next subframe enters the free bank and the noise sum before the
       previous one is decided, so the decision uses the wrong noise and
       count.
     - medium
     - A subframe record (noise, count, error) closes at the subframe's end
       and travels in order to the detector.
     - bench run workload (every decision and the noise read-back)
   * - R9
     - SG13G2 area: about 9,000 scan flip-flops of 63.5 um2 give about
       790,000 um2, not 650,000.
     - medium
     - The outline is recomputed from the first synthesis.
     - cell area and utilization at the trial floorplan
   * - R10
     - clk_axi (about 800 sinks at the center) against clk_core (about 8,500
       sinks along the die): 150 ps apart in insertion, so every crossing bit
       needs hold buffers and setup loses the difference.
     - medium
     - Both trees are balanced to the same insertion at the crossing
       registers; the clock script reports the difference at every corner.
     - clock script on the first clock tree; hold at the fast corner
   * - R11
     - LANES = 3 gives 11 slots and 264 cycles per LTE-M symbol, against 256;
       four lanes at two-lane speed would still meet a fixed bound of 384.
     - low
     - LANES is 2 or 4; the limits hold symbol cycles times lanes to 768,
       with the lane count read from a register.
     - bench run workload (FIGURE lanes, FIGURE symbol_cycles)
   * - R12
     - Only the AXI domain is reset while the core runs, just after a START
       toggle. The asynchronously cleared synchronizer output reaches the
       core's toggle receiver in the setup window of a clk_core edge, so some
       configuration-copy registers take the command and others do not. The
       same holds for re_ready, which would fall at an arbitrary time.
     - high
     - Two ordinary flip-flops on the domain's clock follow the
       asynchronously cleared pair, and every internal, cross-domain and
       port-gating use takes the reset from them, so assertion is timed too.
       The minimum reset length covers the two extra edges.
     - bench run reset_axi (reset in each cycle of a START transfer and at
       several phases); crossings check of the sign-off command
   * - R13
     - Software starts a window while the FFT sends the middle of a
       subframe. If the next symbol were taken as symbol 0, the Gold state
       and the symbol count would stay misaligned for the whole window, and a
       WUS that is present would be reported absent.
     - high
     - Outside a window the intake accepts and discards REs but tracks the
       markers; a window opens at the first RE of a subframe, and after a
       core reset the intake discards through the first re_subframe_last.
     - bench run nbiot (case late_start), bench run reset_core

Review of the closure changes
-----------------------------

The closure work changed the ASAP7 grid, the clock structure, the AXI read
of the energies and the mapping script, so the changed plan was reviewed
the same way. Each row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ASAP7 M8 straps 1.6 um wide run along the rails and cover three rails
       of the other net each, so those rails' stacks to M9 cannot pass: 27
       of 183 rails, 30% of the rows, lose one supply.
     - high
     - Each M8 strap lies over a rail of its own net and is narrow enough to
       leave the other net's rails free.
     - check_power_grid and static IR drop on the new grid (runs record
       of the ASAP7 grid)
   * - C2
     - Single-cut stack pads miss the minimum area on M5 to M8, while a pad
       filled across the strap overlap blocks vertical tracks under 14.8%
       of the die, against 4.4 to 5% for the straps it replaces.
     - high
     - Each pad is stretched along its layer to the minimum area; narrow
       lower straps stay only where a measurement shows that stacks cannot
       serve.
     - DRC and global-routing overflow on the new grid (runs record of the
       ASAP7 grid)
   * - C3
     - The scan chain ends sit across the whole die, so the port registers
       span every region, and a tree that meets the in-lane targets still
       puts lane 1's chain ends 0.70 ns after the port registers' mean on
       SG13G2, against a bound of 300 ps.
     - high
     - Each chain starts and ends in the west end next to the scan ports,
       and every region's mean arrival is held within 25 ps (ASAP7) or
       150 ps (SG13G2) of the port registers' mean.
     - sign-off clocks check; check_clocks region rows
   * - C4
     - With the ENERGY read slot registered in the core domain, read data
       leaves one AXI cycle later, so a read and a write accepted in the
       same cycle could return the new value, against the stated order.
     - high
     - Only ENERGY reads are delayed, and no write reaches an energy within
       that cycle; the core-reset error response is taken at the edge that
       loads the data, and the slot register is clocked ungated.
     - bench run axi (a read and a write accepted at the same edge on every
       register class)
   * - C5
     - ABC's delay target is the whole period (1,017 ps and 5,425 ps), which
       leaves nothing for clock-to-Q, setup, uncertainty, OCV and wire; an
       area-recovering map at that target would stretch cones past the
       period.
     - medium
     - The target comes from the logic budget (650 ps and 3,500 ps); the
       area map is judged at placement against the delay map at the same
       RC.
     - area-mapping run record

Review of the SG13G2 clock network
----------------------------------

The plan for release 1.1 replaces SG13G2's clock network with a designed
trunk and equal-depth local trees. It was read against the requirements,
the released figures and the clock, grid and floorplan scripts, and worked
by hand from the kit's slow tables and the fitted wire RC.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A lane holds 3,591 flip-flops: 2,544 in 64 bank entries of 31 to 48
       registers, 999 behind one pipeline gate and 48 ungated. At 8 sinks a
       net, the entry registers sit one leaf level below their gate and the
       pipeline registers three, about 1 ns apart before any balancing. A
       trunk changes nothing below the taps.
     - high
     - No gate drives more than 48 registers: the pipeline and detector
       gates are cloned, ungated groups of up to 48 sit behind gates with
       their enables tied high, and gates are not merged. Every register
       sits one gate, one gate driver and one leaf below its tap's branch
       buffer.
     - gate stage log and check_clocks lane rows, runs clock-sg13g2-1 and
       clock-sg13g2-2 (runs/clock_network.rst), and the clock cost
       script's registers per gate in the release 1.1 run
       (run record Release 1.1: 341 gates of at most 48 registers, none
       ungated). The lane skew target is still missed (0.261 / 0.273 ns).
   * - K2
     - About 1,470 of clk_core's 1,550 ungated registers lie in the center,
       so center taps would need two more levels than the lane-end taps,
       about 0.5 ns, and port registers at the scan ports and at the ``re_``
       and ``dec_`` pins would sit about 0.5 ns apart.
     - high
     - Each tap's tree has one fixed depth: up to eight branch buffers of
       up to six gates each, with every level sized to its median stage
       delay. The clock check reports each tap's insertion.
     - check_clocks tap rows and the sign-off command's port-register skew,
       run clock-sg13g2-2, and the release 1.1 run (tap means 1.911 to
       1.975 ns, port-register skew 159.4 ps, run record Release 1.1)
   * - K3
     - The rst_axi_n synchronizer sits in the west end, about 1.4 mm from
       the AXI units, and gates the AXI ready and valid outputs. Fed from
       the pin it is about 2 ns early; reached back from the center it is
       about 0.4 ns late.
     - medium
     - clk_axi has its own feed and follows clk_core's H-tree to the two
       center taps, and its west-end gate hangs on a chain of sg13g2_buf_4
       delayed to the center insertion. The west end stays a clk_axi region
       of the clock check.
     - check_clocks clk_axi region rows and crossing balance, run
       clock-sg13g2-2, and the release 1.1 run (west end -0.047 ns in
       shift, crossing +0.083 ns, run record Release 1.1)
   * - K4
     - The kit's stock RC has no slow corner and half the Metal5
       capacitance that the sign-off extraction finds, so a repeater spacing
       taken from it is too long, and the feed as one stage reads about
       0.18 ns of slew.
     - low
     - The longest trunk stage comes from the fitted Metal5 RC at the slow
       scale and the slow table of sg13g2_buf_16, the feed is split at its
       middle, and a sg13g2_buf_16 stands at each clock pin.
     - check_clocks trunk slew row on each corner's SPEF, run
       clock-sg13g2-2, and the release 1.1 run (0.150 ns at slow, at the
       check's bound, run record Release 1.1)

Review of the clock networks plan (release 1.2)
-----------------------------------------------

The plan for release 1.2 takes both kits' clock networks to the clock
check's targets, lets ASAP7's shift mode time every register, and makes the
ASAP7 build repeatable. It was read against the requirements, the released
design's records, the clock and tree scripts, the constraints and the kit's
clock gate models, and cases were worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - On ASAP7 the kit's clock gate passes its rising edge only on an arc
       without a condition, and the timer drops that arc while a
       conditional arc's condition is constant 1. A gate with its enable
       tied high would therefore clock none of the 1,521 ungated clk_core
       and 178 clk_axi registers that it takes, the west end's reset
       synchronizers among them, and both ASAP7 levels would fail on
       unconstrained endpoints.
     - high
     - ASAP7's ungated registers sit behind a clock buffer stage matched
       to a gate's delay, never behind a tied-high gate.
     - open: ASAP7's new network is not built in the flow yet. The clock
       check's insertion rows now fail on any register without a rising
       clock edge (run record Shift timing on ASAP7).
   * - L2
     - The same model fault acts in release 1.1's shift mode, whose
       constraints hold ``scan_en`` at 1. The flow's timer and the clock
       check then give about 9,700 gated ASAP7 registers no clock in
       shift, and on both kits the paths from ``scan_en`` are timed in no
       mode. Measured with ``scan_en`` free, 21 of those paths miss hold
       by up to 45.1 ps at SS on release 1.1's ASAP7 database.
     - high
     - The shift constraints of both kits leave ``scan_en`` free, with
       the reason beside the line, so the scan, functional and ``scan_en``
       paths are timed at the shift clock, and the sign-off configurations
       give ``scan_en`` the scan budget. Global routing and the ECO repair
       shift hold.
     - run record SG13G2 scan enable timing and item-keyed pending rows
       (release 1.3 run): shift hold +6.0 ps at FF on wus_asap7, +35.7 ps
       at fast on wus_sg13g2 with 11,842 ``scan_en`` endpoints timed
       (worst +0.515 ns), and 0 registers without a rising clock edge on
       every level; no pending row names the clock check's insertion
       items
   * - L3
     - With the fanout limit of 8, eight taps of eight branch drivers of
       four gates carry at most 256 of SG13G2's 341 gates, so bounded
       branches need 16 taps or a second branch level, which adds about
       0.16 ns and about 100 drivers against targets that left no room.
     - medium
     - A branch driver serves only gates within about 150 um, up to the
       fanout limit, on 16 taps or a second branch level, clk_axi alike.
       Insertion is held to 2.3 ns and clock power to 18.5 mW.
     - open: 16 taps with branches within 150 um were built and judged on
       global-route estimates (run record SG13G2 clock network between the
       gates, attempt 5). Insertion rose to 2.024 ns, but the lane skews stayed
       at 0.192 and 0.215 ns, and the change was taken back.
   * - L4
     - Release 1.1's weak driver lost 0.527 ns from placement to the ECO
       besides 0.232 ns of skew. A margin of 0.5 ns plus a skew bound of
       0.150 ns still skips it at +0.686 ns.
     - medium
     - The placement step's margin is 0.7 ns, the recorded loss without
       skew plus the whole-die skew bound, and its buffers count against
       utilization.
     - run record Weak drivers buffered after SG13G2 placement, section
       Margin of 0.7 ns: 757 buffers at placement, and no weak driver and
       no round in the ECO of the SG13G2 build at 8f1196b and of the
       release 1.2 run
   * - L5
     - Tree-stage estimates missed the routed skew by 7 ps on ASAP7 and up
       to 0.050 ns on SG13G2, and the routed per-gate delay moves a branch
       by whole buffers, too coarse to trim the excess.
     - medium
     - A tree is routed only when its estimates meet the targets with the
       recorded error as margin at both corners. A routed delay stage, if
       any, runs before the ECO's hold repair and the leakage ECO.
     - the attempts tables of run records SG13G2 clock network between the
       gates and ASAP7 clock network: no attempt met its targets with that
       margin, so none was routed

Review of the spare cell and metal-only ECO plan (release 1.3)
--------------------------------------------------------------

The plan for release 1.3 adds spare cells and a metal revision to both
kits, fixes the SG13G2 trunk's feed stage, and proves on a trial change
that a fix can be made and signed off in metal alone. It was read against
the requirements, the released design's records, the placement, clock
and leakage scripts and the sign-off command's frozen check, and cases
were worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A trial that moves the metal revision on a scratch database but
       leaves the RTL, the synthesized netlist and the bench at 0x00 fails
       equivalence, the RTL proof and the bench on the final netlist, and
       a trial limited to frozen, routing, DRC, LVS and slack never meets
       them, so it could pass while the path that it proves does not work.
     - high
     - The trial is made as a real fix: a patch in ``eco/`` to a copy of
       the RTL and bench, the patched RTL synthesized as the new
       ``files.synth``, and every check run on the trial's configuration.
     - run record Trial metal-only ECO
   * - M2
     - SG13G2 clusters of four 49 um2 flip-flops and muxes, about
       414 um2, add 0.63% of the core to release 1.2's 67.5%, about
       68.1% against the range's 68%.
     - medium
     - SG13G2 clusters hold two flip-flops and no mux, about 280 um2.
     - ``check_floorplan`` utilization on the placed and final databases;
       run record Spare cells, metal revision and trunk rule; run record
       Release 1.3 run: 68.01% on the final database, still 0.01 points
       over (pending)
   * - M3
     - A spare flip-flop clocked from the nearest leaf in the center most
       likely lands on a gated leaf (576 of the register file's bits sit
       behind 72 write-enabled gates), so a new sticky bit never sets, and
       a ninth sink on an SG13G2 leaf breaks the fanout limit of 8.
     - high
     - Spare flip-flops are clocked at build time as sinks of free-running
       leaves, clk_core in the lanes and half clk_core, half clk_axi in
       the center, and are not dont_touch, so the tree builder takes them.
     - ``check_spares`` (each spare flip-flop with its clock and leaf, and
       no clock gate with a live enable on its way); ``check_clocks``
       lists them by clock; the trial's clock check
   * - M4
     - The leakage ECO ranks cells by slack, and a spare with no timed path
       ranks first: dont_touch spares stop ``swapMaster`` with ODB-0368,
       and free ones all become RVT.
     - high
     - The leakage ECO skips spares, as it skips the clock drivers, and
       reports their share of the leakage.
     - ``check_spares`` on wus_asap7_eco (every spare LVT); the leakage
       stage's log. Run record Release 1.3 run: 780 of 780 spares LVT
       after the ECO, spares' leakage share 3.79%
   * - M5
     - The detailed router also moves neighbouring wires and clock trunks
       on a routed database, whatever their wire type, so a trial that
       rerouted neighbours on every layer would pass a frozen check that
       keeps only base layers, pins and outline.
     - medium
     - The other nets are held as special wires in a scratch session from
       the DEF, the new wiring is spliced into the patched DEF, and the
       frozen check also keeps the layers above those that the change
       needs. The clock check runs, and the record names the layers that
       changed.
     - run record Trial metal-only ECO (frozen check with its layers, clock
       check)
