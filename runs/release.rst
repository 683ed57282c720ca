Release 1.0
===========

The release run builds every level from an empty build folder with
``make signoff``, as a clean checkout does, and then runs the sign-off
command's release bars on each level. It is the source of every figure of
the README, the integration notes and ``runs/signoff.csv``. The release
commit is 749f180.

Commands
--------

::

   git clone <repository> rel && cd rel
   ln -s /var/cache/wus_rel build          # empty folder
   SIGNOFF_OPTIONS=--record make signoff   # 16:19 to 19:27, first run
   SIGNOFF_OPTIONS=--record make signoff   # 19:28 to 21:22, second run, nothing left to build
   signoff run signoff/wus_asap7_eco.toml -j 6 --out build/signoff/wus_asap7_eco --record   # 19:53 to 20:13
   signoff run signoff/wus_asap7.toml --release -j 4 --out build/signoff_release/wus_asap7
   signoff run signoff/wus_asap7_eco.toml --release -j 4 --out build/signoff_release/wus_asap7_eco
   signoff run signoff/wus_sg13g2.toml --release -j 4 --out build/signoff_release/wus_sg13g2

The clone was made at bd3f9f5 and brought forward in place twice while the
first run went on. The ECO stage's weak-driver buffers (a21ca71 and
a81301b, run record Weak drivers on SG13G2's failing paths) came in at
16:38 and 16:44, before either level reached its ECO stage at 17:22. The
removal of the SG13G2 setup row from ``signoff/pending`` (749f180) came in
at 17:57. Every stage therefore ran on inputs whose content equals that of
749f180.

