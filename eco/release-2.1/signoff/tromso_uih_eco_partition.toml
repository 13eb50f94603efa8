include = "signoff/tromso_uih.limits.toml"
design = "designs/tromso_uih_eco_partition.json"

# Every tool gets three times its usual time on a die of over 9 mm2 with four hardened copies.
patience = 3

[files]
synth = "build/tromso_uih/synth/tromso_uih.v"
def = "build/tromso_uih/final/tromso_uih.def"
gds = "build/eco_remote_pair/top/tromso_uih.gds"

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
lef = "build/eco_remote_pair/views/remote_pair.lef"
gds = "build/eco_remote_pair/final/remote_pair.gds"
lib = { slow = "build/eco_remote_pair/views/remote_pair_slow.lib", typical = "build/eco_remote_pair/views/remote_pair_typ.lib", fast = "build/eco_remote_pair/views/remote_pair_fast.lib" }
report = "build/signoff/remote_pair_eco/report.json"

# The top's own layout is release 2.0's: files.def names the same DEF file, so no [frozen] table
# is needed to keep it, and the release 2.1 ECO is inside the partition. The constraints are 2.0's
# with the reset comments brought up to date by a patch, so the timing is unchanged.
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tromso_uih_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tromso_uih_shift.sdc"]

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


# CROSSINGS
# In operation the raw resets reach only the top's reset synchronizers, and go on raw to the
# partitions, which release them through their own synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
modes = ["func"]
reason = "the core reset is released in clk_core through u_reset_sync_core"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2"]
modes = ["func"]
reason = "the APB reset is released in clk_apb through u_reset_sync_apb"

# Each side of the bridge tells the other that its logic is out of reset.
[[crossing]]
scheme = "reset"
from = ["u_apb_slave.apb_alive", "u_bridge_core.core_alive"]
modes = ["func"]
reason = "reset-state levels of one side of the bridge, taken into the other clock by u_apb_state_sync and u_core_state_sync"

# The partitions take the raw resets at their pins and synchronize them inside.
[[crossing]]
scheme = "other"
from = ["rst_rx_n", "rst_core_n"]
to = ["u_pair*.rst_rx_n", "u_pair*.rst_core_n"]
reason = "raw resets of a hardened partition, whose own reset synchronizers are checked in its own sign-off run"

# Shift mode sets scan_mode, so the bypass mux in each reset synchronizer drives the clears from the
# raw pins, which the tester holds steady while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester keeps the resets steady in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_bridge_core.acknowledge"]
reason = "four-phase request and acknowledge levels of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_write_data"]
gated_by = ["u_bridge_core.u_request_sync.stage2"]
reason = "the bridge's payload is held from before the request rises until the acknowledge is seen, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_read_data", "u_register_file.access_error"]
gated_by = ["u_apb_slave.u_acknowledge_sync.stage2"]
reason = "the reply is held from before the acknowledge rises until the request falls, and the APB side loads it on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of the APB address is ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# DECKS
# The extra rules run on one core and take hours on a die of 9 mm2, so they are left out as at a
# release of more than 10,000 cells.
[decks]
extra_rules = false
