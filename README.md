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
(doc/specification.rst, RTL freeze). Both levels go through the whole flow
to GDS and hand-off views. `make signoff` ran to its end in a fresh checkout
of commit f39eab8 (runs/second_pass.rst). The sign-off command gave SIGNOFF
FAIL on both levels, because `signoff/pending` still listed two misses that
this run had fixed (the RTL proof and the SG13G2 antennas); those rows are
gone now. Every other miss stands in `signoff/pending` with its figure, and
the figures below come from that run.

The commits after that run have not been through `make signoff` yet. The
first of them, 8373e69, restores the core outline fixed at RTL freeze: the
run at f39eab8 had sized the core from its own synthesis, so its outline is
one row smaller on both kits. The others move two report procedures of the
flow and update the records.

Open:
- Setup at the slow corner: -31.2 ps on 9 ASAP7 endpoints and -0.714 ns on
  113 SG13G2 endpoints. The flow repairs on nominal wire capacitance, and
  the sign-off slow corner takes it times 1.12. The ECO stage
  repairs on extracted parasitics after detailed routing, and has not been
  through `make signoff` yet (runs/eco_stage.rst).
- Hold: -1.7 ps at SS and -2.3 ps at FF on ASAP7, -16.0 ps at fast on
  SG13G2, all on scan paths.
- Port register skew: 52.0 ps against 50.9 ps on ASAP7, 683 ps against
  300 ps on SG13G2, whose clk_core tree has 1.0 ns of skew.
- Slew on 41 ASAP7 pins and capacitance on 7 SG13G2 pins.
- Crossing balance of the project's clock check: ASAP7 in shift mode
  (-47.9 ps against 25 ps) and SG13G2 at slow (-139 ps against 100 ps).
- SG13G2 utilization 68.8% against the 68% that the floorplan check allows,
  on the shrunk core of f39eab8.
- Cells are above the plan (57,128 and 57,061 at synthesis, against 46,000
  and 30,000), with the smallest lane count; flip-flops are 11,461.
- The ASAP7 grid carries narrow M7 straps to join M6 to M8.
- The SG13G2 RTL proof passed in `make signoff`, but a second run of the
  sign-off command on the same files (to record the figures) reported 77
  unmatched registers. The command gives up its proof on the RTL as written
  after about 40 minutes, whatever `patience` says, and reports a second,
  optimised read of the RTL that fails on this netlist. Alone the proof takes 1.5
  minutes, inside `make signoff` 18 (runs/rtl_proof.rst).
- The leakage-recovery ECO (wus_asap7_eco) has not started.

## Targets and results

| target | wus_asap7 | wus_sg13g2 | source |
|---|---|---|---|
| clk_core period | 1017.25 ps | 5.42534 ns | SDC |
| setup WNS, func, slow / typical / fast | -31.2 / +195.3 / +306.9 ps | -0.714 / +1.541 / +2.082 ns | signoff run, f39eab8 |
| setup TNS, func, slow | -0.148 ns (9 endpoints) | -19.81 ns (113 endpoints) | same |
| setup WNS, shift, slow | +4.34 ns | +14.44 ns | same |
| hold WNS, func and shift, slow / typical / fast | -1.7 / +2.1 / -2.3 ps | +111 / +32 / -16.0 ps | same |
| router violations, DRC, LVS | 0, 0 (21,863 stock-class markers), pass | 0, 0, pass | same |
| antenna | no rules | 0 nets over | same |
| static IR drop (at most 3% / 2%) | 0.46% | 0.07% | same |
| power at the workload, typical | 16.95 mW (leakage 0.060 mW) | 86.6 mW (leakage 0.019 mW) | same |
| die, core (um), frozen | 307.80 x 51.30, 305.64 x 49.14 | 2862.08 x 715.52, 2842.08 x 695.52 | specification; floorplan from 8373e69 |
| die (um) of the run at f39eab8 | 306.18 x 51.03 | 2847.20 x 711.74 | signoff run, f39eab8 |
| utilization of the core, final | 68.0% | 68.8% | same |
| cells at synthesis (plan) | 57,128 (46,000) | 57,061 (30,000) | synthesis, f39eab8 |
| placed cells, final | 69,243 | 72,295 | signoff run, f39eab8 |
| SLVT share (at most 25%) | 0.06% (RVT 55.2%) | one Vt | check_vt_mix, f39eab8 |
| clock skew, whole die, slow | 144.5 ps | 1.00 ns | signoff run, f39eab8 |
| port register skew, slow (limit) | 52.0 ps (50.9 ps) | 683 ps (300 ps) | same |
| clk_core to clk_axi difference at the crossing registers, func (25 ps / 100 ps) | -20.2 ps slow, -17.6 ps fast | -139 ps slow, -33 ps fast | check_clocks, f39eab8 |
| symbol cycles, LTE-M (at most 384) | 384 | 384 | bench run workload |
| decision cycles (at most symbol cycles + 128 = 512) | 429 | 429 | bench run workload |
| bench runs passing | 12 of 12 | 12 of 12 | signoff run, f39eab8 |
| line and branch coverage (at least 90%) | 100%, 99.5% | 100%, 99.5% | same |
| scan chains flushed on the final netlist | 16 of 16 | 16 of 16 | check_scan, f39eab8 |
| control outputs known after reset (four-state) | pass | pass | check_reset, f39eab8 |
| TopMetal2 spacing (TM2.bR) | | pass, 0 shapes on TopMetal2 | check_top_metal2, f39eab8 |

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
make route final LEVEL=wus_asap7     # global and detailed routing, fill, final database
make eco LEVEL=wus_asap7             # repair on extracted parasitics after detailed routing, outside the chain for now
make views LEVEL=wus_asap7           # GDS, LEF, netlists, SPEF, Liberty and SDC in build/LEVEL/views
make signoff                         # both levels to GDS, the sign-off command and the own checks
python3 model/gen_cases.py --check   # the committed cases match the model
```

Each stage writes a checkpoint database under `build/LEVEL/` and runs again
only when the content of its inputs changes. Placement, clock trees and
global routing run at four threads (`THREADS`) and detailed routing at eight
(`ROUTE_THREADS`), so that a run repeats exactly.
