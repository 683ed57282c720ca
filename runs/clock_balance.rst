Clock tree balance by branch
============================

The project's clock check now reports each clock's insertion by region (west
end, lane 0, the two center bands, lane 1) against the mean of the port
registers, and the skew inside each lane. Read on the final database of the
second full pass (f39eab8) with the sign-off command's slow parasitics, it
showed where the skew came from. Every register behind a clock gate arrived
later than the free registers of its region, by a gate and its subtree:

.. list-table::
   :header-rows: 1

   * - clk_core, slow corner, f39eab8
     - free registers, mean
     - gated registers, mean
   * - ASAP7 center south
     - 441.7 ps (957)
     - 518.1 ps (1,536)
   * - ASAP7 lane 0
     - 459.3 ps (48)
     - 503.9 ps (3,543)
   * - SG13G2 center north
     - 2.684 ns (512)
     - 3.394 ns (516)
   * - SG13G2 lane 0
     - 2.650 ns (48)
     - 3.309 ns (3,543)

The tree builder balances gated against free branches only coarsely. Most
port registers are free (the intake's skid registers, the AXI slave, the
decision outputs), so the lanes sat 0.24 to 0.29 ns after the port
registers' mean on SG13G2, and the reset synchronizers in the west end,
which the tree reached from a leaf in lane 0, came out up to 0.7 ns late on
clk_axi.

Change
------

``flow/cts.tcl`` now shapes the tree after the tree builder, before the
crossing balance at the roots.

1. The registers of the west end get a branch of their own from the clock
   port, and the tree buffers that drove only them are removed.
2. Each clock gets a target, the arrival at its 97th percentile, fixed
   before the first round. Walking each tree from the root, a net whose every
   register is at least a step early (16 ps on ASAP7, 0.1 ns on SG13G2) is
   delayed whole by a chain of buffers, at half its lead in steps. Where
   only some registers on a net are early, they get a buffer of their own.
   A net's new buffer takes its driver's size, so that slew stays as built.
   Rounds repeat until no branch is early, up to ten.

The crossing balance then delays the earlier root as before.

Results
-------

First on the placed databases of 12460e4 (run1 in the build folder,
estimated wires, before timing repair), measured by ``scripts/check_clocks.tcl``
in func mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 f39eab8 final
     - ASAP7 after the change
     - SG13G2 f39eab8 final
     - SG13G2 after the change
   * - clk_core skew
     - 144.5 ps
     - 46.2 ps
     - 1.001 ns
     - 0.190 ns
   * - clk_axi skew
     - 86.8 ps
     - 19.0 ps
     - 0.813 ns
     - 0.088 ns
   * - skew in lane 0, lane 1 (target 25 ps, 100 ps)
     - 140.8, 95.7 ps
     - 40.3, 30.5 ps
     - 0.883, 0.773 ns
     - 0.173, 0.121 ns
   * - worst region mean from the port registers' mean, clk_core (target 25 ps, 150 ps)
     - +38.9 ps (lane 1)
     - -5.0 ps (center north)
     - +0.290 ns (lane 0)
     - +0.007 ns
   * - worst region mean from the port registers' mean, clk_axi
     - +70.4 ps (west end)
     - -2.9 ps (west end)
     - +0.711 ns (west end)
     - +0.032 ns
   * - branch delay buffers
     - none
     - 175
     - none
     - 362

The f39eab8 figures are on extracted parasitics after routing, the new ones
on placement estimates before the crossing balance, so they show the
structure and not yet the final figures.

In the flow at bc4ded4 (run2 in the build folder, synthesis from
the ENERGY read change, old scan order), the tree stage added 347 branch
buffers on ASAP7 and 483 on SG13G2, and the crossing balance 4 and 10 root
buffers. Hold buffers after the tree fell from 6,925 to 5,565 on ASAP7 and
from 359 to 126 on SG13G2 (the new scan order, measured separately in
scan_order.rst, takes ASAP7's down to 1,472 with the old tree).

What is still open: the in-lane skew misses its target on both kits,
because the step and the late tail above the 97th percentile leave about
40 ps (ASAP7) and 0.17 ns (SG13G2). Mode shift and the fast corner were
not measured in this record; the full run reports them.
