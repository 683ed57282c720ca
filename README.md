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

![wus_asap7 routed, cells coloured by unit: lane 0 west, the center's two bands, lane 1 east](doc/pictures/wus_asap7_routed.png)

## Status

Not signed off. The RTL was frozen at commit b5b8599 (LANES = 2) and changed
after freeze at 9b2d081 and 5aab866, for reasons from the sign-off reports
(doc/specification.rst, RTL freeze). The figures below come from `make
signoff` at commit ebd301b in a fresh clone, the first run on the core fixed
at freeze (runs/third_pass.rst). The later commits change only records and
documents.

The sign-off command left only open items on both levels. Its verdict was still SIGNOFF FAIL on both, because the pass made
the `clocks` rows of `signoff/pending` stale (the port registers now meet
their bound on both levels) and moved the recorded figures. Those rows are
gone, and `runs/signoff.csv` was renewed with `--record` on the same
databases.

Closed by this pass: the port-register skew on both levels, the crossing
balance of the project's clock check in both modes, the SG13G2 RTL proof
(passed, with the cause of the earlier miss found, runs/rtl_proof.rst), and
the ASAP7 grid on M8 and M9 with no strap on M3 to M7 (DRC clean, 0.51% IR
drop).

Open (each with its figure in `signoff/pending`):
- Setup at the slow corner: -21.4 ps on 6 ASAP7 endpoints and -1.096 ns on
  141 SG13G2 endpoints. On SG13G2 the 48:1 symbol read's OR tree drives long
  routed wires with single-drive gates; global routing estimated -0.076 ns.
  The post-route ECO stage (`make eco`, runs/eco_stage.rst) is now in the
  chain ahead of fill and keeps the best of its input and its rounds. Run
  alone on copies of this pass's routed databases, it brought ASAP7 to
  +7.5 ps of setup and +6.0 ps of hold at sign-off (timing group only), and
  kept SG13G2's routed database, because its round lost 0.27 ns of setup.
  No `make signoff` has run with it yet.
- Hold: -2.7 ps at FF on 4 ASAP7 endpoints, -29.6 ps at fast on 8 SG13G2
  scan paths.
- Slew on 45 ASAP7 pins at FF and 1 at SS; capacitance on 5 SG13G2 pins.
- Clock skew within a lane at slow: 58.1 ps (ASAP7, target 25 ps) and
  0.182 ns (SG13G2, target 0.100 ns). In ASAP7's shift mode one region row of
  the clock check holds no clocked register and fails.
- SG13G2 utilization 69.2% against the 68% that the floorplan check allows.
- The SG13G2 RTL proof has a time limit of the sign-off command's own that
  `patience` does not move (runs/rtl_proof.rst).
- Cells are above the first plan estimate (57,214 and 57,086 at synthesis);
  the specification tables them by unit and kind.
- The leakage-recovery ECO (wus_asap7_eco) has not started.

## Targets and results

| target | wus_asap7 | wus_sg13g2 | source |
|---|---|---|---|
| clk_core period | 1017.25 ps | 5.42534 ns | SDC |
| setup WNS, func, slow / typical / fast | -21.4 / +126.9 / +194.9 ps | -1.096 / +1.233 / +1.664 ns | signoff run, ebd301b |
| setup TNS, func, slow | -0.063 ns (6 endpoints) | -33.53 ns (141 endpoints) | same |
| setup WNS, shift, slow | +3.56 ns | +11.72 ns | same |
| hold WNS, worst corner | -2.7 ps at FF (4 endpoints) | -29.6 ps at fast (8 endpoints) | same |
| router violations, DRC, LVS | 0, 0 (16,515 stock-class markers), pass | 0, 0, pass | same |
| antenna | no rules | pass | same |
| static IR drop (at most 3% / 2%) | 0.51% | 0.07% | same |
| power at the workload, typical | 16.25 mW (leakage 0.059 mW) | 91.19 mW (leakage 0.019 mW, clock 35.0 mW) | same; SG13G2 from the record run on the same database |
| die, core (um), frozen | 307.80 x 51.30, 305.64 x 49.14 | 2862.08 x 715.52, 2842.08 x 695.52 | specification |
| utilization of the core, final | 64.5% | 69.2% | check_floorplan, ebd301b |
| cells at synthesis (first plan estimate) | 57,214 (46,000) | 57,086 (30,000) | synthesis, ebd301b |
| placed cells, final | 64,280 | 72,935 | signoff run, ebd301b |
| SLVT share (at most 25%) | 0.09% (RVT 51.9%) | one Vt | check_vt_mix, ebd301b |
| clock skew, whole die, slow | 57.0 ps | 0.335 ns | signoff run, ebd301b |
| port register skew, slow (limit) | 38.5 ps (50.9 ps) | 183.4 ps (300 ps) | signoff run, ebd301b |
| skew within a lane, slow (25 ps / 100 ps) | 58.1 ps, 36.1 ps | 0.182 ns, 0.152 ns | check_clocks, ebd301b |
| region mean against the port registers' mean (25 ps / 150 ps) | within 17.4 ps | within 0.129 ns | same |
| clk_core to clk_axi difference at the crossing registers (25 ps / 100 ps) | -8.4 ps func, +1.4 ps shift, slow | -48 ps slow, +12 ps fast | same |
| hold buffers, final | 2,562 | 269 | count on final.odb, ebd301b |
| symbol cycles, LTE-M (at most 384) | 384 | 384 | bench run workload |
| decision cycles (at most symbol cycles + 128 = 512) | 429 | 429 | bench run workload |
| bench items passing | 16 of 16 | 16 of 16 | signoff run, ebd301b |
| line and branch coverage (at least 90%) | 100%, 99.5% | 100%, 99.5% | same |
| scan chains flushed on the final netlist | 16 of 16 | 16 of 16 | check_scan, ebd301b |
| control outputs known after reset (four-state) | pass | pass | check_reset, ebd301b |
| TopMetal2 spacing (TM2.bR) | | pass, 0 shapes on TopMetal2 | check_top_metal2, ebd301b |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/asap7/ and rtl/sg13g2/ hold each kit's clock gate and synchronizer wrappers |
| tb/ | self-checking top-level testbench, and the four-state reset bench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | test cases written by the model's generator, and the TopMetal2 check's test layouts with their generator |
| constraints/ | SDC by kit and mode |
| flow/ | Yosys and OpenROAD stage scripts, kit settings |
| scripts/ | the project's own checks, CI and `make signoff` |
| designs/, signoff/ | sign-off configuration, limits and open items |
| doc/ | specification, interface, integration notes, verification, design review |
| runs/ | table of runs and run records |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog
13 (the reset check fails on Icarus 12, which leaves the kit models' timing
checks undriven), Python 3, KLayout's Python module (`$PYTHON_EXE`, for the
GDS, the picture and the TopMetal2 check), the OpenROAD flow scripts'
platform files for asap7 and ihp-sg13g2 (`$FLOW_HOME/platforms`), and the
installed sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off.

