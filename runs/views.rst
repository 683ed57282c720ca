Hand-off views and their test
=============================

The views of the fourth full pass (flow 1054533) came from two places. The
final stage wrote the netlists, a LEF abstract and one SPEF, and the views
rule wrote one Liberty model per corner from that SPEF. None of them had
been tested. ``make views`` now writes every view from the final database
and GDS (flow 8b57f9e and fc11355), and ``make check-views`` tests them
(flow 01016ef).

Both levels ran on copies of the fourth pass's final databases, which are
the databases that the pass signed off. The levels were not rebuilt, so
``make views`` ran with every stage file from ``synth.v`` to ``final.gds``
marked old (``-o``). Marking ``final.odb`` alone was not enough: a dry run
still remade the stage digests and synthesis. ``make check-views-only``
then tested the views at four threads, one OpenROAD job at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - wus_asap7
     - wus_sg13g2
   * - ``make views``
     - 177.5 s
     - 144.7 s
   * - ``make check-views-only``
     - 136.8 s, PASS
     - 93.6 s, PASS

What was wrong
--------------

The abstract's obstructions covered the supply pins on M9 and TopMetal1,
covered the implant layers, and stopped at the last cell (x = 306.72 um of
307.80 um on ASAP7, 2851.68 um of 2862.08 um on SG13G2). Every routing
layer below the supply pins is now obstructed over the whole die with the
signal pins and a spacing halo cut out, and the supply pin layer carries
only the pins. The test then found 114 shapes on ASAP7's M9 outside the
pins::

   check_views: FAIL 114 shapes on M9 lie outside the supply pins, first (9120,4240;1225120,200960)

They are the M8-M9 via enclosures at the ends of the straps, which reach
11 nm past the pins (y = 1.060 um against 1.071 um). The abstract now
obstructs those slivers (228 rectangles).

The one SPEF was extracted without sign-off's via resistances and without
a corner scale. The views now take the ECO stage's extraction script and
scale, and each corner's SPEF equals the sign-off command's extraction of
the same database (its ``parasitics`` folder of the fourth pass) line for
line, apart from the date and ASAP7's ``*C_UNIT 1.0`` written as ``1``.

The models had four faults, found by timing a wrapper around each model
against the flat block:

- ``set_drive 0`` does not remove the constraints' driving cell, which the
  model writer then counted into every arc, the clocks' too. ASAP7's
  clock-to-output delays at SS came out 6.5 ps late (``irq``). The views
  session now reads the constraints with ``set_driving_cell`` made empty.
- The model writer sets the derates aside. Its setup and hold values miss
  the block's own 5% on the paths inside, 37 ps at SS on ``re_data[6]``
  (setup slack 1342.97 ps through the model against 1306.04 ps flat). The
  session now measures each input's setup and hold time with the derates
  and writes them into the model. The clock-to-output delays stay without
  derates, for the chip to derate.
- The model writer takes every clock-to-output delay from the latest
  arrival, and Liberty holds one table for both. Several outputs change
  latest through their domain's reset synchronizer and earliest from their
  own register (``axi_rvalid`` at SS, 1012.8 ps against 704.4 ps without
  derates), so hold at the outputs came out up to 309 ps optimistic at SS
  (``axi_bvalid``). OpenSTA ignored a second arc with the earliest table
  in the same model, so each corner now also has a model of earliest
  arrivals (``LEVEL_CORNER_min.lib``), read with
  ``read_liberty -min``. The latest and earliest tables differ by up to
  337 ps on ASAP7 at SS and 2.90 ns on SG13G2 at slow, both at
  ``axi_bvalid``.
- The supplies were plain inputs. They are now supply pins with their
  voltages.

The constraints of the views sourced ``constraints/LEVEL.sdc`` by a path in
the project, and each mode's file now holds the common part itself.

Two faults of the test itself showed on the way. OpenSTA times ``clk_axi``
to ``clk_core`` 50 ps short on SG13G2 when the constraints are written back
with four digits::

   Warning 1010: No common period was found between clocks clk_axi and clk_core.

The test writes them with six digits, and now fails on any warning of the
wrapper's session. Also, the sign-off command's SDC procedures, which the
constraints read, refuse to replace a port delay that has a reference
pin::

   Error: check_views_flat.tcl, 56 axi_araddr[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Both the views session and the test therefore count the port delays from
the clock edge at the port, which the model does not depend on.

Figures
-------

Pin agreement on both levels: the abstract, ``LEVEL.v`` and
``LEVEL_power.v`` read into OpenROAD with the kit's cells (64,443 and
130,749 instances on ASAP7, 75,178 and 258,493 on SG13G2) and agree on all
195 signal pin bits of 37 ports, their directions and the widths of the 15
buses. ``VDD`` and ``VSS`` are the only supply pins, with 113 boxes on M9 or
TopMetal1 that equal the GDS's, each label on its own net. All 195 signal
pins lie on their edge and layer, keep their layer's spacing, and equal
the GDS's pin boxes, and the obstructions cover at least 99% of every
routing layer below the supply pins without touching a pin. Every model
states its corner's voltage and temperature and has the netlist's pins.

