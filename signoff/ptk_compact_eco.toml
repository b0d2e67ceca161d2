include = "signoff/ptk_compact_eco.limits.toml"
design = "build/eco_compact/design.json"

[files]
synth = "build/eco_compact/synth.v"
def = "build/eco_compact/route.def"
gds = "build/eco_compact/ptk.gds"

# the revision is metal-only: it rewires spare cells of the routed base, so cells, places, fill, pins and the clock tree
# stay as they are
[frozen]
start = "build/ptk_compact/route.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the wall-margin rule must be taken on the base's masks with new metal and via masks alone; its gates and flops are spares of the base, which keep their clock pins"

# the revision may add or move at most 300 cells of the routed base
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/ptk_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptk_compact_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every transfer is a whole word at a word address, and SEQ and NONSEQ are taken alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]"]
reason = "no register has a bit 31 that can be written"

# function: the AHB bridge is the only place where the clocks meet (doc/clocking.rst)
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fabric_request", "u_bridge.core_ack"]
reason = "four-phase request and acknowledge of the bridge, each through a two-stage synchroniser of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_write_data"]
reason = "held in clk_fabric from before the request rises until it falls; the core reads them only on the rise of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_read_word"]
to = ["u_bridge.ahb_hrdata"]
reason = "loaded before the acknowledge rises and held until the request falls; the fabric loads it only on the rise of the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "asserted asynchronously, released through u_reset_core in clk_core and through the core-in-reset flag's stages in clk_fabric"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_fabric_n"]
reason = "asserted asynchronously and released synchronously to clk_fabric by the fabric (integration notes), so it resets the bridge's fabric side straight from the pin and a transfer at the first rising edge after the release is served; the release is timed as a bus input, with recovery and removal at every register that it resets"

# test mode bypasses the reset synchronisers, so the resets reach every register straight from the pins
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "the tester holds both resets inactive through shift and capture; the synchronisers are bypassed only in test mode"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_write_data", "u_bridge.core_read_word", "u_bridge.fabric_request", "u_bridge.core_ack"]
reason = "in test mode the tester drives both clocks, and capture pulses one clock at a time, so no value is captured across the two domains in one pattern (integration notes)"

# every port is driven through a four-strength buffer and sees 10 fF; the pin edges are in doc/interface.rst
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports are held idle in function; half a core period is left outside the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# the fabric releases rst_fabric_n from a clk_fabric register within the bus inputs' window (integration notes)
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 6.7]

# the tester drives every port at 25 MHz in shift, with a quarter of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
