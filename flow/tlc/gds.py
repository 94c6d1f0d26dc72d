# ---------------------------------------------------------------------------
# gds.py : stream the routed top with the kit's and partition layouts
# ---------------------------------------------------------------------------
# klayout -zz -r gds.py -rd layout_def=DEF -rd layout_gds=OUT
#     -rd partition_lef=LEF -rd partition_gds=GDS (empty: abstract only)

import os
import sys
import tempfile

import klayout.db as db

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
cells_ref = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_ref = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"
partition = "tlc_slice"

# ===========================================================================
# Read the top
# ===========================================================================
# LEF files go by absolute path: a technology file's LEF paths count from
# the DEF's folder and silently drop the vias when streamed from elsewhere.
cell_library = db.Layout()
cell_library.read(os.path.join(cells_ref, "gds", "sg13g2_stdcell.gds"))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(cells_ref, "lef", "sg13g2_tech.lef"),
                    os.path.join(cells_ref, "lef", "sg13g2_stdcell.lef"),
                    partition_lef]
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = [cell_library]
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(layout_def, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("gds.py: %d top cells in the streamed layout" % len(tops))
top = tops[0]

empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name != partition and (cell.is_empty() or cell.bbox().empty()):
        empty.add(cell.name)
if empty:
    sys.exit("gds.py: cells without a layout: " + " ".join(sorted(empty)))

# ===========================================================================
# Partition layout in place of its abstract
# ===========================================================================
# The partition's own cells other than the kit's take its name as a prefix,
# so that they cannot meet the top's generated vias; the kit's cells and
# the SRAM are shared by name.
if partition_gds:
    kit_names = set(cell.name for cell in cell_library.each_cell())
    memory = db.Layout()
    memory.read(os.path.join(sram_ref, "gds", sram + ".gds"))
    kit_names.update(cell.name for cell in memory.each_cell())

    part = db.Layout()
    part.read(partition_gds)
    if part.cell(partition) is None:
        sys.exit("gds.py: %s holds no cell %s" % (partition_gds, partition))
    for cell in part.each_cell():
        if cell.name != partition and cell.name not in kit_names:
            cell.name = partition + "_" + cell.name

    abstract = layout.cell(partition)
    abstract.name = partition + "_abstract"
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    with tempfile.TemporaryDirectory() as scratch:
        renamed = os.path.join(scratch, "partition.gds")
        part.write(renamed)
        layout.read(os.path.join(sram_ref, "gds", sram + ".gds"), skip)
        layout.read(renamed, skip)
    # The abstract that the DEF reader made is empty, so it placed each
    # turned instance by its origin alone. Each instance is set again so
    # that its lower-left corner stands at the DEF's location.
    placed = layout.cell(partition)
    outline = placed.dbbox()
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            trans = instance.dcplx_trans
            turn = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), 0.0, 0.0)
            corner = outline.transformed(turn).p1
            instance.cell_index = placed.cell_index()
            instance.dcplx_trans = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(),
                                                 trans.disp.x - corner.x, trans.disp.y - corner.y)
            count += 1
    if count != 4:
        sys.exit("gds.py: %d partition instances, expected 4" % count)
    layout.delete_cell(abstract.cell_index())
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

# ===========================================================================
# Checks
# ===========================================================================
for number in (19, 29, 49, 66, 125):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        sys.exit("gds.py: the streamed layout has no shapes on via layer %d" % number)
if len(layout.top_cells()) != 1:
    sys.exit("gds.py: more than one top cell after the merge")

layout.write(layout_gds)
print("gds.py: %s with %d cells, top %s, partition %s" %
      (layout_gds, layout.cells(), top.name, partition_gds if partition_gds else "abstract only"))
