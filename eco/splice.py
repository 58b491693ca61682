# Grid realignment ECO: routed wires into the edited database

# Copies the wires of the changed nets from the routed scratch copy's DEF into the edited
# database, path by path, so that every other wire stays exactly as release 1.1 drew it.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
start = time.time()


def step(text):
    print(f"== {time.time() - start:7.1f} s  {text}", flush=True)


def fail(text):
    print(f"FLOW FAIL: {text}", flush=True)
    sys.exit(1)


with open(f"{build}/reports/eco_nets.txt") as stream:
    changed = set(stream.read().split())

# Read the routing statements of the changed nets from the NETS section.
step("reading the routed nets of the scratch copy")
routes = {}
with open(f"{build}/eco_scratch.def") as stream:
    in_nets = False
    name = None
    for line in stream:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            routes[name] = [] if name in changed else None
            continue
        if name is None or routes.get(name) is None:
            continue
        routes[name].append(text)

missing = changed - {name for name, lines in routes.items() if lines}
if missing:
    fail(f"no routing in the scratch copy for {sorted(missing)}")

token = re.compile(r"\(\s*[^)]*\)|[^\s()]+")


# Split a net's routing into paths: layer, then points, vias and patches in order.
def paths_of(lines):
    text = " ".join(lines)
    words = token.findall(text)
    paths = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";") or word.startswith("+"):
            index += 1
            continue
        if word in ("ROUTED", "NEW"):
            paths.append({"layer": words[index + 1], "items": []})
            index += 2
            continue
        if word == "USE" or word == "SIGNAL" or word == "CLOCK":
            index += 1
            continue
        if not paths:
            index += 1
            continue
        items = paths[-1]["items"]
        if word.startswith("("):
            items.append(("point", word.strip("() ").split()))
        elif word == "RECT":
            items.append(("rect", words[index + 1].strip("() ").split()))
            index += 1
        elif word in ("MASK", "TAPER", "STYLE", "VIRTUAL"):
            fail(f"unexpected {word} in the routing of a changed net")
        else:
            items.append(("via", word))
        index += 1
    return paths


step("loading the edited database")
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco_1_edit.odb")
block = design.getBlock()
db_tech = block.getTech()

step("copying the wires")
layers_used = set()
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the edited database")
    if net.getWire() is not None:
        fail(f"net {name} already has a wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths_of(routes[name]):
        layer = db_tech.findLayer(path["layer"])
        if layer is None:
            fail(f"unknown layer {path['layer']} in {name}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        after_point = False
        for kind, value in path["items"]:
            if kind == "point":
                x = int(value[0]) if value[0] != "*" else x
                y = int(value[1]) if value[1] != "*" else y
                if len(value) == 3:
                    encoder.addPoint(x, y, int(value[2]))
                else:
                    encoder.addPoint(x, y)
                if after_point:
                    layers_used.add(layer.getName())
                after_point = True
            elif kind == "rect":
                encoder.addRect(*[int(number) for number in value])
                layers_used.add(layer.getName())
            else:
                via = db_tech.findVia(value) or block.findVia(value)
                if via is None:
                    fail(f"unknown via {value} in {name}")
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layers_used.add(bottom.getUpperLayer().getName())
                layer = top if layer.getName() == bottom.getName() else bottom
                after_point = False
    encoder.end()

print(f"eco: {len(changed)} nets routed, wires and cuts on {' '.join(sorted(layers_used))}", flush=True)
if "M1" in layers_used:
    fail("a changed net has a wire on M1")

step("writing eco_2_route.odb")
odb.write_db(block.getDataBase(), f"{build}/eco_2_route.odb")
