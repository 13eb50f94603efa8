include = "signoff/remote_pair.limits.toml"
design = "designs/remote_pair.json"

[files]
synth = "build/remote_pair/synth/remote_pair.v"
def = "build/remote_pair/final/remote_pair.def"
gds = "build/remote_pair/final/remote_pair.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The top's result SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/remote_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remote_pair_shift.sdc"]

# PORT BUDGETS
# Core-side ports keep 3.0 ns inside the partition at each end. The ingress budgets are the chip's
# 7.3 ns plus the top's 1.5 ns of wires, referred to the partition's own clk_rx pin through the
# top's clk_rx trunk; the fast corner's trunk gives the tightest tready figure.
[[timing.port]]
name = "*"
input_ns = [0.0, 5.2606]
output_ns = [0.0, 5.2606]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 10.1]
