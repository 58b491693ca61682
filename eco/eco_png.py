# Picture of the ECO's nets

import os
import sys

import klayout.db as db
import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from picture import lef_sizes, write_png  # noqa: E402

def_file, nets_file, spares_file, png_file = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
nets = set(open(nets_file).read().split())
spares = set(open(spares_file).read().split())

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
config.instance_property_name = "inst"
print(f"eco_png: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Frame the changed nets' wires with a margin of 5 um
colors = {"M2": (0, 90, 200), "M3": (0, 150, 60), "M4": (220, 120, 0), "M5": (200, 0, 160)}
wires = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in colors or info.datatype != 0:
        continue
    for shape in top.shapes(layer_index).each():
        if shape.property("net") in nets:
            wires.append((shape.bbox(), colors[info.name]))
if not wires:
    sys.exit("eco_png: no wire of a changed net in the DEF")
frame = db.Box()
for box, _ in wires:
    frame += box
frame = frame.enlarged(int(5 / layout.dbu), int(5 / layout.dbu))
scale = width / frame.width()
height = max(1, int(frame.height() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, color):
    box = box & frame
    if box.empty():
        return
    x0 = int((box.left - frame.left) * scale)
    x1 = max(x0 + 1, int((box.right - frame.left) * scale))
    y0 = int((frame.top - box.top) * scale)
    y1 = max(y0 + 1, int((frame.top - box.bottom) * scale))
    image[y0:y1, x0:x1] = color


sizes = lef_sizes(config.lef_files[1:], layout.dbu, db.Box)

# Paint cells, the used spares over them, then the wires
used = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = sizes[name].transformed(instance.cplx_trans)
    if instance.property("inst") in spares:
        used.append(box)
    elif name.startswith("fakeram"):
        paint(box, (150, 150, 150))
    else:
        paint(box, (205, 220, 240))
for box in used:
    paint(box, (220, 0, 0))
for box, color in wires:
    paint(box, color)
print(f"eco_png: {len(used)} spares and {len(wires)} wire shapes of {len(nets)} nets in "
      f"a frame of {frame.width() * layout.dbu:.1f} x {frame.height() * layout.dbu:.1f} um")

write_png(png_file, image)
print(f"eco_png: wrote {png_file}")
