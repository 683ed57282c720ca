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

Not signed off. wus_asap7 passes the sign-off command (SIGNOFF PASS) but not
the project's own clock check. wus_sg13g2 ends SIGNOFF OPEN, with setup open
on one endpoint. The RTL was frozen at commit b5b8599 (LANES = 2) and
changed after freeze at 9b2d081 and 5aab866, for reasons from the sign-off
reports (doc/specification.rst, RTL freeze). The figures below come from the
fourth full pass at flow 1054533 (runs/fourth_pass.rst). Both levels were
built in one clone from the clock tree on, with the earlier stages copied
from a clone of the same inputs, and the sign-off command ran on each with
`--record`, which renewed `runs/signoff.csv`. The later commits change
records and documents, and move the ECO stage's procedures into
`flow/post_route.tcl`, which gave the same ASAP7 figures when run again.

The leakage-recovery ECO (wus_asap7_eco, runs/leakage_eco.rst) swapped
28,277 cells of the closed ASAP7 database to a higher threshold voltage of
the same footprint, with placement and routing unchanged. RVT went from
52.1% to 95.9% of the cells, and leakage at the workload (typical corner)
from 59.5 to 20.4 uW. The level gets SIGNOFF PASS with setup +5.5 ps and
hold +5.0 ps, and its own checks give what wus_asap7's give, the same clock
skew miss included.

Closed by this pass:
- ASAP7 setup, hold, slew and capacitance, by the post-route ECO stage,
  now in the chain ahead of fill (runs/eco_stage.rst).
