RTL proof on SG13G2
===================

The sign-off command's ``rtl`` check proves the final netlist against the
RTL register by register. On wus_sg13g2 it passed within ``make signoff`` at
f39eab8, and failed in a second run of the command on the same files, made
with ``--record``. A proof that can go either way is not a pass, so both
runs were compared, and the check was run again on copies of the same
databases (``build/wus_sg13g2/synth.v``, ``final.odb`` and ``final.gds`` of
that run) under the conditions that could have told them apart.

The two runs
------------

Both runs read the same files. The input digests in the two report.json
files are equal, and so are the generated Yosys read scripts, their cell
models and the checkout that they ran in.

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

The check reads the RTL as written first (``read_slang-written``). Yosys's
own reader stops on line 47 of ``rtl/wus_refgen.sv`` in both runs, so
read_slang serves. In both runs that read ended about two minutes after the start. The first run then
proved on it and wrote its ABC files 18 minutes later. The second run
worked on it for 42 minutes, kept no file from that work and gave no reason,
and at 21:18 read the RTL a second time through ``synth -run coarse:fine``
and ``opt -full`` (``read_slang-optimised``). That read merges equal
registers and picks other names for them, so 35 RTL registers lost their
partner (``u_lane_0.u_lane.slot[1]``, ``u_rotator.term_sum_l5[17]``,
``issue_gold_base[22]`` and others) and the 77 registers that they feed were
reported as different::

   fail registers: 77 of 11514 registers' next states differ from the RTL:
     u_lane_0.u_lane.gold_init_l0[12], u_lane_0.u_lane.slot[5], ...
   note: 35 registers of the RTL have no partner: u_lane_1.u_lane.slot[2], ...
   note: every difference comes through those registers: rebuild if the RTL
     changed; if synthesis moved or recoded them, keep their names or list
     them in [[retimed]] (signoff help logic)

The netlist keeps the RTL's register names already (``splitnets`` and
``rename -wire`` ahead of ``dfflibmap`` in ``flow/synth.tcl``). In a plain
read_slang, proc and flatten of the same RTL, 109 of 11,553 register bits
have no flip-flop of the same name in the final netlist. They are bits that synthesis removed as constant or dead (the eight
low bits of ``u_noise.power_low`` and their cone) or merged with an equal
register, and the proof pairs them by simulation. Against the optimised
read the command's own merging picks other names for the same pairs.

The ABC command line of the last call in the second run (``-C 100``) is no
sign of a shorter budget. Every run below calls ABC with ``-C 100`` on parts
of the miter first and with ``-C 3000`` on the whole miter last.

How the check chooses its read
------------------------------

What the command printed in the runs below shows how it picks a read. A
read that fails or times out (15 minutes for the Yosys read, times
``patience``) is skipped, and with no read left the check ends in an error,
not on another read::

   error run: read_slang: yosys had not finished after 15 minutes (patience = 3
     triples every time-out); ... read_verilog: yosys exited with 1:
     rtl/wus_refgen.sv:47: ERROR: syntax error, unexpected TOK_ID

The traceback of a run that ran out of memory shows that the check keeps
the first read's result when its proof comes out one way, and otherwise
proves the other reads too and reports the best of them. In the second run
the proof on the written read therefore ended the other way. That result was
not written anywhere, since the optimised read's files replace it.

Runs made to find the cause
---------------------------

Each run is ``signoff run signoff/wus_sg13g2.toml --only rtl`` on the copied
databases, pinned to one or two cores, while the machine carried a load of
5 to 60 from other jobs.

.. list-table::
   :header-rows: 1

   * - Runs
     - Condition
     - Check time
     - Result
   * - eq1
     - alone
     - 265 s
     - pass on the written read, 6 of 34,560 points on random runs
   * - try_p005
     - ``patience = 0.05``
     - 277 s
     - the same
   * - slow_base, slow_p4
     - one core shared with 15 busy loops, patience 1 and 4
     - 443 s, 439 s
     - the same
   * - duty_base, duty_p4
     - the command's own process (not its Yosys and ABC children) stopped
       for 95% of every second, patience 1 and 4, so that the proof on the
       written read took 30 minutes
     - 4,043 s, 4,082 s
     - the same
   * - d50_base, d50_p4
     - the command's own process stopped for 98% of every second,
       patience 1 and 4
     - stopped after 85 minutes
     - **both left the written read** 63 minutes into its proof and read
       the RTL optimised, at the same minute
   * - dc50
     - its Yosys and ABC processes stopped for 98% of every second once the
       read was done
     - 327 s
     - the same
   * - rtl_equiv, rtl_mut, mix
     - beside ``equiv`` (``-j 2``, equiv ends first as in the second run),
       beside ``mutants``, and beside equiv, structure, crossings,
       placement, grid and routing (``-j 7``)
     - 304 s, 430 s, 511 s
     - the same
   * - j15
     - ``-j 15``
     - 290 s
     - the same
   * - seed1 to seed8
     - ``--seed 1`` to ``--seed 8``
     - 246 to 300 s
     - the same, but seed 1 leaves 5 points to random runs
   * - rep1 to rep28
     - the same command again and again, two at a time
     - 249 to 281 s
     - the same, with identical lists of unproved points
   * - memcap
     - address space capped at 2.7 GB after the read
     - 145 s
     - error (MemoryError in numpy), no other read
   * - dutyg_base
     - the whole process tree stopped for 95% of every second
     - 1,050 s
     - error, Yosys read timed out, no other read

