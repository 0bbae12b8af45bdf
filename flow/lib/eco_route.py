# Routing of the ECO's nets in a scratch session
#
# The installed router moves the neighbours of the nets it routes, so every other net is made special here,
# with its wires as special wires, and the router sees them only as obstacles. A tapped net keeps its whole
# 1.3 wire as a held net. Its new branch is routed as a net of its own from the tap pin, whose landing shapes
# are left out of the held copy so that the branch can reach the pin. Only the routed nets' wires are taken
# from this session, by scripts/eco_splice.py.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

started = time.time()
env = os.environ
out_dir = env["OUT_DIR"]
threads = env.get("NUM_THREADS", "8")


def say(message):
    print(f"eco_route: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the edit list
new_nets, taps, rerouted, connects = [], {}, [], {}
with open(env["EDITS"]) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "eco_new_net":
            new_nets.append(words[1])
        elif words[0] == "eco_tap":
            taps[words[1]] = (words[2], words[3])
        elif words[0] == "eco_reroute":
            rerouted.append(words[1])
        elif words[0] == "eco_connect":
            connects.setdefault(words[3], []).append((words[1], words[2]))
if not new_nets or not taps:
    sys.exit("eco_route: the edit list has no new net or no tap")

# Read the edited block from its DEF, since the router crashes on a scratch copy read from the database
platform = env["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = env["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
tech = Tech()
tech.readLef(platform + "/lef/sg13g2_tech.lef")
tech.readLef(platform + "/lef/sg13g2_stdcell.lef")
for sram in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"):
    tech.readLef(f"{sram_dir}/lef/{sram}.lef")
tech.readLef(env["CHANNEL_LEF"])
design = Design(tech)
design.readDef(env["IN_DEF"])
block = design.getBlock()
odb_tech = block.getDb().getTech()
say(f"read {env['IN_DEF']}")

# Read the router's patch rectangles from the DEF, each on its statement's layer
sys.path.insert(0, env["SCRIPTS_DIR"])
from def_wire_diff import read_nets  # noqa: E402

rects = {}
for name, (connections, wiring, rule) in read_nets(env["IN_DEF"]).items():
    for status, layer, options, items in wiring:
        current = layer
        x = y = None
        for item in items:
            if item[0] == "P":
                x, y = item[2], item[3]
            elif item[0] == "via":
                via = odb_tech.findVia(item[2])
                if via is None:
                    sys.exit(f"eco_route: via {item[2]} of {name} is not in the technology")
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                current = top if current == bottom else bottom
            elif item[0] == "R":
                rects.setdefault(name.replace("\\", ""), []).append(
                    (current, (x + item[2], y + item[3], x + item[4], y + item[5])))
say(f"{sum(len(v) for v in rects.values())} patches read from the DEF")


def overlaps(box, layer, rects):
    return any(layer == r_layer and box[0] < r[2] and r[0] < box[2] and box[1] < r[3] and r[1] < box[3]
               for r_layer, r in rects)


def pin_rects(net_name, tap):
    inst_name, pin = tap
    rects = []
    if inst_name == "PIN":
        bterm = block.findBTerm(pin)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rects.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    else:
        for layer, rect in block.findInst(inst_name).findITerm(pin).getGeometries():
            if layer is not None:
                rects.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    if not rects:
        sys.exit(f"eco_route: no shape for the tap of {net_name}")
    return rects


# Copy a net's wire into special wires, leaving out the shapes that land on the given pin
def hold(net, skip_rects):
    global patches
    wire = net.getWire()
    skipped = []
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    x, y = item.getViaXY()
                    via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                    bottom = via.getBottomLayer().getName()
                    top = via.getTopLayer().getName()
                    box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    if skip_rects and (overlaps(box, bottom, skip_rects) or overlaps(box, top, skip_rects)):
                        skipped.append((via, x, y))
                        continue
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    layer = item.getTechLayer()
                    if skip_rects and overlaps(box, layer.getName(), skip_rects):
                        skipped.append(None)
                        continue
                    odb.dbSBox_create(swire, layer, *box, "NONE")
        # Copy the router's patches, which the path iterator leaves out
        for layer_name, box in rects.get(net.getName().replace("\\", ""), []):
            odb.dbSBox_create(swire, odb_tech.findLayer(layer_name), *box, "NONE")
            patches += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return skipped


# Hold every signal net but the new and rerouted ones, the tapped nets included
patches = 0
routed = set(new_nets) | set(rerouted)
for name in rerouted:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
held = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    hold(net, [])
    held += 1
say(f"{held} nets held, with {patches} patches")

# Index the held shapes on Metal2, Metal3 and the cut layers by 4 um bins
BIN = 4000
LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
shapes = {}


def add_shape(layer, box, owner):
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            shapes.setdefault((layer, bx, by), []).append((box, owner))


for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                for layer in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    add_shape(layer, box, net.getName())
                add_shape("cut:" + via.getBottomLayer().getName(), box, net.getName())
            else:
                add_shape(sbox.getTechLayer().getName(), box, net.getName())


def near(layer, box, margin, skip=None):
    grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    for bx in range(grown[0] // BIN, grown[2] // BIN + 1):
        for by in range(grown[1] // BIN, grown[3] // BIN + 1):
            for other, owner in shapes.get((layer, bx, by), []):
                if owner == skip:
                    continue
                if other[0] < grown[2] and grown[0] < other[2] and other[1] < grown[3] and grown[1] < other[3]:
                    return True
    return False


# Tap points: a point of a tapped net's Metal2, Metal3 or Metal4 wire with room for a via and its pin on Metal3
# or Metal2
# The branch is routed to a pin drawn there on the other layer, with that via's cut barred around it so that it arrives
# in plane, and the splice joins the two with that via. Points on the track grid, 0.5 um or more from the
# segment's ends, with no other shape within 0.3 um on the pin's layer and no cut within 0.6 um.
def driver_side(net):
    driver = net.getFirstOutput()
    if driver is None:
        return set()
    pieces = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {sbox.getTechLayer().getName()}
            if layers <= LOW_LAYERS:
                pieces.append((sbox, layers, box))
    reached = set()
    frontier = []
    for layer, rect in driver.getGeometries():
        if layer is None:
            continue
        pin = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for index, (sbox, layers, box) in enumerate(pieces):
            if layer.getName() in layers and touches(box, pin) and index not in reached:
                reached.add(index)
                frontier.append(index)
    while frontier:
        current = frontier.pop()
        for index, (sbox, layers, box) in enumerate(pieces):
            if index not in reached and layers & pieces[current][1] and touches(box, pieces[current][2]):
                reached.add(index)
                frontier.append(index)
    return {pieces[index][0].getId() for index in reached}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Tap points lie on the part of the wire that reaches the driver on Metal1 to Metal3, so that the branch and
# its gates meet the driver's diffusion before the upper layers are made, which the antenna rules need
def tap_points(net):
    points = []
    own = driver_side(net)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia() or sbox.getId() not in own:
                continue
            layer = sbox.getTechLayer().getName()
            x1, y1, x2, y2 = sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()
            if layer == "Metal2" and x2 - x1 == 200 and y2 - y1 > 1400:
                x = (x1 + x2) // 2
                via = "Via2_YX"
                for y in range((y1 + 600) // 420 * 420 + 420, y2 - 600, 420):
                    points.append((x, y, layer, "Metal3", (x - 145, y - 100, x + 145, y + 100), via))
            elif layer == "Metal3" and y2 - y1 == 200 and x2 - x1 > 1400:
                y = (y1 + y2) // 2
                for x in range((x1 + 600) // 480 * 480 + 480, x2 - 600, 480):
                    points.append((x, y, layer, "Metal2", (x - 105, y - 145, x + 105, y + 145), "Via2_YX"))
    free = []
    for x, y, wire_layer, pin_layer, pin, via in points:
        if near(pin_layer, pin, 300):
            continue
        if near(wire_layer, (x - 145, y - 145, x + 145, y + 145), 300, skip=net.getName()):
            continue
        if any(near("cut:" + layer, (x, y, x, y), 600) for layer in ("Metal1", "Metal2", "Metal3", "Metal4")):
            continue
        free.append((x, y, pin_layer, pin, via))
    return free


branches = {}
for net_name in sorted(taps):
    net = block.findNet(net_name)
    sinks = connects.get(net_name, [])
    if net is None or not sinks:
        sys.exit(f"eco_route: no net {net_name} or no new pin on it")
    centre = [sum(block.findInst(inst).getLocation()[i] for inst, _ in sinks) / len(sinks) for i in range(2)]
    candidates = tap_points(net)
    branch = odb.dbNet_create(block, net_name + "__eco_branch")
    for inst_name, pin_name in sinks:
        block.findInst(inst_name).findITerm(pin_name).connect(branch)
    routed.add(branch.getName())

    # With no room on the driver's side of the wire, start the branch on the driver's output pin
    # The held wire keeps its landing via there, so the router lands a cut spacing away from it.
    if not candidates:
        driver = net.getFirstOutput()
        if driver is None:
            sys.exit(f"eco_route: {net_name} has no free point on its driver's side and no driver")
        driver.connect(branch)
        branches[net_name] = (branch.getName(), driver.getInst().getName(), driver.getMTerm().getName(), "pin")
        say(f"{net_name}: no free point on the driver's side, branch from the driver pin "
            f"{driver.getInst().getName()}/{driver.getMTerm().getName()}")
        continue
    x, y, pin_layer, pin, via = min(candidates, key=lambda c: abs(c[0] - centre[0]) + abs(c[1] - centre[1]))
    term = odb.dbBTerm_create(branch, net_name + "__eco_tap")
    term.setIoType("INPUT")
    term.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(term)
    odb.dbBox_create(bpin, odb_tech.findLayer(pin_layer), *pin)
    bpin.setPlacementStatus("FIRM")
    cut = odb_tech.findVia(via).getBottomLayer().getUpperLayer()
    odb.dbObstruction_create(block, cut, x - 700, y - 700, x + 700, y + 700)
    branches[net_name] = (branch.getName(), x, y, via)
    span = (abs(x - centre[0]) + abs(y - centre[1])) / 1000
    say(f"{net_name}: tap at ({x / 1000:.3f}, {y / 1000:.3f}), pin on {pin_layer}, {span:.0f} um from its new pins, "
        f"{len(candidates)} free points")
say(f"{len(routed)} nets to route")

# Route on Metal1 to Metal3
# Metal4 is allowed to the ECO, but a jump to it split the long event leg's Metal3 and left 420 um of it on
# a gate with no diffusion at that step (antenna ratio 374), and no diode can be added.
tcl = design.evalTclString
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3")
tcl("global_route -verbose")
say("global route done")

tcl(f"detailed_route -output_drc {out_dir}/route_drc.rpt -droute_end_iter 64 -verbose 1")
say("detailed route done")

# Write the routed nets and the branch of each tapped net
tcl(f"check_antennas -report_file {out_dir}/antenna.rpt")
tcl(f"write_def {out_dir}/scratch.def")
with open(f"{out_dir}/branches.txt", "w") as handle:
    handle.write("# Generated by flow/lib/eco_route.py: tapped net, the scratch net of its branch and the tap's Via2_YX\n")
    for net_name, (branch, x, y, via) in sorted(branches.items()):
        handle.write(f"{net_name} {branch} {x} {y} {via}\n")
with open(f"{out_dir}/routed_nets.txt", "w") as handle:
    handle.write("# Generated by flow/lib/eco_route.py: nets routed in the scratch session\n")
    for name in sorted(routed):
        handle.write(name + "\n")
say("wrote scratch.def, branches.txt and routed_nets.txt")
