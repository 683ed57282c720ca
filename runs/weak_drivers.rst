Weak drivers on SG13G2's failing paths
======================================

This run takes the ECO stage's new buffering of weak drivers to the fourth
full pass's routed SG13G2 database (flow 1054533, ``8_route.odb``) and
judges it with the sign-off command. It decided the change at a81301b
(``flow/eco.tcl``), which closes the last setup miss of wus_sg13g2.

Cause
-----

The fourth pass ended with one failing endpoint at the slow corner, -96.4
ps from ``u_sequencer.address_select[1]`` to ``issue_data[13]`` through the
48:1 symbol read. The path's cells were placed in a zigzag over the
sequencer, and two of them each drove about 180 um of wire alone, to a
repeater that the global-route stage had put in the wire's middle::

   Fanout  Cap (fF)  Slew    Delay                 (sign-off, slow)
     1     45.4174   0.8565  0.9220  7.6956 v u_sequencer.cell_1769/Y (sg13g2_nand4_1)
     1     38.4742   0.0972  0.3962  8.0918 v wire26639/X (sg13g2_buf_4)
     1     75.4778   1.0375  0.8588  8.9506 ^ u_sequencer.cell_1770/Y (sg13g2_nor4_2)
     1     37.2116   0.0892  0.4050  9.3556 ^ wire26617/X (sg13g2_buf_8)

``cell_1769`` sits at x = 1747 um, its repeater at 1570 um and its load
``cell_1770`` at 1405 um. The ECO stage's setup repair did not buffer these
nets. Its first try stopped on RSZ-0074 at another net, and each later try
ran without buffering or with sizing alone, while the repair's own
rebuffering gave RSZ-0075 on the sequencer's drivers::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout26524/X' and net 'net26524' at grid (1098000, 594000): found route to 1 pins, expected 4
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_sequencer.address_select\[1\]$_SDFF_PP0_/Q

Change
------

Each ECO round on SG13G2 now first walks the worst path to every endpoint
within the setup margin (0.03 ns) at the slow corner on the extracted
parasitics, from the endpoint back to the launching register. Every gate or
register on it whose output slew is over 0.3 ns, three times the slew of
the kit's buffered long wires, gets a ``sg13g2_buf_4`` at its own place
that takes over all its loads. The repairs then run as before, on the same
round, and the round is legalized, routed and extracted as before. ASAP7
gets no such buffers, because its setup repair buffers its nets itself.

Results
-------

On the fourth pass's routed database, the round buffered 24 drivers (15
in the sequencer, 4 in the detector). The setup repair that followed ran
through without RSZ-0074, sized 48 cells up and buffered none, and hold
repair added 8 buffers. 166 nets were routed again, with no router
violation left, in 809 s at four threads (eight for detailed routing).

.. list-table:: Fourth pass's routed SG13G2 database, before and after the ECO
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - ECO of the fourth pass (1054533)
     - ECO with weak-driver buffers (a81301b)
   * - setup WNS, slow, stage's extraction
     - -0.247 ns
     - -0.096 ns (round 1), -0.210 ns (round 2)
     - +0.070 ns (round 1)
   * - setup WNS / TNS, func, slow, sign-off command
     - not run
     - -0.096 / -0.096 ns
     - +0.070 ns / 0
   * - hold WNS slow / fast, stage's extraction
     - +0.006 / +0.001 ns
     - +0.042 / +0.030 ns
     - +0.042 / +0.031 ns
   * - slew and capacitance violations
     - 0, 0
     - 0, 0
     - 0, 0

The new worst path at the slow corner runs from ``u_sequencer.address_m[0]``
to ``issue_zc_term[7]`` through ``sg13g2_buf_1`` fanout buffers, at +0.070
ns on both the stage's extraction and the sign-off command.

The sign-off command ran on this database's views (``signoff run
signoff/wus_sg13g2.toml``, with the slack row taken out of the pending
list in that checkout only). It was stopped during DRC, to give the
machine to the release run, after every other check had passed (slack 36
of 36 items, electrical, clocks, equivalence, LVS, IR, power, routing,
bench, gate-level simulation and mutants among them). DRC and the record
were therefore not judged on this database. The release
run then rebuilt wus_sg13g2 with this change from an empty build folder
and took it through the whole command (run record Release 1.0).

Not checked
-----------

The buffers are placed at their drivers' origins and left to the
legalizer, which moved the round's cells by 82 um at most. The rule was
not tried on ASAP7.