All 47 other runs that got a read passed on the written read, with the same
six undecided points (five with seed 1) and the same four RTL registers
without a partner (``u_noise.low_low_i[0]`` and its three neighbours, all
dead behind the dropped low bits of ``power_low``).

Cause
-----

The proof on the written read has a time limit of its own. When the proof
runs past it, the check gives the written read up, reads the RTL optimised
and reports that read's result. The runs d50_base and d50_p4 show it. With
the command's process slowed 50 times, both proofs ran from 01:31 and both
left the written read at 02:34, with patience 1 and 4 alike. Slowed 20
times (duty_base), the same proof ended after 30 minutes and kept the
written read.

.. list-table::
   :header-rows: 1

   * - Run
     - Proof on the written read
     - From the check's start
     - Read reported
   * - ``make signoff``, f39eab8
     - 18 minutes
     - 21 minutes
     - written, pass
   * - duty_base, duty_p4
     - 30 minutes
     - 36 minutes
     - written, pass
   * - second run, ``--record``
     - 42 minutes, then given up
     - 44 minutes
     - optimised, fail
   * - d50_base, d50_p4
     - 63 minutes, then given up
     - 72 minutes
     - optimised

The limit thus lies between 36 and 44 minutes of the check, or between 30
and 42 minutes of the proof. ``patience`` does not move it, although the
command's documentation says that it multiplies every time-out, and
neither the report nor the log says that a limit was reached. The proof
itself takes 1.5 minutes alone. Inside a whole run it shares one process
with every other check, so it took 18 minutes in ``make signoff`` (``-j 6``,
beside the ASAP7 run) and 42 in the second run, whose timing checks were
also 6.5 times slower than in the first (electrical ended at 1,796 s
against 274 s). The second run's command line was not kept.

The optimised read failed on this netlist in the second run. It merges equal registers
under other names than synthesis does, so the 35 registers above lose
their partner. Listing them under ``[[retimed]]`` might let it pass (not
tried), but synthesis did not retime them, and every run would then leave
what they feed to random runs.

Fix
---

None in the project. The limit is the command's, ``patience`` does not
reach it, and no other setting does. The netlist already keeps the RTL's
register names, and the proof needs only 1.5 minutes when it has a core to
itself. Whether a whole run passes therefore depends on how busy the
command's own process is during the proof. ``make signoff`` gave the proof
18 minutes, about half the limit.

This is a fault of the command. A proof that passes is given up silently
after a fixed time that ``patience`` does not scale, in favour of a read
that fails on this netlist. The row for ``signoff/pending`` is::

   wus_sg13g2:rtl  tool: the rtl check gives up its proof on the RTL as written after about 40 minutes, whatever patience says, and reports its optimised read, which names merged registers differently (77 of 11,514 registers unmatched in the --record run after f39eab8); the written read passes in 1.5 minutes alone and in 18 minutes inside make signoff (runs/rtl_proof.rst)

It is not in the file yet, because a row under which nothing fails is
itself a failure (``nothing fails under the pending row wus_sg13g2:rtl:
remove the row``, as in the ``make signoff`` run at f39eab8), so it would
fail each run in which the proof stays under the limit. No own check stands
in for the proof.

Final runs
----------

The files are unchanged, so the last two runs of the series are the runs on
the final files. Both ran at once, each on one core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Started
     - Check time
     - Verdict
   * - rep27
     - wus_sg13g2
     - 02:04:40
     - 249 s
     - pass, written read, 6 of 34,560 points on 20,000 random cycles
   * - rep28
     - wus_sg13g2
     - 02:04:37
     - 251 s
     - pass, the same points
   * - a7_1
     - wus_asap7
     - 01:05:10
     - 279 s
     - pass, written read, 6 points on random runs

No whole ``make signoff`` or whole sign-off run was made here, so the
second run's conditions (every check beside the proof, for over an hour)
were only imitated, by slowing the process. A full run of the command takes 4,000 to 5,000 s on
SG13G2. A ``read_slang-optimised`` folder in such a run's ``rtl`` folder
marks the failing path.

ASAP7
-----

The ASAP7 level takes the same RTL through the same check. Its proof on the written read took 12 minutes in ``make signoff`` and
11 minutes in its ``--record`` run, and both passed with 6 points on random
runs. One more run here (``--only rtl`` on the release databases, a7_1
above) passed in 279 s with the same points. The limit was not tried on
ASAP7, but a margin of about three times, against two on SG13G2, leaves it
open to a busier run in the same way.
