Runs
====

Each row is one run that decided something. Slack is at the slow corner with
the SDC's uncertainty and 5% derates, ideal clocks before the tree. Hold,
overflow and DRC are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - trial-asap7-1
     - wus_asap7
     - placement (pre-commit RTL)
     - -432 ps
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - trial_placement.rst
   * - trial-asap7-2
     - wus_asap7
     - placement, RTL b5b8599, flow a7250f5
     - -20.0 ps
     - -154.5 ps
     - not run
     - not run
     - not run
     - 8,971 um2 (60%)
     - trial_placement.rst
   * - trial-sg13g2-1
     - wus_sg13g2
     - placement, RTL b5b8599, flow a7250f5
     - -18 ps
     - -32 ps
     - not run
     - not run
     - not run
     - 1,183,061 um2 (60%)
     - trial_placement.rst
   * - stitch-asap7-1
     - wus_asap7
     - scan stitch, flow 09dfd9f
     - -7.8 ps
     - -11.3 ps
     - not run
     - not run
     - not run
     - 8,988 um2 (60%)
     - scan_stitch.rst
   * - stitch-sg13g2-1
     - wus_sg13g2
     - scan stitch, flow 09dfd9f
     - -47 ps
     - -215 ps
     - not run
     - not run
     - not run
     - 1,183,493 um2 (60%)
     - scan_stitch.rst

The excerpts ``wus_asap7_place_worst.txt`` and ``wus_sg13g2_place_worst.txt``
hold the worst path of each placed level and the next ones' end points.
