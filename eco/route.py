# Grid realignment ECO: routing of the changed nets

# The router moves the wires of neighbouring nets, whatever their wire type or dont_touch,
# so it works on a scratch copy in which every kept net is special: its wires turn into
# special wires that the router treats as fixed. Only the changed nets are routed there, and
# eco/splice.py copies their wires into the edited database.

import os
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
threads = int(os.environ.get("ECO_THREADS", "4"))
layers = os.environ.get("ECO_LAYERS", "M2-M5")
start = time.time()


def step(text):
    print(f"== {time.time() - start:7.1f} s  {text}", flush=True)


def fail(text):
    print(f"FLOW FAIL: {text}", flush=True)
    sys.exit(1)


# Run a tool command and stop the stage on its error.
def tcl(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"FLOW FAIL: $message\"; exit 1 }}")


# Build the scratch copy from the DEF: read from the database, the router's update of the
# access points at the end of detailed routing crashes (signal 11 in dbITerm::setAccessPoint).
step("loading the edited design from its DEF")
tech = Tech()
design = Design(tech)
tcl("source flow/lib/common.tcl")
tcl("read_lefs")
tcl(f"read_def {build}/eco_1_edit.def")
block = design.getBlock()
with open(f"{build}/reports/eco_nets.txt") as stream:
    changed = set(stream.read().split())

# Turn every kept signal wire into special wires of the same shapes.
step("holding every other net")
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            fail(f"changed net {name} still has a wire")
        net.clearGuides()
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"eco: {held} nets held with {shapes} shapes, {len(changed)} to route", flush=True)

# Keep the changed nets away from the spots where the last pass broke a rule against a kept
# wire. The router checks end-of-line and corner rules against its own wires but not
# against special wiring, so sign-off's check of the spliced database finds them instead.
keepouts = 0
keepout_file = f"{build}/reports/eco_keepouts.txt"
if os.path.exists(keepout_file):
    units = block.getDbUnitsPerMicron()
    with open(keepout_file) as stream:
        for line in stream:
            name, *box = line.split()
            layer = block.getTech().findLayer(name)
            if layer is None:
                fail(f"unknown layer {name} in {keepout_file}")
            odb.dbObstruction_create(block, layer, *[int(round(float(value) * units)) for value in box])
            keepouts += 1
print(f"eco: {keepouts} keep-out boxes from earlier passes", flush=True)

step("global routing of the changed nets")
tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal {layers} -clock {layers}")
tcl(f"global_route -congestion_report_file {build}/reports/eco_congestion.rpt -verbose")

step("detailed routing of the changed nets")
tcl(f"detailed_route -output_drc {build}/reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1")

step("writing the routed scratch copy")
tcl(f"write_def {build}/eco_scratch.def")
