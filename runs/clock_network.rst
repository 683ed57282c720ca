SG13G2 clock network
====================

The SG13G2 clock network is measured by level with
``scripts/clock_cost.tcl``, so that a new network can be held against the
released one. The script reads a routed database, the functional
constraints and the slow corner's extracted parasitics, and walks each
clock from its port to the register clock pins. It can also read the
sign-off command's table of instance power at the workload
(``power/instances.tsv`` of a sign-off run, named by ``POWER_TABLE``) and
hold the sum against the clock power of that run's report
(``SIGNOFF_REPORT``). Without ``DATABASE`` and ``SPEF`` it reads the
level's ``final.odb`` and the slow SPEF of its views. It stops with an
error where a table cannot be filled, for example at a register clock pin
without an arrival, a cell in the tree that is neither a buffer, an
inverter nor a clock gate, an unrouted clock net, or an instance of the
power table that is not in the database.

Each cell of the network gets one level:

- Clock gates are the ``sg13g2_slgcp`` cells, and the cells named
  ``<gate>_clone_<n>``, ``clk_core_open_gate_<n>`` and
  ``clk_axi_open_gate_<n>``.
- Branch delay buffers are found by name: the tree stage's ``*_delay_*``,
  ``*_balance_*`` and ``*_west_buffer``, and ``clk_axi_west_*``.
- The feed and top of tree start at the clock port. A buffer belongs to it
  while it is the only load of its net that leads on to clock gates, and
  the feed ends at the first net with two or more such loads. A branch that
  leaves it towards ungated registers does not end it, and a named delay
  buffer on it keeps its own level. ``clk_core_trunk_*``,
  ``clk_axi_trunk_*``, ``clk_core_tap_*`` and ``clk_axi_tap_*`` count here.
- Above the gates are the other buffers with a clock gate below them, and
  the cells named ``*_branch_*``.
- Below the gates are the other buffers, with only registers below them,
  whether behind a gate or on an ungated branch, and the cells named
  ``<gate>_drive`` and ``<gate>_leaf_<n>``.
- A cell whose output drives nothing, such as the tree builder's dummy
  loads (``clkload*``), takes the level of the net that it loads.

The insertion of a level is the mean over the register clock pins of the
delay spent in it. A stage's delay, from its cell's input to the next
cell's input, counts to the cell's level, and the port's own delay to the
feed. Arrivals are taken midway between early and late, as in the clock
check, so that the levels add up to the clock check's mean insertion. The
wire of a level is the routed length of the nets that its cells drive, and
the clock port's net counts to the feed. The power of a level is the sum of
its cells' ``total_w``.

Release 1.0
-----------

The figures come from release 1.0's build (commit 749f180, run
release-sg13g2): the final database, the slow SPEF of its views, which
equals the sign-off extraction at that corner, and the sign-off command's
power table at the typical corner with the workload's activity. The
command was::

   KIT=sg13g2 LEVEL=wus_sg13g2 OUT=build/wus_sg13g2 THREADS=4 \
     DATABASE=build/wus_sg13g2/final.odb \
     SPEF=build/wus_sg13g2/views/wus_sg13g2_slow.spef \
     POWER_TABLE=build/signoff/wus_sg13g2/power/instances.tsv \
     SIGNOFF_REPORT=build/signoff/wus_sg13g2/report.json \
     openroad -no_init -no_splash -exit scripts/clock_cost.tcl

It ran in 31 s. The power shares are of the sign-off command's clock power,
22.14 mW for both clocks together.

.. list-table:: clk_core by level, 10,715 registers, slow corner
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Wire (um)
     - Insertion (ns)
     - Power (mW)
   * - feed and top of tree
     - 6
     - 185.1
     - 1,553
     - 0.773 (18.1%)
     - 0.190 (0.9%)
   * - above the gates
     - 158
     - 2,921.2
     - 14,007
     - 1.949 (45.7%)
     - 2.597 (11.7%)
   * - clock gates
     - 179
     - 5,521.2
     - 2,695
     - 0.152 (3.6%)
     - 0.507 (2.3%)
   * - below the gates
     - 3,350
     - 55,399.1
     - 468,438
     - 1.085 (25.4%)
     - 13.911 (62.8%)
   * - branch delay buffers
     - 556
     - 8,070.5
     - 45,758
     - 0.305 (7.1%)
     - 3.533 (16.0%)
   * - total
     - 4,249
     - 72,097.0
     - 532,450
     - 4.264
     - 20.738 (93.7%)

