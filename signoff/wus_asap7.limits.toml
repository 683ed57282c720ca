# Tricot-WUS on ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 92000                      # twice the planned 46,000: a ceiling, not a size

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry only the power grid
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0345                 # half the core clock, synchronous
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]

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
figure = "die_area_um2"            # outline fixed at RTL freeze: 307.80 x 51.30 um, 6:1, core at 58% utilization
max = 15791
