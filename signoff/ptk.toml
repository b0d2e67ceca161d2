include = "signoff/ptk.limits.toml"
design = "design.json"

[files]
synth = "build/ptk/synth.v"
def = "build/ptk/route.def"
gds = "build/ptk/ptk.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
names = ["ahb_hsize", "ahb_haddr[1:0]", "ahb_htrans[0]"]
reason = "every transfer is a whole word at a word address, and SEQ and NONSEQ are taken alike"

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

# the tester drives every port at 25 MHz in shift, with a quarter of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