.. list-table:: clk_axi by level, 755 registers, slow corner
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Wire (um)
     - Insertion (ns)
     - Power (mW)
   * - feed and top of tree
     - 7
     - 194.1
     - 1,653
     - 1.032 (23.7%)
     - 0.102 (0.5%)
   * - above the gates
     - 35
     - 600.6
     - 3,109
     - 0.519 (11.9%)
     - 0.291 (1.3%)
   * - clock gates
     - 72
     - 2,220.8
     - 1,060
     - 0.139 (3.2%)
     - 0.100 (0.5%)
   * - below the gates
     - 298
     - 6,439.3
     - 38,123
     - 0.501 (11.5%)
     - 0.669 (3.0%)
   * - branch delay buffers
     - 64
     - 929.0
     - 3,022
     - 2.158 (49.6%)
     - 0.236 (1.1%)
   * - total
     - 476
     - 10,383.8
     - 46,967
     - 4.349
     - 1.398 (6.3%)

.. list-table:: Registers per clock gate
   :header-rows: 1

   * - Registers behind the gate
     - clk_core gates (registers)
     - clk_axi gates (registers)
   * - 1 to 8
     -
     - 72 (576)
   * - 17 to 32
     - 112 (3,552)
     -
   * - 33 to 48
     - 64 (3,072)
     -
   * - 513 to 1,024
     - 3 (2,514)
     -
   * - no gate
     - 1,577 registers
     - 179 registers

.. list-table:: Gates and ungated registers by region
   :header-rows: 1

   * - Region
     - clk_core gates
     - clk_core ungated registers
     - clk_axi gates
     - clk_axi ungated registers
   * - west end
     - 0
     - 4
     - 0
     - 4
   * - lane_0
     - 65
     - 52
     - 0
     - 0
   * - center_north
     - 1
     - 512
     - 71
     - 175
   * - center_south
     - 48
     - 957
     - 1
     - 0
   * - lane_1
     - 65
     - 52
     - 0
     - 0

No register sits behind two gates. The three gates of over 512 registers
are the two lanes' pipeline gates and the detector's gate, which stands
alone in center_north with 516 registers. The other 64 gates of each lane
are its bank entries.

Most of clk_core's insertion lies above the gates. The feed takes 0.773 ns
over 1,553 um of wire from the west pin to the first split, through six
repeaters (four ``sg13g2_buf_8`` and two ``sg13g2_buf_16``). From there the
tree takes 1.949 ns to the gates, and 0.587 ns of that is spent in 71
``delaybuf_*`` buffers that the tree builder added to balance the gates'
subtrees against each other. The gates' clock inputs arrive between 2.45
and 3.76 ns. Below the gates the mean is 1.085 ns, and the branch delay
buffers add 0.305 ns. clk_axi spends half of its insertion, 2.158 ns, in
branch delay buffers: the crossing balance put 16 ``sg13g2_buf_4`` in
series at its root, which take 2.036 ns, to match clk_core at the crossing
registers.

Cells, wire and power go below the gates. That level holds 3,648 of the
4,725 cells of both clocks, 61,838 of their 82,481 um2, 507 of their 579 mm
of wire and 14.58 mW (65.9%) of the clock power, since the tree builder
holds each leaf net to 8 sinks. The branch delay buffers are the next
largest, at 620 cells, 9,000 um2 and 3.77 mW (17.0%). The buffers above the
gates take 2.89 mW (13.0%), the gates 0.61 mW and the feeds 0.29 mW.

The sign-off command's clock power is the sum of the instance power of
every cell other than a register that has a clock on an output pin: the
buffers and inverters of both trees, the tree builder's 367 dummy loads
(0.58 mW) and the 251 gates. The levels add up to it exactly (22.136 mW),
and the script checks that sum against the report. A cell's switching
power includes the pin capacitance that it drives, so the register clock
pins' load is counted in the clock power. The registers' own internal
power on each clock edge is counted with the flip-flops (41.24 mW), and it
cannot be split off, since the table gives one internal figure per
instance.

With a copy of the power table in which ``clkbuf_0_clk_core`` was spelled
``clkbuf_0_clk_kore``, the script stopped with exit status 1::

   Error: clock_cost.tcl, 420 1 instances of build/instances_misspelled.tsv are not in build/wus_sg13g2/final.odb: clkbuf_0_clk_kore

