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

Not signed off. The RTL is frozen at commit b5b8599 (LANES = 2), with the
outline fixed (doc/specification.rst, RTL freeze). Both levels go through the
whole flow to GDS and hand-off views. `make signoff` ran in a fresh checkout
of commit 7948955, whose build folder held the stages built from the same
files. It ran to its end on wus_asap7 (SIGNOFF OPEN). On wus_sg13g2 every
check but DRC finished; the DRC deck was still running at landing, so SG13G2
DRC is not judged yet. Every miss stands in `signoff/pending` with
its figure. The runs are recorded in runs/full_pass.rst, and the figures
below come from those runs.

Open:
- Setup at the slow corner on ASAP7 (-254 ps on the sequencer's bank
  select, about 1,500 multiplexer loads on one register) and on SG13G2
  (-792 ps in the detector), a few hold misses on scan inputs, slew on about 1,100 ASAP7
  pins, port-register skew, and 17 AXI ports without a port buffer.
- One register of the ASAP7 netlist, `u_detector.node_hyp[10]`, differs from
  the RTL in the sign-off command's proof, and is not yet traced.
- SG13G2: 16 antenna violations left after detailed routing, capacitance
  over 300 fF on 7 pins, 113 ports without a port buffer, and the core at
  69.3% against the 68% that the floorplan check allows.
- Cells are above the plan (58,014 at synthesis on both kits, against 46,000
  and 30,000), with the smallest lane count; flip-flops are 11,413.
- The ASAP7 grid carries narrow M7 straps to join M6 to M8.
- The leakage-recovery ECO (wus_asap7_eco) has not started.

## Targets and results

| target | wus_asap7 | wus_sg13g2 | source |
|---|---|---|---|
| clk_core period | 1017.25 ps | 5.42534 ns | SDC |
| setup WNS, func, slow / typical / fast | -254.4 / -27.0 / +68.4 ps | -0.792 ns slow, met at typical and fast | signoff run, 7948955 |
| setup WNS, shift, slow | +3.73 ns | met | same |
| hold WNS, func and shift, slow / typical / fast | -13.6 / -7.7 / -8.7 ps | -66.1 / -67.8 / -62.6 ps (one scan input) | same |
| router violations, DRC, LVS | 0, 0 (19,696 stock-class markers), pass | DRC deck not finished at landing, LVS pass | same |
| antenna | no rules | 16 nets over (worst ratio 307.6, limit 200) | same |
| static IR drop (at most 3% / 2%) | 0.60% | 0.06% | same |
| power at the workload, typical | 17.5 mW (leakage 0.059 mW) | 88.2 mW (leakage 0.019 mW) | same |
| die, core (um) | 307.80 x 51.30, 305.64 x 49.14 | 2862.08 x 715.52, 2842.08 x 695.52 | floorplan |
| utilization of the core, final | 66.9% | 69.3% | signoff run |
| cells at synthesis (plan) | 58,014 (46,000) | 57,514 (30,000) | synthesis |
| placed cells, final | 68,502 | see runs/full_pass.rst | signoff run |
| SLVT share (at most 25%) | 0% (RVT 53.7%) | one Vt | check_vt_mix |
| clock skew, whole die | 155 ps | 0.90 ns (clk_core, slow) | signoff run |
| clk_core to clk_axi difference at the crossing registers (25 ps / 100 ps) | -22.4 ps slow, -17.2 ps fast | +46 ps slow, +57 ps fast | check_clocks on the final layout |
| symbol cycles, LTE-M (at most 384) | 384 | 384 | bench run workload |
| decision cycles (at most symbol cycles + 128 = 512) | 429 | 429 | bench run workload |
| bench runs passing | 12 of 12 | 12 of 12 | signoff run |
| line and branch coverage (at least 90%) | pass | pass | signoff run |
| scan chains flushed on the final netlist | 16 of 16 | 16 of 16 | check_scan |
| control outputs known after reset (four-state) | pass | pass | check_reset |
| TopMetal2 spacing (TM2.bR) | | pass, 0 shapes on TopMetal2 | check_top_metal2 |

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