The sign-off command of wus_sg13g2 judged the slack 381 s into its run, at
about 17:56, a minute before the row was taken out. That run passed every
other check and failed the slack check on the row alone::

   FAIL  slack        36 of 37 items passed, 381 s
           fail pending/*: nothing fails under the pending row wus_sg13g2:slack: remove the row

``make signoff`` was therefore run a second time in the same clone at
749f180. Its builds found every stage up to date and ran nothing, and it
ran the sign-off command and the own checks on all three levels again. In
that run the kernel stopped wus_asap7_eco's sign-off command after 84 s for
want of memory, with three sign-off runs, a release run and a CI dry run on
the machine::

   Out of memory: Killed process 5085 (python3) total-vm:10516224kB, anon-rss:6646772kB

``make signoff`` reported it as a missing verdict and so ended with a
failure, while its own checks of the level went on and gave the first
run's results. The sign-off command
was then run on that level alone, with the options that ``make signoff``
gives it, once the CI dry run had ended. The first run's verdict on
wus_asap7_eco already stood at 749f180, since that run started at 18:33.

Placement, clock trees and global routing ran at four threads and detailed
routing at eight. Beside the first run, the machine also ran a sign-off of
the weak-driver trial on the fourth pass's database until 17:57, and beside
the second run a CI dry run at 749f180, which passed 15 of 15 steps.

Timeline
--------

.. list-table:: End times of the first run's stages (UTC, 2026-12-26)
   :header-rows: 1

   * - Stage
     - wus_asap7
     - wus_sg13g2
     - wus_asap7_eco
   * - synthesis
     - 16:21
     - 16:21
     -
   * - placement
     - 16:31
     - 16:27
     -
   * - scan stitching
     - 16:32
     - 16:28
     -
   * - clock trees
     - 16:42
     - 16:43
     -
   * - global routing
     - 16:51
     - 16:53
     -
   * - detailed routing
     - 17:22
     - 17:38
     -
   * - post-route ECO
     - 17:36
     - 17:48
     -
   * - leakage-recovery ECO
     -
     -
     - 18:29
   * - final database, GDS and views
     - 17:39
     - 17:51
     - 18:33
   * - sign-off command, with --record
     - 17:59 (1,171 s)
     - 19:16 (5,144 s)
     - 18:53 (1,213 s)
   * - own checks
     - 18:22
     - 19:27
     - 19:07
   * - sign-off command, with --release
     - 18:48 (1,523 s)
     - 19:50 (1,714 s, second try)
     - 19:22 (1,526 s)

Verdicts
--------

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Check
     - wus_asap7
     - wus_asap7_eco
     - wus_sg13g2
   * - first ``make signoff``, sign-off command
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (frozen and goals included)
     - SIGNOFF FAIL, 27 passed, slack failed on the stale pending row
   * - second ``make signoff``, sign-off command
     - SIGNOFF PASS, 27 passed (1,961 s)
     - no verdict, stopped for want of memory after 84 s; run alone
       after it, SIGNOFF PASS, 28 passed (1,176 s)
     - SIGNOFF PASS, 28 passed (6,194 s)
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed (record included)
     - SIGNOFF PASS, 29 passed (record, frozen and goals included)
     - SIGNOFF PASS, 29 passed (record included), second try
   * - check_scan, check_reset, check_floorplan, check_views
     - pass
     - pass
     - pass
   * - check_vt_mix (ASAP7), check_top_metal2 (SG13G2)
     - pass
     - pass
     - pass
   * - check_clocks
     - fail (pending): skew within a lane
     - fail (pending): skew within a lane
     - fail (pending): skew within a lane, register clock-pin slew

The first SG13G2 release run, started before the first ``make signoff``
had renewed ``runs/signoff.csv``, passed 28 checks and failed only the
record check, on the setup slack that the ECO stage had moved (+0.044 ns
against the recorded -0.096 ns). It was run again after the renewal.

Figures
-------

.. list-table:: Figures of the release run (sign-off command unless marked own)
   :header-rows: 1

   * - Figure
     - wus_asap7
     - wus_asap7_eco
     - wus_sg13g2
   * - setup WNS func, slow / typical / fast
     - +12.3 / +139.5 / +201.2 ps
     - +5.5 / +135.1 / +199.7 ps
     - +0.044 / +1.036 / +1.504 ns
   * - setup TNS func, slow
     - 0
     - 0
     - 0
   * - setup WNS shift, slow
     - +3.62 ns
     - +3.53 ns
     - +10.83 ns
   * - hold WNS, slow / typical / fast
     - +11.0 / +8.0 / +5.8 ps
     - +10.6 / +7.4 / +5.7 ps
     - +67.4 / +47.4 / +30.5 ps
   * - clock insertion (latest mean), whole-die skew, slow
     - 0.569 ns, 40.6 ps
     - 0.569 ns, 40.5 ps
     - 4.349 ns, 0.358 ns
   * - port-register skew, slow (limit)
     - 19.7 ps (50.9 ps)
     - 19.6 ps (50.9 ps)
     - 109.7 ps (300 ps)
   * - crossing balance, slow, func / shift (own)
     - -6.4 / +6.9 ps
     - -6.5 / +6.7 ps
     - -0.099 / -0.096 ns (limit 0.100 ns)
   * - skew within lane 0 / lane 1, slow (own)
     - 40.6 / 31.1 ps
     - 40.5 / 31.0 ps
     - 0.291 / 0.269 ns
   * - register clock pins over the slew check, slow (own)
     - 0
     - 0
     - 103, worst 0.201 ns
   * - cells at synthesis / placed at the end
     - 57,214 / 63,855
     - 57,214 / 63,855
     - 57,086 / 75,198
   * - hold buffers (final netlist)
     - 2,051
     - 2,051
     - 109
   * - utilization (own)
     - 64.6%
     - 64.6%
     - 67.9%
   * - static IR drop, worst rail
     - 0.50%
     - 0.50%
     - 0.054%
   * - power / leakage at the workload, typical
     - 16.31 mW / 59.8 uW
     - 15.82 mW / 20.6 uW
     - 78.83 mW / 17.7 uW
   * - RVT / LVT / SLVT cells (own)
     - 51.47% / 48.43% / 0.10%
     - 95.59% / 4.38% / 0.04%
     - one Vt
   * - router violations, DRC, LVS
     - 0, 0 (16,416 stock markers), pass
     - 0, 0 (16,416 stock markers), pass
     - 0, 0, pass

The leakage ECO resized 28,182 cells and moved or routed again none, as in
the leakage ECO on the fifth pass.

Comparison with the earlier passes
----------------------------------

wus_asap7 and wus_asap7_eco repeat the fifth pass and the leakage ECO on it
exactly. The release run's global-routed and routed ASAP7 databases have the
same content as the fifth pass's (same MD5 for ``7_groute.odb`` and
``8_route.odb``), although the machine was loaded, the ECO stage gave the
same figures, and the sign-off command's record check found every figure
unchanged, so ``--record`` left their rows of ``runs/signoff.csv`` as they
were. The views are the same files too (the LEF and the slow Liberty models
compared).

wus_sg13g2 repeats the fourth pass up to scan stitching, with the same
placed and stitched databases. Its clock trees differ. Since 37df4e6 the
tree stage estimates parasitics from a second global route after the
leaf sizing, which is empty on SG13G2, and the branch balance then delays
150 branches of clk_core in its first round where the fourth pass delayed
141. The stage's own report reads -1.861 ns setup after the tree (-1.665 ns
in the fourth pass), and global routing -0.121 ns (-0.106 ns). The ECO
stage then buffered 20 weak drivers and took setup on its extraction from
-0.353 to +0.044 ns in one round, with 133 nets routed again.

.. list-table:: wus_sg13g2, fourth pass against the release run
   :header-rows: 1

   * - Figure
     - fourth pass, 1054533
     - release run, 749f180
   * - verdict of the sign-off command
     - SIGNOFF OPEN (setup)
     - SIGNOFF PASS
   * - setup WNS func, slow
     - -0.096 ns
     - +0.044 ns
   * - hold WNS
     - +28.2 ps
     - +30.5 ps
   * - whole-die skew, port-register skew, slow
     - 0.426 ns, 130.6 ps
     - 0.358 ns, 109.7 ps
   * - skew within lane 0 / lane 1, slow (own)
     - 0.312 / 0.283 ns
     - 0.291 / 0.269 ns
   * - clock pins over 0.150 ns, slow (own)
     - 122, worst 0.217 ns
     - 103, worst 0.201 ns
   * - crossing balance, slow, func (own)
     - -0.002 ns
     - -0.099 ns
   * - placed cells
     - 75,178
     - 75,198

The SG13G2 crossing balance moved from -0.002 to -0.099 ns with the new
tree, 1 ps inside its 0.100 ns limit. It passes, but with no margin left.

Not checked
-----------

The detailed routing of wus_sg13g2 was not compared with the fourth
pass's, since its clock trees differ. The SG13G2 models' latest and
earliest clock-to-output tables were not compared in this run.
