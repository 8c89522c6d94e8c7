# ============================================================================
# merge_gds.py : routed DEF merged with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The technology and cell views are the flow platform's, as in the layout
# steps, and the SRAM views the kit's own.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

with open(def_file) as stream:
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", stream.read())))

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(memories, "lef", macro + ".lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(memories, "gds", macro + ".gds") for macro in macros]

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------
# Every cell, macros included, takes its layout from the GDS files, never
# from its LEF abstract. Outlines, blockages and obstructions stay out of
# the stream, since the kit's layer map gives them no mask layer.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config  = options.lefdef_config

config.map_file                    = os.path.join(platform, "sg13g2.map")
config.lef_files                   = lef_files
config.read_lef_with_def           = False
config.macro_layout_files          = gds_files
config.macro_resolution_mode       = 2
config.produce_cell_outlines       = False
config.produce_placement_blockages = False
config.produce_regions             = False
config.produce_obstructions        = False
config.produce_blockages           = False

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: cells without a layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print("merge_gds: %s, %d cells, macros %s" % (gds_file, layout.cells(), " ".join(macros)))