Largest difference between a port's slack through the models and on the
flat block, over all ``re_``, ``dec_``, ``irq``, ``axi_`` and ``scan_``
ports and both edges, against a tolerance of 2 ps (ASAP7) and 12.5 ps
(SG13G2):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - input setup
     - input hold
     - clock to output, latest
     - clock to output, earliest
   * - wus_asap7, SS
     - 0.0002 ps
     - 0
     - 0.87 ps (``axi_rdata[9]``)
     - 0.78 ps (``axi_rdata[9]``)
   * - wus_asap7, TT
     - 0.0002 ps
     - 0
     - 0.83 ps (``axi_rdata[9]``)
     - 0.75 ps (``axi_rdata[9]``)
   * - wus_asap7, FF
     - 0.0002 ps
     - 0
     - 0.85 ps (``axi_rdata[9]``)
     - 0.76 ps (``axi_rdata[9]``)
   * - wus_sg13g2, slow
     - 0.006 ps
     - 0.005 ps
     - 1.60 ps (``axi_rdata[21]``)
     - 1.44 ps (``axi_rdata[21]``)
   * - wus_sg13g2, typical
     - 0.006 ps
     - 0.005 ps
     - 1.63 ps (``axi_rdata[21]``)
     - 1.47 ps (``axi_rdata[21]``)
   * - wus_sg13g2, fast
     - 0.006 ps
     - 0.005 ps
     - 1.51 ps (``axi_rdata[21]``)
     - 1.37 ps (``axi_rdata[21]``)

By interface at ASAP7 SS the latest clock-to-output differences are 0.87 ps
(``axi_``), 0.83 ps (``dec_``/``irq``), 0.29 ps (``scan_``) and 0.20 ps
(``re_``). The setup and hold differences are rounding, because the models
take those values from the flat block by the same measurement, so that
part of the test checks how the wrapper reads the models (pins, edges and
clocks) rather than the values. The clock-to-output differences come from
the interpolation of the models' load tables at the 4 fF and 20 fF loads of
the constraints.

Before and after, on ASAP7 at SS. Before means the fourth pass's views for
the SPEF and the driving cell, and the model writer's own values on this
run's SPEF for the rest:

.. list-table::
   :header-rows: 1

   * - Item
     - before
     - now
   * - setup and hold against the flat block
     - 37 ps optimistic (``re_data[6]``)
     - 0.0002 ps
   * - earliest clock to output against the flat block
     - up to 309 ps late (``axi_bvalid``)
     - 0.78 ps
   * - driving cell in the clock-to-output delays
     - 6.5 ps (``irq``)
     - none
   * - SPEF
     - one, nominal
     - one per corner, equal to sign-off's extraction

Damaged views
-------------

Each damage was made on a copy of the ASAP7 views (the other files linked),
outside the tree, and tested with ``VIEWS`` pointing at the copy.

The abstract with ``re_valid``'s pin moved one M5 track east (0.096 um),
onto ``re_data[12]``, passed the first version of the pin part, which
checked names, directions, edges and layers but not spacing. Only the GDS
part caught it::

   check_views: FAIL 1 signal pins differ between abstract and GDS: re_valid (abstract [('M5', (614784, 0, 614880, 336))], GDS [('M5', (614400, 0, 614496, 336))])

The pin part now checks each layer's spacing between pins, and fails on
both netlists::

   check_views: FAIL signal pins keep their layer's spacing: re_data[12] and re_valid on M5

The SS model with the setup time of ``re_data[3]`` for rising data raised
by 5 ps passed the first version of the timing part, which compared each
port's worst edge only, and the falling edge bound. The part now compares
both edges of every port and fails::

   check_views: FAIL slow re_ setup: worst difference -5 ps at re_data[3] rise (flat slack 1293.3986, model 1288.3986)

Not run
-------

The ``wus_asap7_eco`` level has no final database yet, so its views were
not built. Its rules are the same, with the constraints of ``wus_asap7``,
and need the level's kit named in the Makefile. No chip-level tool other
than OpenROAD and OpenSTA read the views: the abstract was not used to
route a chip, and no other timer read the models. The models hold the
functional mode only, their setup and hold values are for an ideal input
edge, and the reset pins keep the model writer's arcs, which the test does
not compare. ``make signoff`` was not run. Its clock check now reads each
corner's SPEF, and run on ASAP7 with these views (``make check-clocks-only``
with ``VIEWS`` and ``DATABASE`` set, 3 min 39 s) it repeats the open figures
of the fourth pass exactly: skew within lane 0 and lane 1 of 56.7 ps and
37.1 ps at slow and 40.5 ps and 36.1 ps at fast, every other item passing.
