#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell and memory layouts in place of their LEF views."""
import argparse
import os

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MEMORIES = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
            "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="ptk")
args = parser.parse_args()

# the LEF files are named here, because the technology file's own list counts from the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(PLATFORM, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in MEMORIES]
config.macro_layout_files = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in MEMORIES]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"gds_merge: no cell {args.top} in {args.def_file}")

# every placed master must come from a layout, not from its LEF outline
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    raise SystemExit(f"gds_merge: no layout for {', '.join(empty[:10])}")

layout.write(args.gds_file)
print(f"gds_merge: {args.gds_file}, {top.child_instances()} instances, {len(list(layout.each_cell()))} cells")
