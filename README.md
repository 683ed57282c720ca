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

![wus_asap7 routed in the release 1.3 run (12c5ca0), cells coloured by unit: lane 0 west, the center's two bands, lane 1 east](doc/pictures/wus_asap7_routed.png)

## Status

Release 1.3 is commit 12c5ca0. One `SIGNOFF_OPTIONS=--record make signoff`
built every level from an empty build folder at that commit and ran the
sign-off command and the own checks on each (runs/scan_enable_sg13g2.rst).
Every figure below comes from that run. Release 1.3 carries spare cell
clusters and a metal-programmable revision on both kits
(doc/integration.rst, section Spare cells and the metal revision), and
times `scan_en` in shift on both kits with the scan budget.

The sign-off command gives SIGNOFF PASS on every level inside that run
(wus_asap7 27 checks passed, wus_asap7_eco 28, wus_sg13g2 28). The release
bars (`signoff run --release`) give SIGNOFF PASS on wus_asap7 (28 passed)
and wus_asap7_eco (29); wus_sg13g2's were not run. `make signoff` itself exited 1, because the clock check of
wus_sg13g2 failed one item that no row of `signoff/pending` named: in
shift, where timing `scan_en` makes every scan flip-flop a port register,
the west end's registers sit 0.159 ns below the port registers' mean
against 0.150 ns. That row was added after the run. The macros are not
signed off as a whole, because the project's clock check misses the skew
within a lane on every level, and on SG13G2 it also misses the west-end
region mean in shift, the register clock-pin slew and the utilization by
small margins.

Closed:
- Setup and hold at every corner in both modes on every level, with
  SIGNOFF PASS, and the leakage-recovery ECO (RVT 94.28%, SLVT 0.03%,
  leakage 60.7 to 21.6 uW).
- Every register clocked in shift on both kits, and the `scan_en` paths
  timed there with the scan budget: on SG13G2 11,842 of them, worst hold
  +0.515 ns (fast) and worst setup +16.46 ns (slow).
- Spare cells within the spare bound on both kits, every ASAP7 spare LVT
  after the ECO, and the metal revision readable (check_spares).
- A repeatable build: the ASAP7 levels of this run repeat every sign-off
  figure of the 2ce93fa run, which had the same flow inputs for ASAP7
  (runs/repeatability.rst gives the method).

Open (the first four stand in `signoff/pending`, where a row names one
failed item of an own check as `LEVEL.CHECK.ITEM` with its figure, and
`make signoff` fails any failed item that no row names):
- Skew within a lane, against 25 ps and 0.100 ns: ASAP7 37.1 and 41.4 ps
  at slow (25.2 and 27.2 ps at fast), SG13G2 0.268 and 0.239 ns at slow
  (lane 1 0.136 ns at fast). The spread lies between gates and branches
  that the tree stage and sizing do not equalize (runs/clock_balance.rst,
  runs/clock_network.rst), and two new networks missed on estimates
  (runs/asap7_clock_network.rst, runs/clock_between_gates.rst).
- SG13G2 west-end region mean in shift, -0.159 ns against 0.150 ns (above).
- SG13G2 register clock-pin slew: 3 pins at 0.1500 to 0.1504 ns against
  0.150 ns at slow, all below one leaf buffer whose 4 intake registers
  spread over 140 um.
- SG13G2 utilization 68.01% against the floorplan's 68%, after the spare
  clusters' 0.43 points.
- Against release 1.2, release 1.3 has higher whole-die skew (the sign-off
  command counts the spare flip-flops), SG13G2 insertion (trunk
  repeaters) and clock power on both kits (runs/release_1_3.rst).
- The ECO stage's setup repair falls back to repair without buffering and
  to sizing alone after RSZ-0074, whose cause was not traced
  (runs/eco_stage.rst).
- The SG13G2 RTL proof has a time limit of the sign-off command's own that
  `patience` does not move (runs/rtl_proof.rst).
- Cells are above the first plan estimate (57,106 and 56,900 at
  synthesis); the specification tables them by unit and kind.
- The trial metal-only ECO (eco/, flow/metal_*.tcl, `make metal`,
  runs/metal_trial.rst) stays out of `make signoff` and CI. Its results
  are from commit 70c8fd0 on earlier builds with spare cells; it was not
  run on this run's databases. No build has run on a second machine.

## Targets and results

| target | wus_asap7 | wus_asap7_eco | wus_sg13g2 | source |
|---|---|---|---|---|
| run | release 1.3 run, 12c5ca0 | release 1.3 run, 12c5ca0 | release 1.3 run, 12c5ca0 | runs/scan_enable_sg13g2.rst |
| verdict of the sign-off command in `make signoff` | PASS | PASS | PASS | signoff run |
| clk_core period | 1017.25 ps | 1017.25 ps | 5.42534 ns | SDC |
| setup WNS, func, slow / typical / fast | +15.7 ps / +137.0 ps / +205.2 ps | +5.2 ps / +135.8 ps / +205.1 ps | +0.036 / +1.042 / +1.590 ns | signoff run |
| setup WNS, shift, slow | +1.71 ns | +1.73 ns | +12.90 ns | same |
| hold WNS, worst corner, func and shift | +6.0 ps at FF | +5.0 ps at FF | +0.036 ns at fast | same |
| timed endpoints | 58,219 | 58,219 | 58,594 | same |
| router violations, DRC | 0, 0 (16,504 stock-class markers) | 0, 0 (16,504 stock-class markers) | 0, 0 | same |
| static IR drop (at most 3% / 2%) | 0.54% | 0.54% | 0.065% | same |
| power at the workload, typical (clock) | 16.52 mW (5.21 mW) | 16.04 mW (5.15 mW) | 75.07 mW (17.62 mW) | same |
| leakage at the workload, typical | 60.7 uW | 21.6 uW | 17.5 uW | same |
| placed cells, cell area | 64,834, 9,777 um2 | 64,834, 9,777 um2 | 75,580, 1,336,928 um2 | same |
| utilization (sign-off command) | 65.38% | 65.38% | 68.01% | same |
| clock insertion and skew, whole die, slow | 0.552 ns, 45.4 ps | 0.552 ns, 45.3 ps | 2.175 ns, 0.363 ns | same |
| port register skew | 28.0 ps | 28.0 ps | 0.183 ns | same |
| skew within lane 0, lane 1, slow (25 ps / 0.100 ns) | 37.1 ps, 41.4 ps | 37.2 ps, 41.4 ps | 0.268 ns, 0.239 ns | check_clocks |
| skew within lane 0, lane 1, fast | 25.2 ps, 27.2 ps | 25.3 ps, 27.1 ps | 0.098 ns, 0.136 ns | same |
| register clock-pin slew, slow (60 ps / 0.150 ns) | pass, worst 54.0 ps, 0 over | pass, worst 53.7 ps, 0 over | fail, worst 0.150 ns, 3 over | same |
| crossing balance, slow (25 ps / 0.100 ns) | +2.9 ps func, +9.6 ps shift | +2.7 ps func, +9.5 ps shift | +0.030 ns func, +0.060 ns shift | same |
| symbol cycles, LTE-M (at most 384); decision cycles (at most 512) | 384; 429 | 384; 429 | 384; 429 | bench run workload |
| line, branch coverage (at least 90%); mutants killed | 100%, 99.5%; 96.7% | 100%, 99.5%; 96.7% | 100%, 99.5%; 96.7% | signoff run |
| registers without a rising clock edge, either mode | 0 | 0 | 0 | check_clocks |
| `scan_en` endpoints timed in shift; worst hold, fast | | | 11,842; +0.515 ns | signoff run |
| trunk slew, slow (0.150 ns) | | | 0.120 ns | check_clocks |
| SLVT share (at most 25%), RVT share (at least 30% after the ECO) | 0.10%, 50.87% | 0.03%, 94.28% | one Vt | check_vt_mix |
| floorplan utilization (57% to 68%) | 65.1% | 65.1% | 68.0% (68.01%), over | check_floorplan |
| spare clusters, farthest core point (25 um / 260 um) | 26, 21.00 um | 26, 21.00 um, all 780 spares LVT | 30, 230.48 um | check_spares |
| scan chains flushed on the final netlist | 16 of 16 | 16 of 16 | 16 of 16 | check_scan |
| control outputs known after reset (four-state) | pass | pass | pass | check_reset |
| hand-off views against the flat block | pass | pass | pass | check_views |
| TopMetal2 spacing (TM2.bR) | | | pass, 0 shapes on TopMetal2 | check_top_metal2 |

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
signoff run signoff/wus_sg13g2.toml --release --out build/signoff_release/wus_sg13g2 # a level's release bars, after make signoff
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
