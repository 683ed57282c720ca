Tricot-WUS interface
====================

This document gives everything that is seen at the ports of ``wus_top`` and in
its registers. The computation itself is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock
   * - clk_axi
     - in
     - 1
     -
     - west
     - AXI clock, half of clk_core, rising edges aligned
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - rst_axi_n
     - in
     - 1
     - async
     - west
     - AXI reset, active low
   * - re_valid
     - in
     - 1
     - clk_core
     - south
     - RE valid
   * - re_ready
     - out
     - 1
     - clk_core
     - south
     - RE ready
   * - re_data
     - in
     - 32
     - clk_core
     - south
     - I in bits 31:16, Q in bits 15:0, two's complement
   * - re_symbol_last
     - in
     - 1
     - clk_core
     - south
     - last RE of a WUS symbol
   * - re_subframe_last
     - in
     - 1
     - clk_core
     - south
     - last RE of the last WUS symbol of a subframe
   * - dec_valid
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse with each decision
   * - dec_status
     - out
     - 2
     - clk_core
     - north
     - 0 continue, 1 detected, 2 absent, 3 error
   * - dec_group
     - out
     - 3
     - clk_core
     - north
     - best group
   * - dec_offset
     - out
     - 2
     - clk_core
     - north
     - best start offset
   * - irq
     - out
     - 1
     - clk_core
     - north
     - interrupt, active high, level
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - both
     -
     - clk_axi
     - north
     - AXI4-Lite, 12-bit address, 32-bit data, with WSTRB and PROT
   * - scan_en
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - both
     - west
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 16
     - both
     - west
     - scan chain inputs, chain 15 on clk_axi
   * - scan_out
     - out
     - 16
     - both
     - west
     - scan chain outputs

Every output comes from a flip-flop. Every input reaches its flip-flops
through at most a hold-enable gate. ``dec_status``, ``dec_group`` and
``dec_offset`` hold their values from one decision to the next. The AXI
protection attributes (``axi_awprot``, ``axi_arprot``) are accepted and
ignored.

RE stream
---------

A transfer takes place at a rising edge of clk_core with ``re_valid`` and
``re_ready`` both high. ``re_ready`` comes from a flip-flop, and a skid
register takes the beat that is in flight when it falls. The source may
change ``re_valid`` freely. The intake always accepts REs while it has room,
also outside a detection window.

``re_ready`` is low while the core reset is asserted, while an open window
has both symbol banks in use, and for the last RE of a symbol inside a window
until the lanes are within N + 4 cycles of finishing the symbol before it.
Outside an open window the REs are discarded, so ``re_ready`` stays high there
even while the lanes still read a bank.

Decision and interrupt
----------------------

``dec_valid`` is high for one clk_core cycle with each decision and never
while the core reset is asserted. ``dec_group`` and ``dec_offset`` are 0 with
the error status. ``dec_status``, ``dec_group`` and ``dec_offset`` are 0 from
the core reset until the first decision.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit
in ``IRQ_ENABLE``. It rises within eight clk_core cycles of the ``dec_valid``
pulse or the framing error that sets a bit, follows a write to either register
within three clk_core cycles of the write's B response, and is low while the
AXI reset is asserted.

AXI4-Lite
---------

The slave accepts one write (AW and W, in any order or together) and one read
at a time. Each channel's ready comes from a flip-flop, and ``axi_bvalid`` and
``axi_rvalid`` stay high with their data until the master takes them. Bits 1
and 0 of an address are ignored.

``axi_bvalid`` rises at the second clk_axi edge after the write is accepted
(the later of the AW and W handshakes). ``axi_rvalid`` rises at the second
clk_axi edge after the AR handshake, and at the third for ENERGY, because each
lane registers the slot before it reads its energy bank. The read data and
response are loaded at the edge before ``axi_rvalid`` rises.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read or write of an address not in the map
     - SLVERR; a read returns 0
   * - write to a read-only register
     - OKAY, no effect
   * - write with some WSTRB bits low
     - only the enabled bytes change; a command bit acts only when its byte is
       enabled
   * - a read and a write accepted in the same cycle
     - the read returns the value from before the write
   * - read of ENERGY, DECISION, BEST_ENERGY or NOISE while the core reset is
       asserted at the edge that loads the read data
     - SLVERR, data 0
   * - read of an energy while the lanes update it
     - the value from just before or just after the update, never a mix
   * - write to a configuration register during a window
     - stored at once, used from the next START
   * - software clear and hardware set of one IRQ_STATUS bit in one cycle
     - the bit stays set
   * - START while a window is pending or open
     - ignored
   * - START or STOP while the core reset is asserted
     - the write completes with OKAY and the command is lost
   * - START and STOP in one write
     - START is ignored, STOP acts as alone