- SG13G2 capacitance and utilization (67.9% against the window's 68%).
- SG13G2 hold (-29.6 ps to +28.2 ps).
- The ASAP7 shift-mode row of the clock check that held no clocked
  register.

Open (each with its figure in `signoff/pending`):
- SG13G2 setup at the slow corner, -96.4 ps on one endpoint (from
  -1.096 ns on 141), in the 48:1 symbol read, whose capture clock arrives
  0.41 ns before its launch clock inside the sequencer. The wire RC is now
  fitted to the sign-off extraction, and wires over 300 um get repeaters
  (runs/rc_correlation.rst).
- Clock skew within a lane at slow, against 25 ps and 0.100 ns: ASAP7
  56.7 and 37.1 ps, SG13G2 0.324 and 0.261 ns. SG13G2 also has 70 register
  clock pins over the check's 0.150 ns slew. Both SG13G2 misses grew when its
  tree moved to sg13g2_buf_4 for utilization. A post-route balance on
  extracted arrivals was tried and missed the target
  (runs/post_route_balance.rst).
- Detailed routing repeats exactly only on a quiet machine
  (runs/repeatability.rst).
- The SG13G2 RTL proof has a time limit of the sign-off command's own that
  `patience` does not move (runs/rtl_proof.rst).
- Cells are above the first plan estimate (57,214 and 57,086 at synthesis);
  the specification tables them by unit and kind.

## Targets and results

| target | wus_asap7 | wus_sg13g2 | source |
|---|---|---|---|
| verdict of the sign-off command | SIGNOFF PASS | SIGNOFF OPEN | signoff run, 1054533 |
| clk_core period | 1017.25 ps | 5.42534 ns | SDC |
| setup WNS, func, slow / typical / fast | +9.6 / +127.7 / +193.4 ps | -0.096 / +1.094 / +1.533 ns | signoff run, 1054533 |
| setup TNS, func, slow | 0 | -0.096 ns (1 endpoint) | same |
| setup WNS, shift, slow | +3.55 ns | +10.88 ns | same |
| hold WNS, worst corner | +6.0 ps at FF | +28.2 ps at typical | same |
| slew, capacitance, fanout | pass | pass | same |
| router violations, DRC, LVS | 0, 0 (16,511 stock-class markers), pass | 0, 0, pass (DRC 5,373 s) | same |
| antenna | no rules | pass | same |
| static IR drop (at most 3% / 2%) | 0.51% | 0.05% | same |
| power at the workload, typical | 16.26 mW (leakage 0.059 mW) | 78.88 mW (leakage 0.018 mW, clock 22.2 mW) | same |
| die, core (um), frozen | 307.80 x 51.30, 305.64 x 49.14 | 2862.08 x 715.52, 2842.08 x 695.52 | specification |
| utilization of the core, final (57% to 68%) | 64.6% | 67.9% | check_floorplan, 1054533 |
| cells at synthesis (first plan estimate) | 57,214 (46,000) | 57,086 (30,000) | synthesis |
| placed cells, final | 64,443 | 75,178 | signoff run, 1054533 |
| SLVT share (at most 25%) | 0.10% (RVT 52.1%) | one Vt | check_vt_mix, 1054533 |
| after the leakage ECO: SLVT, RVT share (at least 30%), leakage at the workload | 0.05%, 95.9%, 20.4 uW | | check_vt_mix and signoff run on wus_asap7_eco, feb700f |
| clock insertion and skew, whole die, slow | 0.55 ns, 56.7 ps | 4.31 ns, 0.426 ns | signoff run, 1054533 |
| port register skew, slow (limit) | 38.6 ps (50.9 ps) | 130.6 ps (300 ps) | same |
| skew within a lane, slow (25 ps / 100 ps) | 56.7 ps, 37.1 ps | 0.324 ns, 0.261 ns | check_clocks, 1054533 |
| register clock-pin slew, slow (60 ps / 0.150 ns) | pass | 70 pins over, worst 0.198 ns | same |
| region mean against the port registers' mean (25 ps / 150 ps) | pass | pass | same |
| clk_core to clk_axi difference at the crossing registers (25 ps / 100 ps), slow | -5.8 ps func, +7.4 ps shift | -63 ps func, -60 ps shift | same |
| hold buffers, final | 2,721 | 116 | count on final.odb, 1054533 |
| symbol cycles, LTE-M (at most 384) | 384 | 384 | bench run workload |
| decision cycles (at most symbol cycles + 128 = 512) | 429 | 429 | bench run workload |
| bench items passing | 16 of 16 | 16 of 16 | signoff run, 1054533 |
| line and branch coverage (at least 90%) | 100%, 99.5% | 100%, 99.5% | same |
| scan chains flushed on the final netlist | 16 of 16 | 16 of 16 | check_scan, 1054533 |
| control outputs known after reset (four-state) | pass | pass | check_reset, 1054533 |
| TopMetal2 spacing (TM2.bR) | | pass, 0 shapes on TopMetal2 | check_top_metal2, 1054533 |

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
checks undriven), Python 3 (with numpy for `make fit-rc`), KLayout's Python module (`$PYTHON_EXE`, for the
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
make final LEVEL=wus_asap7_eco       # leakage-recovery ECO on build/wus_asap7/final.odb, then its final database
make views LEVEL=wus_asap7           # GDS, LEF, netlists, SPEF, Liberty and SDC in build/LEVEL/views
make check-views LEVEL=wus_asap7     # the views' own test
make fit-rc LEVEL=wus_sg13g2         # fit flow/sg13g2_rc.tcl to a routed build's sign-off extraction
make signoff                         # both levels and the leakage ECO to GDS, the sign-off command and the own checks
SIGNOFF_OPTIONS=--record make signoff # the same, renewing runs/signoff.csv from the run's figures
python3 model/gen_cases.py --check   # the committed cases match the model
```

Each stage writes a checkpoint database under `build/LEVEL/` and runs again
only when the content of its inputs changes. Placement, clock trees and
global routing run at four threads (`THREADS`) and detailed routing at eight
(`ROUTE_THREADS`), so that a run repeats exactly.

`make views` writes the hand-off views of a level from its final database
and GDS into `build/LEVEL/views/`: the GDS, the LEF abstract, the netlist
with and without supply pins, SPEF and Liberty models (latest and earliest
arrivals) at the slow, typical and fast corners, and the SDC of each mode.
The rules read nothing else of the level, so they serve `wus_asap7_eco` as
well. `make check-views` (or `make check-views-only` on views already
built) reads the abstract and both netlists into OpenROAD with the kit's
cells, times a wrapper around each corner's models against the flat block
at that corner, and compares the abstract's pin shapes with the GDS. It
takes a few minutes per level and fails on any disagreement beyond the
tolerance that the integration notes give, together with the way to read
the models.
