# Layout picture

import os
import sys

import klayout.db as db
import numpy

from picture import lef_sizes, write_png

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Read the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeram_256x64.lef"),
]
config.read_lef_with_def = False
config.net_property_name = "net"
print(f"layout_png: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()
scale = width / die.width()
height = max(1, int(die.height() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, color):
    x0 = int((box.left - die.left) * scale)
    x1 = max(x0 + 1, int((box.right - die.left) * scale))
    y0 = int((die.top - box.top) * scale)
    y1 = max(y0 + 1, int((die.top - box.bottom) * scale))
    image[y0:y1, x0:x1] = color


# The LEF views carry no drawn outline, so take each cell's size from its LEF
sizes = lef_sizes(config.lef_files[1:], layout.dbu, db.Box)

# Paint standard cells, then macros, then the M9 straps, then the clock wires
cells = 0
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.cplx_trans)
    if name.startswith("fakeram"):
        macros.append(box)
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        paint(box, (120, 165, 215))
        cells += 1
for box in macros:
    paint(box, (130, 40, 40))
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name == "M9":
        for shape in top.shapes(layer_index).each():
            paint(shape.bbox(), (90, 140, 40))

# Clock nets' wires in black, over everything else, where the DEF is routed
clock_nets = set()
with open(def_file) as stream:
    in_nets = False
    net = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        elif in_nets:
            if words[0] == "-":
                net = words[1]
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clock_nets.add(net)
clock_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in ("M2", "M3", "M4", "M5", "M6", "M7"):
        continue
    for shape in top.shapes(layer_index).each():
        if shape.property("net") in clock_nets:
            paint(shape.bbox(), (0, 0, 0))
            clock_shapes += 1
print(f"layout_png: {cells} cells, {len(macros)} macros and {clock_shapes} wires of "
      f"{len(clock_nets)} clock nets on a {width} x {height} picture")

write_png(png_file, image)
print(f"layout_png: wrote {png_file}")
