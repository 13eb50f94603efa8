include = "signoff/tromso_uih.limits.toml"
design = "designs/tromso_uih.json"

[files]
synth = "build/tromso_uih/synth/tromso_uih.v"
def = "build/tromso_uih/final/tromso_uih.def"
gds = "build/tromso_uih/final/tromso_uih.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "remote_pair"
lef = "build/remote_pair/views/remote_pair.lef"
gds = "build/remote_pair/final/remote_pair.gds"
lib = { slow = "build/remote_pair/views/remote_pair_slow.lib", typical = "build/remote_pair/views/remote_pair_typ.lib", fast = "build/remote_pair/views/remote_pair_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tromso_uih_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tromso_uih_shift.sdc"]

# PORT BUDGETS
# The locked entries give the ingress, APB and interrupt budgets. Scan ports have our own: half a
# clk_core period in operation, and 10 ns of scan_clk in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.255]
output_ns = [0.0, 4.255]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
