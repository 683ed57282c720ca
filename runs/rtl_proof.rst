RTL proof on SG13G2
===================

The sign-off command's ``rtl`` check proves the final netlist against the
RTL register by register. On wus_sg13g2 it passed within ``make signoff`` at
f39eab8, and failed in a second run of the command on the same files, made
with ``--record``. A proof that can go either way is not a pass, so both
runs were compared and the check was run again on copies of the same
databases.

The two runs
------------

Both runs read the same files: the input digests in the two report.json
files are equal, and so are the generated Yosys read scripts and their cell
models. The command ran in the same checkout both times.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL read that the result came from
     - Check ended after
     - Registers
     - Verdict
   * - ``make signoff`` (``-j 6``, beside the ASAP7 run)
     - ``read_slang-written``
     - 1,341 s
     - 11,533 of 11,539 proved, 6 on random runs
     - pass
   * - second run, ``--record``
     - ``read_slang-optimised``
     - 2,921 s
     - 77 of 11,514 differ, 35 RTL registers without a partner
     - fail

In the second run the written read ended at 20:36, 2 minutes after the
start, as in the first. The command then worked on it for 42 minutes and
left no file from that work, and at 21:18 it read the RTL a second time
with ``synth -run coarse:fine`` and ``opt -full`` (the optimised read). That
read merges and renames registers, so 35 RTL registers lost their partner
(``u_lane_0.u_lane.slot[1]``, ``u_rotator.term_sum_l5[17]``,
``issue_gold_base[22]`` and others) and the 77 registers that they feed were
reported as different::

   fail registers: 77 of 11514 registers' next states differ from the RTL:
     u_lane_0.u_lane.gold_init_l0[12], u_lane_0.u_lane.slot[5], ...
   note: 35 registers of the RTL have no partner: u_lane_1.u_lane.slot[2], ...

The ABC command line of the last call (``-C 100`` against ``-C 3000``) is
not a sign of a shorter budget. Every run below calls ABC first with
``-C 100`` on small parts and last with ``-C 3000`` on the whole miter.

What was ruled out
------------------

Each run below is ``signoff run signoff/wus_sg13g2.toml --only rtl`` on
copies of the release databases, on one or two cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Condition
     - Time
     - Result
   * - eq1
     - alone, two cores, machine load 30 to 40
     - 265 s
     - pass, written read, 6 points on random runs
   * - try_p005
     - ``patience = 0.05``
     - 277 s
     - the same
   * - slow_base, slow_p4
     - one core shared with 15 busy loops, patience 1 and 4
     - 443 s, 439 s
     - the same
   * - duty_base, duty_p4
     - the command's process stopped 95% of every second, patience 1 and 4
     - 4,043 s, 4,082 s
     - the same
   * - rtl_equiv
     - ``--only rtl,equiv -j 2``, so that equiv ends first as in the second run
     - 304 s
     - the same
   * - memcap
     - address space capped at 2.7 GB after the read
     - 145 s
     - error (numpy MemoryError), not the optimised read
   * - seed1 to seed4
     - ``--seed 1`` to ``--seed 4``
     - 269 to 287 s
     - pass, written read; seed 1 leaves 5 points to random runs

The written read's proof thus passes at any speed, including 1.4 times the
failed run's whole time, so neither machine load, a time limit nor
``patience`` decides the path. A memory shortage ends the check with an
error. The seed changes what the proof leaves to random runs, so the
proof's random draws reach its register matching.

Status
------

Not fixed yet. The cause of the second run's failed written proof is still
open.
