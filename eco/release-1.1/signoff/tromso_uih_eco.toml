include = "signoff/tromso_uih.limits.toml"
design = "designs/tromso_uih_eco.json"

# Every tool gets three times its usual time on a die of over 9 mm2 with four hardened copies.
patience = 3

[files]
synth = "build/eco/synth/tromso_uih.v"
def = "build/eco/final/tromso_uih.def"
gds = "build/eco/final/tromso_uih.gds"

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

# FROZEN
# The ECO starts from the routed and filled release 1.0 top.
[frozen]
start = "build/tromso_uih/final/tromso_uih.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO adds the eight EVENT_SOURCE flops and two copies of their read-data flops' clock leaf
buffers, and removes the gates of the old read-data and PSLVERR cones that drive nothing once the new
cones are in; the removed gates are the 'removed' lines of the ECO's change report."""
except = [
    "u_register_file.event_source*", "eco_clock_leaf_*",
    "_20417_", "_20429_", "_20430_", "_20470_", "_20471_", "_20472_", "_20486_", "_20500_",
    "_20501_", "_20505_", "_20506_", "_20507_", "_20510_", "_20511_", "_20559_", "_20560_",
    "_20561_", "_20578_", "_20579_", "_20580_", "_20583_", "_20592_", "_20593_", "_20595_",
    "_20596_", "_20597_", "_20598_", "_20599_", "_20601_", "_20689_", "_20690_", "_20691_",
    "_20692_", "_20694_", "_20695_", "_20916_", "_20917_", "_20923_", "_20924_", "_20925_",
    "_20932_", "_20934_", "_20935_", "_20937_", "_20938_", "_20939_", "_20957_", "_20958_",
    "_20959_", "_20986_", "_20987_", "_21057_", "_21058_", "_21059_", "_21060_", "_21061_",
    "_21062_", "_21066_", "_21067_", "_21068_", "_21069_", "_21070_", "_21074_", "_21078_",
    "_21097_", "_21098_", "_21099_", "_21101_", "_21104_", "_21105_", "_21109_", "_21112_",
    "_21113_", "_21114_", "_21117_", "_21122_", "_21123_", "_21124_", "_21128_", "_21129_",
    "_21130_", "_21131_", "_21132_", "_21133_", "_21134_", "_38589_", "_39499_", "_39500_",
    "_39501_", "rebuffer5417", "remap8667"
]

# ECO GOALS
# Twice the estimates of the ECO plan in the specification, and no start cell moved or resized.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 182

[[goal]]
figure = "nets_rerouted"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
