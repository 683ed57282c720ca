# Tricot-WUS on SG13G2
include = "signoff/wus_sg13g2.limits.toml"
design = "designs/wus_sg13g2.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/wus_sg13g2/synth.v"
odb = "build/wus_sg13g2/final.odb"
gds = "build/wus_sg13g2/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/wus_sg13g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wus_sg13g2_shift.sdc"]

# boundary
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# port budgets in shift, as in func
[[timing.port]]
name = "re_*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# scan data gets 40% of its clock's period at each side, in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# scan enable toggles between shift and capture in shift mode, and is
# constant in func
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 40]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the chains after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives each domain's reset directly"

# structure
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are whole 32-bit words, so the two low address bits select nothing, and the protection attributes are accepted and ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
