# Tricot-WUS

Tricot-WUS is the wake-up signal (WUS) detector of an NB-IoT and LTE-M modem.
It takes the resource elements of the WUS symbols from the modem's FFT on a
32-bit valid/ready stream, correlates them against 32 hypotheses (eight WUS
groups, four start offsets), combines the correlations over subframes, and
after each subframe reports a group, absence or continue, with an interrupt.
Software configures it over AXI4-Lite. One SystemVerilog RTL (`wus_top`) is
hardened as two flat macros:

| level | kit | clk_core | clk_axi | outline |
|---|---|---|---|---|
| wus_asap7 | ASAP7 | 983.04 MHz | 491.52 MHz | 6:1 |
| wus_sg13g2 | IHP SG13G2 | 184.32 MHz | 92.16 MHz | 4:1 |
| wus_asap7_eco | ASAP7 | leakage-recovery ECO on the closed wus_asap7 database | | |

![wus_asap7 after placement, cells coloured by unit: lane 0 west, center, lane 1 east](doc/pictures/wus_asap7_place.png)

## Status

Both levels are placed at full size (LANES = 2) at the product clock, and
their slow-corner slack after placement is within 5% of the period. The
testbench passes all twelve runs on both levels, coverage and mutants pass,
and CI places both levels, stitches the 16 scan chains, flushes them in
simulation, and runs the sign-off command's early checks on the stitched
databases. Trial clock trees and global routing have run on both levels
(runs/cts_groute.rst), but not detailed routing, so nothing is signed off:
every check that needs a routed database, a final netlist or GDS stands in
`signoff/pending`. The placement figures below come from RTL commit b5b8599
and flow commit a7250f5 (runs/README.rst, rows trial-asap7-2 and
trial-sg13g2-1), reproduced exactly by a CI run from a clean checkout, and
the bench figures from the bench at commit 56ded33.

Open:
- Cells at synthesis are above the plan on both kits (58,014 against 46,000
  on ASAP7, 57,514 against 30,000 on SG13G2) with the smallest lane count,
  and flip-flops are 11,413 against about 9,000.
- The ASAP7 grid carries narrow M7 straps to join M6 to M8, which the plan
  keeps for signals.
- Clock trees are trial runs: after repair, ASAP7 is at -29.2 ps setup and
  +1.8 ps hold, SG13G2 at -0.240 ns and +0.012 ns, with whole-die skew far
  above the in-lane targets (181 ps and 1.04 ns). ASAP7 global routing
  overflows. Detailed routing, IR drop, DRC, LVS, GDS and the four-state
  reset check have not been run.
- The leakage-recovery ECO (wus_asap7_eco) has not started.

## Targets and results

| target | wus_asap7 | wus_sg13g2 | source |
|---|---|---|---|
| clk_core period | 1017.25 ps | 5.42534 ns | SDC |
| placed WNS, slow corner, 5% derate, uncertainty (target within 5% of the period) | -20.0 ps (target -51) | -18 ps (target -271) | runs trial-asap7-2, trial-sg13g2-1 |
| placed TNS | -154.5 ps | -32 ps | same runs |
| cells at synthesis (plan) | 58,014 (46,000) | 57,514 (30,000) | same runs |
| cell area at synthesis, with scan flip-flops | 7,789 um2, 8,621 um2 | 969,759 um2, 1,135,421 um2 | same runs |
| die, core (um) | 307.80 x 51.30, 305.64 x 49.14 | 2862.08 x 715.52, 2842.08 x 695.52 | same runs |
| utilization after placement (plan 58% at the floorplan) | 60% | 60% | same runs |
| SLVT share (at most 25%) | 0% | one Vt | trial-asap7-2 |
| symbol cycles, LTE-M (at most 384) | 384 | 384 | bench run workload |
| decision cycles (at most symbol cycles + 128 = 512) | 429 | 429 | bench run workload |
| lanes | 2 | 2 | bench run workload |
| bench runs passing | 12 of 12 | 12 of 12 | signoff --only bench |
| line and branch coverage (at least 90%) | pass | | signoff --only coverage |
| mutants caught (26 of 30, 14 of 20 in control) | 29 of 30, 17 of 20 | | signoff --only mutants |
| scan chains flushed, 16 chains of 710 to 752 flip-flops | 16 of 16 | 16 of 16 | make check-scan (runs/scan_stitch.rst, CI) |
| clk_core to clk_axi insertion difference at the crossing registers, slow corner (own limit 25 ps / 100 ps) | -2.2 ps | -28 ps | trial tree, runs/cts_groute.rst |
| hold, IR drop, DRC, LVS, power | not signed off: hold from the trial tree only | same | |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/asap7/ and rtl/sg13g2/ hold each kit's clock gate and synchronizer wrappers |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | test cases written by the generator |
| constraints/ | SDC by kit and mode |
| flow/ | Yosys and OpenROAD stage scripts, kit settings |
| scripts/ | the project's own checks |
| designs/, signoff/ | sign-off configuration, limits and open items |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | table of runs and run records |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
Python 3, the OpenROAD flow scripts' platform files for asap7 and ihp-sg13g2
(`$FLOW_HOME/platforms`), and the installed sign-off command `signoff`, which
is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

```
make ci                              # the test command: what CI runs
make synth LEVEL=wus_asap7           # or wus_sg13g2
make place LEVEL=wus_asap7           # synthesis, scan swap, floorplan, grid, placement
make check-floorplan LEVEL=wus_asap7 # floorplan and scan targets on the placed database
make stitch check-scan LEVEL=wus_asap7 # stitch the scan chains and flush them
make cts check-clocks LEVEL=wus_asap7 # clock trees and their check
make route final LEVEL=wus_asap7     # global and detailed routing, fill, final database
make views LEVEL=wus_asap7           # GDS, LEF, netlists, SPEF, Liberty and SDC in build/LEVEL/views
make signoff                         # both levels to GDS, the sign-off command and the own checks
python3 model/gen_cases.py --check   # the committed cases match the model
```

Each stage writes a checkpoint database under `build/LEVEL/` and runs again
only when the content of its inputs changes. Placement, clock trees and
global routing run at four threads (`THREADS`) and detailed routing at eight
(`ROUTE_THREADS`), so that a run repeats exactly.