## Use

```
make ci                              # the test command: what CI runs
make synth LEVEL=wus_asap7           # or wus_sg13g2
make size-table LEVEL=wus_asap7      # cells by unit and kind in the synthesized netlist
make place LEVEL=wus_asap7           # synthesis, scan swap, floorplan, grid, placement
make check-floorplan LEVEL=wus_asap7 # floorplan and scan targets on the placed database
make stitch check-scan LEVEL=wus_asap7 # stitch the scan chains and flush them
make cts check-clocks LEVEL=wus_asap7 # clock trees and their check
make check-grid LEVEL=wus_asap7     # supply connectivity and static drop after global routing
make route LEVEL=wus_asap7           # global and detailed routing
make eco LEVEL=wus_asap7             # repair on extracted parasitics after detailed routing
make final LEVEL=wus_asap7           # fill and final database, from the ECO's database
make views LEVEL=wus_asap7           # GDS, LEF, netlists, SPEF, Liberty and SDC in build/LEVEL/views
make signoff                         # both levels to GDS, the sign-off command and the own checks
SIGNOFF_OPTIONS=--record make signoff # the same, renewing runs/signoff.csv from the run's figures
python3 model/gen_cases.py --check   # the committed cases match the model
```

Each stage writes a checkpoint database under `build/LEVEL/` and runs again
only when the content of its inputs changes. Placement, clock trees and
global routing run at four threads (`THREADS`) and detailed routing at eight
(`ROUTE_THREADS`), so that a run repeats exactly.