Register map
------------

All registers are 32 bits wide. Fields not listed read 0 and ignore writes.
The reset values are those after the AXI reset; the core reset does not
change any register in this table except the read-only ones that reflect the
core. DECISION, BEST_ENERGY, NOISE and ENERGY keep their values through the
AXI reset; only the core reset clears them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [7:0] METAL_REVISION, [15:8] BASE_REVISION, [31:16] block code
       0x5755
     - 0x5755_0100
   * - 0x004
     - CAPABILITY
     - RO
     - [7:0] LANES, [15:8] SLOTS
     - LANES, 32 / LANES
   * - 0x008
     - CTRL
     - WO
     - [0] START, [1] STOP, write 1 to act; reads 0
     - 0
   * - 0x00C
     - STATUS
     - RO
     - [0] BUSY (window pending or open), [1] CORE_RESET (core reset
       asserted), [2] ALIGNED (intake aligned to the subframes)
     - reflects the core
   * - 0x010
     - CONFIG
     - RW
     - [0] MODE (0 NB-IoT, 12 REs; 1 LTE-M, 24 REs), [11:8] DURATION (maximum
       subframes minus 1), [24:16] CELL_ID
     - 0x0000_0F01
   * - 0x014
     - FREQ
     - RW
     - [9:0] SYMBOL_STEP, [25:16] GAP_STEP
     - 0
   * - 0x018
     - IRQ_STATUS
     - RW1C
     - [0] DECISION (every decision), [1] WINDOW_END (detected, absent or
       error), [2] STREAM_ERROR (any framing error)
     - 0
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
     - 0
   * - 0x020
     - DECISION
     - RO
     - [1:0] status, [6:4] group, [9:8] offset, [20:16] subframe count c
       of the last decision
     - 0 after the core reset
   * - 0x024
     - BEST_ENERGY
     - RO
     - E_max of the last decision
     - 0 after the core reset
   * - 0x028
     - NOISE
     - RO
     - window noise W of the last decision
     - 0 after the core reset
   * - 0x040 + 4·g
     - ROOT[g], g = 0 to 7
     - RW
     - [7:0] Zadoff-Chu root of group g
     - 3 + 16·g
   * - 0x080 + 4·i
     - THRESHOLD[i], i = 0 to 15
     - RW
     - [15:0] T_det, [31:16] T_abs, for subframe count c = i + 1
     - 0x0000_FFFF
   * - 0x100 + 4·h
     - ENERGY[h], h = 0 to 31
     - RO
     - stored energy E of hypothesis h (h = 4·group + offset); 0 from a
       window's opening until its first pair completes, and after the core
       reset
     - 0 after the core reset

``DECISION``, ``BEST_ENERGY`` and ``NOISE`` change together, no later than the
``IRQ_STATUS.DECISION`` bit of the same decision is set. ``STATUS.BUSY`` rises
within four clk_core cycles of the START write's acceptance.

``ID.BASE_REVISION`` changes only with a new set of base layers.
``ID.METAL_REVISION`` is 0x00 in a base release and is raised by a change
made in the metal layers alone. Each of its bits comes from a tie cell of its
own, with a tie cell of the other value beside it, so such a change sets the
field by moving at most eight connections.

Resets
------

Each reset port is asserted asynchronously and may fall at any phase of the
clocks. The domain reset follows two edges later and is released four edges
after the port rises. Both clocks run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_core_n alone
     - 4 clk_core cycles
     - The window, the intake, the lanes and the detector are cleared; the
       intake becomes not aligned; ``re_ready`` and ``dec_valid`` are low; the
       energies, DECISION, BEST_ENERGY and NOISE read 0 afterwards. The AXI
       domain keeps its registers and serves accesses, with the outcomes in
       the table above. A command in flight is lost. An RE accepted at the
       edge that asserts the core reset is discarded unchecked. A decision
       due at that edge is cut: ``dec_valid`` stays low, the decision may
       show on ``dec_status``, ``dec_group`` and ``dec_offset`` for that
       cycle, and its IRQ_STATUS bits may or may not be set.
   * - rst_axi_n alone
     - 4 clk_axi cycles
     - The registers return to their reset values and every AXI ready and
       valid is low; a transfer in progress is dropped and its response is not
       given. ``irq`` falls. A running window goes on with the configuration
       that the core copied at START; its decisions still leave on the
       ``dec_`` ports, but their IRQ_STATUS bits set during the reset are lost.
       A command in flight is lost and never fires twice.
   * - both
     - 4 clk_axi cycles
     - as both rows above

A transfer accepted before its domain reset is asserted may lose its response.
In the first cycle after a domain reset is released, its ports accept
transfers.
