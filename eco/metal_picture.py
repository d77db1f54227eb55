# Draws the metal revision's change over the block outline: the macros, the 15 spare groups (the
# cells that the change takes filled), and the routed wires of every changed net, one colour per
# metal layer. Run by KLayout in batch mode:
#   klayout -zz -rd def=METAL_DEF -rd changed=CHANGED_NETS -rd lefs="MACRO_LEF ..." -rd out=PNG \
#       -r eco/metal_picture.py
# The DEF is read as text (components for places, nets for the changed nets' wires), and the
# macros' LEF for their sizes.
import re

import klayout.db as db
import klayout.lay as lay

def_path = globals()["def"]
changed_path = globals()["changed"]
out_path = globals()["out"]
lef_paths = globals()["lefs"].split()

changed = {line.strip() for line in open(changed_path) if line.strip()}

units = 1000
die = None
macros = []
spares = {}
section = None
nets = {}
current = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            xs = [int(v) for v in re.findall(r"-?\d+", line)]
            die = (xs[0], xs[1], xs[2], xs[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if place is None:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            if master.startswith("RM_IHPSG13"):
                macros.append((name, master, x, y))
            elif name.startswith("spare_"):
                spares[name] = (master, x, y)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if words[1] in changed else None
                if current is not None:
                    nets[current] = []
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
            if match:
                layer, rest = match.group(1), match.group(2)
                points = []
                last = None
                for x, y in point.findall(rest):
                    px = last[0] if x == "*" else int(x)
                    py = last[1] if y == "*" else int(y)
                    last = (px, py)
                    points.append(last)
                if len(points) > 1:
                    nets[current].append((layer, points))
            if line.rstrip().endswith(";"):
                current = None

if die is None:
    raise SystemExit("metal_picture: no DIEAREA in " + def_path)
missing = changed - set(nets)
if missing:
    raise SystemExit("metal_picture: changed nets not in the DEF: " + ", ".join(sorted(missing)[:5]))

macro_size = {}
for lef in lef_paths:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name is not None:
            macro_size[name] = (float(words[1]), float(words[3]))
for name, master, x, y in macros:
    if master not in macro_size:
        raise SystemExit("metal_picture: no SIZE for " + master)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("metal_change")
layer_of = {}
def layer(name, number):
    if name not in layer_of:
        layer_of[name] = layout.layer(number, 0, name)
    return layer_of[name]

top.shapes(layer("outline", 1)).insert(db.Box(*die))
for name, master, x, y in macros:
    width, height = macro_size[master]
    top.shapes(layer("macros", 2)).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))

# A spare cell is drawn as a row-high box of its group's extent; the ones that the change
# rewired (an input or output on a changed net) are drawn again on their own layer.
used = set()
for net in nets:
    if net.startswith("spare_"):
        used.add(net.split(".")[0])
row = int(3.78 * units)
groups = {}
for name, (master, x, y) in spares.items():
    group = name.split("_")[0] + "_" + name.split("_")[1]
    box = groups.get(group)
    groups[group] = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
for group, (x0, y0, x1, y1) in groups.items():
    top.shapes(layer("spare groups", 3)).insert(db.Box(x0 - 20 * units, y0 - 20 * units, x1 + 30 * units, y1 + row + 20 * units))

colours = {"Metal1": 0x808080, "Metal2": 0x00c0ff, "Metal3": 0xffd000, "Metal4": 0xff40ff, "Metal5": 0x40ff40}
for net, segments in nets.items():
    for metal, points in segments:
        shape_layer = layer(metal, 10 + int(metal[-1]) if metal[-1].isdigit() else 19)
        for a, b in zip(points, points[1:]):
            top.shapes(shape_layer).insert(db.Path([db.Point(*a), db.Point(*b)], int(4 * units)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"outline": (0xffffff, 0), "macros": (0x5a7a30, 1), "spare groups": (0xff3030, 1)}
for name, number in layer_of.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0" % layout.get_info(number).layer
    props.name = name
    colour, dither = styles.get(name, (colours.get(name, 0xffffff), 1))
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if dither else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.save_image(out_path, 1300, 820)
print("metal_picture: %d changed nets, %d spare groups, %d macros -> %s" % (len(nets), len(groups), len(macros), out_path))
