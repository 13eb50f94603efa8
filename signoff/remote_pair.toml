include = "signoff/remote_pair.limits.toml"
design = "designs/remote_pair.json"

# The partition has 115,000 instances with fill, and its bench runs the whole top around it, so
# every tool gets twice its usual time.
patience = 2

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

# The partition alone beside its release 1.1 RTL, which takes the same rx reset clear, compared at
# every port in every cycle, with detector decisions set at the threshold
[[extra_bench]]
top = "tb_remote_pair_compare"
files = ["tb/unit/reference/remote_pair_v1_1/*.sv", "tb/unit/tb_remote_pair_compare.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2 +ingress_reset", "+seed=3 +verilator+rand+reset+2 +verilator+seed+5"]

[[mode]]
name = "func"
sdc = ["constraints/remote_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remote_pair_shift.sdc"]

# PORT BUDGETS
# Core-side ports keep 3.0 ns inside the partition at each end. The ingress budgets are the chip's
# 7.3 ns plus the top's 1.5 ns of wires, referred to the partition's registers through the top's
# clk_rx trunk and the partition's own tree (2.5 ns slow, 1.3 ns fast). The slow corner gives the
# tightest input figure and the fast corner the tightest tready figure.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.8929]
output_ns = [0.0, 3.8929]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 10.1]

# CROSSINGS
# In operation the raw resets reach only the reset synchronizers and the synchronizers through which
# each FIFO sees the other side's reset, as data and, on assertion, as their clear. u_rx_reset_sync
# and u_core_reset_sync name both kinds.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "the raw resets are released in each clock through u_core_reset_sync and u_rx_reset_sync"

# Shift mode sets scan_mode, so the bypass mux in each reset synchronizer drives the flops' clears
# straight from the raw pins, which are held inactive while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held inactive during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.read_gray*", "u_fifo*.write_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.core_active", "u_fifo*.u_core_reset_sync.stage2"]
reason = "levels that say the other side of the FIFO is running"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.stall_toggle"]
reason = "a toggle per stall episode, which the core side turns into a pulse"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.storage*"]
gated_by = ["u_fifo*.u_write_pointer_sync.stage2*"]
reason = "the core side reads a FIFO word only after the synchronized write pointer has passed it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["config_write_data[16]", "config_write_data[17]", "config_write_data[18]", "config_write_data[19]",
         "config_write_data[20]", "config_write_data[21]", "config_write_data[22]", "config_write_data[23]",
         "config_write_data[24]", "config_write_data[25]", "config_write_data[26]", "config_write_data[27]",
         "config_write_data[28]", "config_write_data[29]", "config_write_data[30]", "config_write_data[31]"]
reason = "configuration words are 16 bits wide, so the partition ignores the upper half of a write"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# DECKS
# The extra rules run on one core, so they are left out here, as a release of more than 10,000
# cells leaves them out too.
[decks]
extra_rules = false
