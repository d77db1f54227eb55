import os

import pya

build = os.environ["BUILD_DIR"]
top = os.environ["TOP"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEF"].split()
libraries = [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split()

# CELL AND SRAM LAYOUTS
# Every instance becomes a reference to the kit's own layout of its cell, so no LEF abstract
# of a cell reaches the GDS.
cells = []
for path in libraries:
    layout = pya.Layout()
    layout.read(path)
    cells.append(layout)

# DEF READER
# The platform's map file puts wires and vias on datatype 0, pins on 2 and pin labels on 25,
# which the kit's DRC and LVS decks read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layouts = cells
config.macro_resolution_mode = 2
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

design = pya.Layout()
design.read(os.path.join(build, "final.def"), options)

# CHECKS
# A placed cell left without a layout would pass the decks unseen, so it stops the stream. The
# SRAM layouts hold a few empty cells of their own, which are left alone. KLayout ends with 0
# on sys.exit, so errors are raised.
placed = [design.cell(index) for index in design.cell(top).each_child_cell()]
empty = sorted(cell.name for cell in placed if cell.is_empty())
if empty:
    raise RuntimeError("%d cells without a layout: %s" % (len(empty), " ".join(empty[:20])))
tops = [cell.name for cell in design.top_cells()]
if tops != [top]:
    raise RuntimeError("expected the single top cell %s, found %s" % (top, " ".join(tops)))

design.write(os.path.join(build, "final.gds"))
print("wrote %s with %d cells" % (os.path.join(build, "final.gds"), design.cells()))