New network at the tree stage
-----------------------------

The new network (specification, section Clocks, resets and test) was judged
at the tree stage, on global-route estimates at the slow corner, on release
1.0's placement with the weak-driver step (flow ed81dde and after). The
figures are the register arrivals (late, slow) by clock and region, read by
a short listing after a fresh global route; the lane rows are clk_core's
lane_0 and lane_1. Each attempt changed one thing against the one before.

.. list-table:: Attempts at the tree stage, slow corner, global-route estimates
   :header-rows: 1

   * - Attempt
     - Change
     - Registers, earliest to latest
     - Lane skew 0 / 1
     - Outcome
   * - 1
     - equal cells, no gate of over 48 registers, no gate spanning over
       350 um
     - 1.829 to 2.115 ns
     - not read
     - 835 gates put up to 13 gates on one branch buffer, over the fanout
       limit of 8; dropped
   * - 2
     - gates spanning up to 600 um (418 gates), each level sized towards
       clk_core's median on the mean of its registers, top down
     - 1.821 to 2.241 ns
     - not read
     - branch buffers slowed to sg13g2_buf_4 to meet the median pushed
       their late subtrees later; dropped
   * - 3
     - each level sized to its median stage delay, then drivers and leaves
       towards the median arrival, trials on global-route estimates
     - 1.887 to 2.229 ns
     - 0.315 / 0.224 ns
     - routed as run clock-sg13g2-1 (ed81dde)
   * - 4
     - as 3, with the trials taken against the global-route figure
       measured before them
     - 1.846 to 2.297 ns
     - 0.338 / 0.375 ns
     - dropped
   * - 5
     - as 3, trials and stages on placement estimates throughout
     - 1.828 to 2.184 ns
     - 0.239 / 0.238 ns
     - kept (f9ac11a), routed as run clock-sg13g2-2
   * - 6
     - as 5, with a sg13g2_buf_4 at the clock pin of every gate whose
       registers arrive early of the 90th percentile, in rounds (141
       buffers)
     - 1.828 to 2.257 ns
     - 0.271 / 0.268 ns
     - dropped

A seventh attempt on the kept stage, a sg13g2_buf_4 at the clock pin of
each gate whose registers arrive a whole buffer step (0.13 ns) early of
the median (12 buffers), gave 0.228 / 0.238 ns and was dropped. Gates
spanning up to 450 um instead of 600 um put 60 to 77 gates on six taps,
more than eight branch buffers of eight gates can take, and was not built
further.

Attempt 3's trials went wrong by up to 0.2 ns, because after
``replace_cell`` the resizer times the changed cell's nets from placement
while the rest keep their global-route figures. In attempt 5 the spread
within one gate driver's registers is 0.043 ns at the median and 0.100 ns
at most, and the leaves' mean arrivals run from 1.924 to 2.143 ns (first
to 99th percentile). Most of the spread is thus between gates. It comes from
the gates' clock inputs (1.306 to 1.431 ns), where the branch buffers drive
four to eight gates over up to 450 um, and from gate groups of 4 to 48
registers whose drivers cannot be slowed or sped up enough by size alone:
the west end's gates of four registers are early even with a sg13g2_buf_4
driver, and the intake's bank entries, spread over 450 um, are late even
with a sg13g2_buf_16.

The first run of the gate stage left the lanes' pipeline enables to drive
21 gate clones from one sg13g2_nand4_1 (0.66 pF, -10.2 ns at the tree
stage). The stage now repairs the enable nets after cloning.

New network routed
------------------

Run clock-sg13g2-2 took attempt 5 (f9ac11a) from release 1.0's synthesis
to the power grid, with placement and the weak-driver step at ed81dde,
through global and detailed routing, the ECO, the final database and the
views, then ran the project's checks and the sign-off command::

   git clone <repository> trial2 && cd trial2          # f9ac11a
   make views LEVEL=wus_sg13g2 THREADS=4 ROUTE_THREADS=8
   make check-clocks-only LEVEL=wus_sg13g2 DATABASE=build/wus_sg13g2/final.odb \
     VIEWS=build/wus_sg13g2/views VIEW_LEVEL=wus_sg13g2
   DATABASE=build/wus_sg13g2/final.odb SPEF=build/wus_sg13g2/views/wus_sg13g2_slow.spef \
     make clock-cost LEVEL=wus_sg13g2

