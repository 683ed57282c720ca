# Tricot-WUS on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000: a ceiling, not a size

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"               # TopMetal1 carries the grid, TopMetal2 is the chip's
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.42534                # 184.32 MHz
uncertainty_ns = [0.050, 0.160]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 10.85069               # half the core clock, synchronous
uncertainty_ns = [0.050, 0.160]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.050, 0.160]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[goal]]
figure = "bench_symbol_cycles"     # one LTE-M symbol over all 32 hypotheses
max = 384

[[goal]]
figure = "lane_symbol_cycles"      # 32 hypotheses x 24 REs, shared by the lanes
value = "bench_symbol_cycles * bench_lanes"
max = 768

[[goal]]
figure = "decision_margin_cycles"  # decision after the subframe's last RE, beyond one symbol's processing
value = "bench_decision_cycles - bench_symbol_cycles"
max = 128

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 2862.08 x 715.52 um, 4:1, core at 58% utilization
max = 2047876
