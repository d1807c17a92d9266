# B0 grid check on the signal layers
import collections
import os
from databases import finish, load, report, stop

start = load("START_DB")
final = load("FINAL_DB")
top = os.environ.get("MAX_ROUTING_LAYER", "M7")

# Find the layers that the grid shares with signal routing, and the cut above each metal
tech = start.getTech()
top_layer = tech.findLayer(top)
if top_layer is None:
    stop("grid/layers", "no layer %s in the technology" % top)
top_level = top_layer.getRoutingLevel()
shared = []
cut_above = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() <= top_level:
        shared.append(layer.getName())
    elif layer.getType() == "CUT" and layer.getLowerLayer() is not None and layer.getUpperLayer() is not None:
        cut_above[layer.getLowerLayer().getName()] = layer.getName()
        if 0 < layer.getLowerLayer().getRoutingLevel() and layer.getUpperLayer().getRoutingLevel() <= top_level:
            shared.append(layer.getName())
print("shared layers: %s" % " ".join(shared), flush=True)


def shapes(block):
    # Each supply net's wires and vias, counted by layer and by box
    found = collections.defaultdict(collections.Counter)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = cut_above.get(via.getBottomLayer().getName(), via.getBottomLayer().getName())
                    key = (via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    layer = box.getTechLayer().getName()
                    key = (box.getWireShapeType(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                found[(net.getName(), layer)][key] += 1
    return found


before = shapes(start)
after = shapes(final)
if not any(layer in shared for _, layer in before):
    stop("grid/start", "the start database has no supply wire on %s" % " ".join(shared))

# Compare the grid layer by layer
nets = sorted({net for net, _ in before} | {net for net, _ in after})
units = start.getDbUnitsPerMicron()
for layer in shared:
    for net in nets:
        old = before.get((net, layer), collections.Counter())
        new = after.get((net, layer), collections.Counter())
        if not old and not new:
            continue
        lost = old - new
        gained = new - old
        detail = "%d shapes, %d lost, %d new" % (sum(old.values()), sum(lost.values()), sum(gained.values()))
        if lost or gained:
            key = next(iter(lost or gained))
            detail += ", such as %s at (%.3f, %.3f)" % (key[0], key[1] / units, key[2] / units)
        report(not lost and not gained, "grid/%s/%s" % (net, layer), detail)
finish("b0 grid")