Global routing ended with one congested cell and -0.015 ns of setup after
repair, detailed routing with no violation, and the ECO started at
+0.093 ns of setup and +0.025 ns of hold at fast and kept its first round
(+0.097 ns, +0.032 ns). Before its repairs the ECO found 70 slew
violations of up to 4.38 ns on scan_en's net to lane 1's pipeline gate
clones, which it split onto two buffers; the gate stage now repairs those
nets (5c2abcf and after).

The sign-off command (``signoff run signoff/wus_sg13g2.toml -j 8``) passed
28 checks, DRC, LVS, slack, clocks, electrical, crossings, equivalence and
the RTL proof among them, and failed the record check alone, because
``runs/signoff.csv`` holds release 1.0's figures::

   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 2036, recorded as 1956 (within 0.02)
           fail power_mw: 73.034, recorded as 78.833 (within 1.58)
   SIGNOFF FAIL wus_sg13g2 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

Its figures: clock power 16.16 mW, whole-die skew 0.333 ns and
port-register skew 0.192 ns (limit 0.300 ns), mean clk_core latency
1.949 ns, 74,726 placed cells, 67.3% utilization, IR drop 0.060%, no DRC
violation.

.. list-table:: Clock check on each corner's SPEF, slow corner unless stated, run clock-sg13g2-2
   :header-rows: 1

   * - Figure
     - Release 1.0
     - clock-sg13g2-2
     - Target
   * - mean insertion clk_core / clk_axi
     - 4.26 / 4.35 ns
     - 1.949 / 1.887 ns
     - at most 3.0 ns
   * - skew within lane 0 / lane 1
     - 0.291 / 0.269 ns
     - 0.234 / 0.258 ns (fast 0.103 / 0.095 ns)
     - at most 0.100 ns
   * - skew over all clk_core registers
     - 0.358 ns (sign-off, both clocks)
     - 0.315 ns
     - at most 0.150 ns
   * - register clock pins over 0.150 ns
     - 103, worst 0.201 ns
     - 4, worst 0.153 ns
     - none
   * - crossing balance, func / shift
     - -0.099 / -0.096 ns
     - +0.065 / +0.065 ns
     - within 0.075 ns
   * - trunk slew, worst pin
     -
     - 0.153 ns (clk_core_trunk_east/A)
     - 0.150 ns
   * - clk_axi west end against its port registers, shift
     - within 0.150 ns
     - -0.192 ns
     - within 0.150 ns
   * - insertion per tap, clk_core (means)
     -
     - 1.923 to 1.983 ns
     -

.. list-table:: The new network by level, clk_core, slow corner, power at the workload (typical), run clock-sg13g2-2
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Wire (um)
     - Insertion (ns)
     - Power (mW)
   * - trunk and taps
     - 24
     - 1,088.6
     - 11,885
     - 1.122 (57.6%)
     - 1.430
   * - branch buffers (above the gates)
     - 58
     - 1,264.6
     - 14,278
     - 0.195 (10.0%)
     - 1.786
   * - clock gates
     - 341
     - 10,518.1
     - 5,776
     - 0.206 (10.6%)
     - 1.356
   * - gate drivers and leaves (below the gates)
     - 2,894
     - 43,384.1
     - 471,652
     - 0.426 (21.8%)
     - 10.700
   * - branch delay buffers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 3,317
     - 56,255.5
     - 503,590
     - 1.949
     - 15.271

The power column is the sign-off command's instance power of run
clock-sg13g2-2 (``power/instances.tsv``). Both clocks together take
16.16 mW against 22.14 mW in release 1.0; clk_axi takes 0.89 mW against
1.40 mW. Below the gates the power went from 13.91 to 10.70 mW, and the
branch delay buffers' 3.53 mW are gone, while the trunk, the branch
buffers and the doubled gates cost 4.57 mW against 3.29 mW for the feed,
the tree above the gates and the gates of release 1.0.

clk_axi takes 453 cells, 8,646 um2 and 44,357 um of wire, with eight
sg13g2_buf_4 on its west branch. Against release 1.0, clk_core's network
has 932 fewer cells and 15,842 um2 less area. The gates went from 179 to
341 on clk_core, because every gate of over 48 registers or over 600 um is
cloned and the ungated registers sit behind 38 gates.

