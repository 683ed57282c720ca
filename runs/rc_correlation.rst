Wire RC against the sign-off extraction
=======================================

In the third full pass, SG13G2's global-route estimate read -0.076 ns of
setup after repair, and sign-off read -1.096 ns on the routed layout. The
worst path ran through the 48:1 symbol read, where a ``sg13g2_nand4_1``
drives a single load 508 um away. The same net read three ways:

.. list-table:: u_sequencer.cell_1248/Y, third full pass (flow ebd301b), slow corner
   :header-rows: 1

   * - Source
     - Net capacitance
     - Stage delay
   * - placement estimate (``set_wire_rc``)
     - 104 fF
     - not read
   * - global-route estimate (``set_layer_rc``)
     - 50 fF
     - not read
   * - sign-off extraction (times 1.12)
     - 124.5 fF
     - 1.844 ns

The global router puts long nets on Metal5, and the kit's RC settings give
Metal5 0.086 fF/um, half of what the extraction finds there. Every long net
was therefore light in the estimate, and repair at global routing left
the nand4_1 alone.

Fit
---

``make fit-rc`` (``flow/fit_rc.py``) reads the routed DEF and the
typical-corner SPEF that sign-off extracted from it. It sums each net's wire
length per layer and its vias, and fits by least squares the capacitance
per micron of each layer and the resistance per micron and per via. The
result is written to ``flow/sg13g2_rc.tcl``, which every stage from
placement on reads in place of the kit's settings. The per-corner scale
(1.12 slow, 0.88 fast) still applies on top. The placement estimate keeps
the kit's capacitance per micron, which already allows for detours, and
takes the fitted resistance.

.. list-table:: SG13G2, 72,602 routed nets of the third full pass
   :header-rows: 1

   * - Layer
     - Share of wire
     - Kit, ohm/um and fF/um
     - Fit, ohm/um and fF/um
   * - Metal2
     - 22.1%
     - 2.535, 0.169
     - 0.441, 0.146
   * - Metal3
     - 34.7%
     - 1.543, 0.183
     - 0.441, 0.180
   * - Metal4
     - 22.4%
     - 0.631, 0.166
     - 0.434, 0.162
   * - Metal5
     - 20.9%
     - 0.684, 0.086
     - 0.440, 0.173
   * - Via1 to Via4
     -
     - 2 ohm
     - 20 ohm

On the 12,771 nets over 100 um, the kit's values predicted the extracted
capacitance at a median ratio of 0.97 but a 5th percentile of 0.55 (the
Metal5 nets). The fit gives 0.98 and 0.82. The fitted resistances match
the extraction's rule within 0.5%, and the via resistance equals the
``cut_resistance`` that sign-off uses.

ASAP7 was fitted the same way on its 63,762 nets (M2 to M6 carry the wire)
and kept the kit's settings. Its kit values lie within 12% of the fit on
capacitance and are pessimistic on resistance (M2 46 against 30 ohm/um),
and the kit predicted the nets over 100 um at a median of 0.99.

Long wires
----------

With the fitted RC, global routing of the third pass's tree (its
``6_cts.odb``) read the symbol read at -0.688 ns after repair, with the
nand4_1 still on 104 fF. ``repair_timing`` cannot buffer a net with one
load, and SG13G2 has only one size of nand4. The SG13G2 settings therefore
give ``repair_design`` a maximum wire length of 300 um at placement, scan
stitching and global routing, which puts a repeater on every longer wire.

.. list-table:: Global routing of the third pass's ``6_cts.odb``, SG13G2, slow corner, after repair
   :header-rows: 1

   * - RC settings
     - WNS
     - TNS
     - Buffers added
   * - kit (third pass, read at sign-off as -1.096 ns)
     - -0.076 ns
     - -0.363 ns
     - not kept
   * - fitted
     - -0.688 ns
     - -2.216 ns
     - 20 design repair, 304 setup repair, 184 hold
   * - fitted, wires split at 300 um
     - -0.292 ns
     - -2.273 ns
     - 2,391 design repair, 282 setup repair, 151 hold

The worst path then moved to the detector, where the capture clock arrives
0.28 ns before the launch clock.
