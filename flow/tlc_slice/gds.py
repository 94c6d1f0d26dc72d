# -----------------------------------------------------------------------------
# gds.py : stream the routed partition with the kit's layouts
# -----------------------------------------------------------------------------
# klayout -zz -r gds.py -rd layout_def=DEF -rd layout_gds=OUT -rd macros="NAME ..."

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
cells_ref = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_ref = os.path.join(kit, "libs.ref", "sg13g2_sram")
macro_names = macros.split()

# ===== Views =====
# LEF files are named by absolute path, since a technology file's LEF paths
# count from the DEF's folder and silently drop the vias when streamed from
# elsewhere.
lef_files = [os.path.join(cells_ref, "lef", "sg13g2_tech.lef"),
             os.path.join(cells_ref, "lef", "sg13g2_stdcell.lef")]
gds_files = [os.path.join(cells_ref, "gds", "sg13g2_stdcell.gds")]
for name in macro_names:
    lef_files.append(os.path.join(sram_ref, "lef", name + ".lef"))
    gds_files.append(os.path.join(sram_ref, "gds", name + ".gds"))

libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# ===== Read the layout =====
# Every cell has a FOREIGN layout in the kit's GDS, which replaces its LEF
# abstract.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = libraries
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit("gds.py: %d top cells in the streamed layout" % len(top))
top = top[0]

# ===== Checks =====
# Every placed cell must carry its drawn layout, not an empty stand-in.
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
if empty:
    sys.exit("gds.py: cells without a layout: " + " ".join(sorted(empty)))

# Via1 to Via4 of the signal routes
for number in (19, 29, 49, 66):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        sys.exit("gds.py: the streamed layout has no shapes on via layer %d" % number)

# No time stamps, so that the same database streams to the same bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(layout_gds, save)
print("gds.py: %s with %d cells, top %s" % (layout_gds, layout.cells(), top.name))