The trunk's 710 um feed stage from the middle repeater to the centre was
routed on Metal3 at the default width, because the clock nets were allowed
Metal2 to Metal5, so the double-width rule on Metal4 and Metal5 did not
apply to it, and its slew came out at 0.153 ns against 0.100 ns planned.
Global routing applies the clock layers to the clock nets above the leaves
alone, so these now route on Metal4 and Metal5. The clk_axi west branch was
timed on placement estimates, which read the centre branches early; it now
finishes on global-route estimates. The register clock-pin bound of the
sizing went from 0.130 to 0.120 ns on placement estimates. At the tree
stage on global-route estimates these three changes give a west branch at
1.979 ns against 1.953 ns at the centre, and lane skews of 0.255 and
0.233 ns. Global routing (e300482's flow, same placement) ended with no
congested cell, but its repair left -0.242 ns of setup on a clock gating
check of an intake bank entry (-0.015 ns worst after the same
repair in clock-sg13g2-2), where the gate's clock arrives 0.81 ns before the
launching register's.

Run clock-sg13g2-3 then took that global route (e300482's flow) through
detailed routing and the ECO, and the clock check read the ECO's kept
round on its own slow and fast extractions. The sign-off command was not
run on it. The ECO began at -0.087 ns of setup and -0.047 ns of hold at
fast and kept its first round at +0.058 and +0.038 ns.

.. list-table:: Clock check, slow corner, run clock-sg13g2-3 against clock-sg13g2-2
   :header-rows: 1

   * - Figure
     - clock-sg13g2-2
     - clock-sg13g2-3
   * - mean insertion clk_core
     - 1.949 ns
     - 1.733 ns
   * - skew within lane 0 / lane 1
     - 0.234 / 0.258 ns
     - 0.269 / 0.283 ns
   * - register clock pins over 0.150 ns
     - 4, worst 0.153 ns
     - 0, worst 0.142 ns
   * - clk_axi west end against its port registers, shift
     - -0.192 ns
     - within 0.150 ns
   * - crossing balance, func
     - +0.065 ns
     - +0.118 ns
   * - trunk slew, worst pin
     - 0.153 ns
     - 0.212 ns (clk_core_trunk_west_east/A)

The leaf bound and the west branch did what they were for. Holding the
clock nets above the leaves to Metal4 and Metal5 made the trunk and the
crossing worse, which the tree stage's estimates did not show, so that
change was taken back (min_clock_layer Metal2 again). The trunk's feed
stage thus still routes where the router puts it, and its double-width
rule applies only where that is Metal4 or Metal5. The flow on main is
clock-sg13g2-2's with the leaf bound and the west branch.

Release 1.1 run
---------------

The release 1.1 run (run record Release 1.1) routed that flow as a whole,
from an empty build folder at ec8b2c0.

.. list-table:: Clock check, slow corner, release 1.1 run against clock-sg13g2-2 and clock-sg13g2-3
   :header-rows: 1

   * - Figure
     - clock-sg13g2-2
     - clock-sg13g2-3
     - release 1.1 run
   * - mean insertion clk_core
     - 1.949 ns
     - 1.733 ns
     - 1.941 ns
   * - skew within lane 0 / lane 1
     - 0.234 / 0.258 ns
     - 0.269 / 0.283 ns
     - 0.261 / 0.273 ns
   * - register clock pins over 0.150 ns
     - 4, worst 0.153 ns
     - 0, worst 0.142 ns
     - 4, worst 0.152 ns
   * - clk_axi west end against its port registers, shift
     - -0.192 ns
     - within 0.150 ns
     - -0.047 ns
   * - crossing balance, func
     - +0.065 ns
     - +0.118 ns
     - +0.083 ns
   * - trunk slew, worst pin
     - 0.153 ns
     - 0.212 ns
     - 0.150 ns (clk_core_trunk_east/A)

The west branch met its bound. The leaf bound did not keep every register
clock pin under 0.150 ns once the clock nets could take Metal2 and Metal3
again. Both lane skews came out between those of the two runs before.

Not measured
------------

For both networks the cost script ran in the functional mode at the slow
corner alone, on the final database.
The fast corner, scan shift and the clock-tree and global-route databases
were not measured. The power is at the typical corner, while the insertion
is at the slow one, and it was not split into internal and switching
power. The wire lengths are the center lines of the routed segments.
``report_wire_length`` reads 1.3% more on the 1,846 clock nets that were
compared.
