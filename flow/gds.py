# GDS merge of a level's final layout

import os
import sys

import klayout.db as db

# Inputs given with -rd
level = globals()["level"]
def_file = globals()["def"]
out_file = globals()["out"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
partitions = ["rxlink"] if level == "tormentil" else []
build = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Views the layout was made with
# The technology LEF is the platform's, whose via rules the DEF names.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef") for sram in srams]
lefs += [os.path.join(build, name, "views", f"{name}.lef") for name in partitions]
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in srams]
partition_layouts = [os.path.join(build, name, "final.gds") for name in partitions]
for path in [def_file] + lefs + layouts + partition_layouts:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the DEF with the kit's cells and SRAMs in place of their abstracts
# No cell is drawn from its LEF, so that one without a layout stays empty
# and fails the check below.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    fail(f"{def_file} holds no cell {level}")

# Put each partition's own GDS in place of its abstract
# Its cells share the kit's names and drawings, so the copies read here
# are dropped and the partition uses the ones already in the layout.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name, path in zip(partitions, partition_layouts):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{level} holds no partition {name}")
    cell.clear()
    cell.ghost_cell = True
    print(f"gds: reading {path} for {name}")
    layout.read(path, merge)

# Drop what the reads brought in and nothing uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell placed in the level must have its drawing
bare = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_ghost_cell() or cell.is_empty():
        bare.add(cell.name)
if bare:
    fail(f"{len(bare)} placed cells have no drawing, such as {sorted(bare)[0]}")
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fail(f"{len(ghosts)} cells were never drawn, such as {ghosts[0]}")

layout.write(out_file)
cells = sum(1 for cell in layout.each_cell())
print(f"gds: wrote {out_file}, {cells} cells, {top.child_instances()} instances in {level}")
