# Parakeet ECO routing with the unchanged wiring held fixed
#
# The detailed router, given a routed database of this size, rebuilds guides and routing
# state for every net and grew past 40 GB before its first pass (run 16). Here it sees only
# the nets that the ECO left without wires. This session reads the patched layout from DEF,
# turns the wiring of every other net, patches included, into fixed special wiring, so that
# the routers treat it as obstruction, routes the open nets globally and in detail, and
# writes the result as DEF. flow/eco_merge.py then copies the new wiring of the open nets
# into the patched DEF.
#
# Inputs (environment): ECO_DEF, the patched DEF; ROUTED_DEF, the DEF to write; REPORT_DIR;
# the views and layer settings of flow/config.mk, DETAIL_MIN_ROUTING_LAYER where the
# detailed router's lowest layer is not the global router's, and ECO_REGULAR_NETS, a file of
# held nets that stay regular nets (below), and ECO_GUARD_NETS, a file of held nets whose
# corners on ECO_GUARD_LAYERS get guards of ECO_GUARD_SIZE um (below).
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)


# Keep the held nets near the released ones regular
# The router checks no corner spacing against special wiring (run 27), so the held nets that
# ECO_REGULAR_NETS names (flow/eco_release.py lists those whose wiring passes near a released
# net's old wiring) stay regular nets with FIXED wiring, against which the router checks every
# rule; the rest, most of the layout, become special wiring as before.
regular = set()
if env.get("ECO_REGULAR_NETS"):
    with open(env["ECO_REGULAR_NETS"]) as handle:
        regular = set(handle.read().split())
    source = os.path.join(env["REPORT_DIR"], "regular_held.def")
    with open(env["ECO_DEF"]) as handle, open(source, "w") as target:
        in_nets = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                entry = re.match(r"^\s*- (\S+)", line)
                if entry:
                    name = entry.group(1)
                if name in regular:
                    line = line.replace("+ ROUTED", "+ FIXED")
            target.write(line)
    design.readDef(source)
    os.remove(source)
else:
    design.readDef(env["ECO_DEF"])
block = design.getBlock()
guarded = set()
if env.get("ECO_GUARD_NETS"):
    with open(env["ECO_GUARD_NETS"]) as handle:
        guarded = set(handle.read().split())
guard_layers = set(env.get("ECO_GUARD_LAYERS", "").split())


# Read the router's patches from the DEF text
# dbWirePathItr yields a wire's segments and vias but skips its RECT patches, so held wiring
# would lose them and the router would place new wires against patches it cannot see.
PATCH = re.compile(r"(?:ROUTED|FIXED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
                   r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
with open(env["ECO_DEF"]) as handle:
    in_nets = False
    net_name = None
    for line in handle:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        entry = re.match(r"^\s*- (\S+)", line)
        if entry:
            net_name = entry.group(1)
        if "RECT" not in line:
            continue
        match = PATCH.search(line)
        if not match or net_name is None:
            raise SystemExit("eco route: unparsed patch in %s: %s" % (env["ECO_DEF"], line.strip()))
        layer, x, y, x1, y1, x2, y2 = match.groups()
        x, y = int(x), int(y)
        patches.setdefault(net_name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
print("eco route: %d patches on %d nets read" % (sum(len(p) for p in patches.values()), len(patches)))


def tcl(command):
    """Run one OpenROAD command and stop the stage if it fails."""
    result = design.evalTclString("if {[catch {%s} message]} { set message \"FAILED: $message\" } else { set message ok }" % command)
    if result != "ok":
        raise SystemExit("eco route: %s" % result)


# Collect the shapes of the guarded nets on the guarded layers
guard_shapes = {}


def keep_shape(net, layer, x1, y1, x2, y2):
    if layer is not None and layer.getName() in guard_layers:
        guard_shapes.setdefault((net.getName(), layer.getName()), []).append((x1, y1, x2, y2))


def exposed_corners(rects):
    """Yield (x, y, sx, sy) for each convex corner of the union of rects, sx and sy outward."""
    bucket = 2000
    grid = {}
    for rect in rects:
        for i in range(rect[0] // bucket, rect[2] // bucket + 1):
            for j in range(rect[1] // bucket, rect[3] // bucket + 1):
                grid.setdefault((i, j), []).append(rect)

    def covered(x, y):
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in grid.get((x // bucket, y // bucket), ()))

    seen = set()
    for x1, y1, x2, y2 in rects:
        for x, sx in ((x1, -1), (x2, 1)):
            for y, sy in ((y1, -1), (y2, 1)):
                if (x, y, sx, sy) in seen:
                    continue
                seen.add((x, y, sx, sy))
                if not (covered(x + sx, y + sy) or covered(x + sx, y - sy) or covered(x - sx, y + sy)):
                    yield x, y, sx, sy


# Hold every routed signal net as special wiring: each segment and patch becomes a
# rectangle, and each via keeps its definition at its origin.
held = boxes = 0
open_nets = []
regular_nets = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            open_nets.append(net.getName())
        continue
    if net.getName() in regular:
        # Special only while the global router runs, which then leaves the net alone
        net.setSpecial()
        regular_nets.append(net)
        continue
    swire = odb.dbSWire_create(net, "FIXED")
    kept = net.getName() in guarded
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia()
                if via is None:
                    via = box.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
                if kept:
                    for part in via.getBoxes():
                        keep_shape(net, part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                if kept:
                    keep_shape(net, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            boxes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        if kept:
            keep_shape(net, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2)
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("eco route: %d nets held as fixed wiring (%d shapes), %d held as regular nets with FIXED wiring, %d open nets to route"
      % (held, boxes, len(regular_nets), len(open_nets)))
if not open_nets:
    raise SystemExit("eco route: no open net, so the patched DEF is not an ECO's")

# Guard the exposed corners of the wide and clock nets near the released ones
# The router keeps corner spacing from no special wiring, and these nets stay special wiring
# because run 27's trials that held them as regular nets stopped on DRT-1231 at their pins. A
# small blockage at each convex corner, touching it diagonally, turns the corner spacing into
# the metal spacing that the router keeps from blockages, at the cost of the track beside the
# line end. The blockages exist in this session only.
guard = int(round(float(env.get("ECO_GUARD_SIZE", "0")) * block.getDbUnitsPerMicron()))
guards = []
if guarded and guard > 0:
    db_tech = tech.getDB().getTech()
    for (name, layer_name), rects in guard_shapes.items():
        layer = db_tech.findLayer(layer_name)
        for x, y, sx, sy in exposed_corners(rects):
            left, right = sorted((x, x + sx * guard))
            bottom, top = sorted((y, y + sy * guard))
            guards.append(odb.dbObstruction_create(block, layer, left, bottom, right, top))
    print("eco route: %d corner guards on %d guarded nets (%s)" % (len(guards), len(guarded), " ".join(sorted(guard_layers))))
with open(os.path.join(env["REPORT_DIR"], "open_nets.txt"), "w") as out:
    out.write("\n".join(open_nets) + "\n")

# Route the open nets globally, then in detail
# openroad -python leaves the session on one thread whatever -threads says, so the count is
# set here.
tcl("set_thread_count %s" % env["ROUTE_THREADS"])
tcl("set_routing_layers -signal %s-%s -clock %s-%s"
    % (env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"], env["MIN_CLOCK_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]))
adjustments = env["ROUTING_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl("set_global_routing_layer_adjustment %s %s" % (layer, adjustment))
reports = env["REPORT_DIR"]
tcl("global_route -allow_congestion -congestion_report_file %s/congestion.rpt" % reports)
# The detailed router may use the layers from DETAIL_MIN_ROUTING_LAYER up even where the
# global routes start higher, so that it reaches the pins below them: a clock pass with both
# at M6 stopped on a macro clock buffer's pin (DRT-0255, run 26).
if "DETAIL_MIN_ROUTING_LAYER" in env:
    tcl("set_routing_layers -signal %s-%s -clock %s-%s"
        % (env["DETAIL_MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"], env["DETAIL_MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]))
for net in regular_nets:
    net.clearSpecial()
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
tcl("detailed_route -output_drc %s/route_drc.rpt -verbose 1 -droute_end_iter 24" % reports)

# Every open net must now have wiring
left = [name for name in open_nets if block.findNet(name).getWire() is None]
if left:
    raise SystemExit("eco route: %d open nets have no wiring, first %s" % (len(left), left[0]))
# The nets held as regular nets leave the routed DEF without wiring, so that flow/eco_merge.py
# copies the open nets' wiring only
for net in regular_nets:
    odb.dbWire_destroy(net.getWire())
for obstruction in guards:
    odb.dbObstruction_destroy(obstruction)
tcl("write_def %s" % env["ROUTED_DEF"])
print("eco route: %d nets routed" % len(open_nets))
