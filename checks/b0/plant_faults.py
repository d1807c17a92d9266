# Bad B0 layouts for the B0 checks
import os
import sys
import odb
from openroad import Design, Tech
from databases import PHYSICAL_TYPES

fault = os.environ["FAULT"]
source = os.environ["GOOD_DB"]
target = os.environ["BAD_DB"]
print("planting %s fault: %s -> %s" % (fault, source, target), flush=True)
if not os.path.isfile(source):
    print("no database at %s" % source)
    sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Shift one macro by a micron and turn another upside down
if fault == "macro":
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if len(macros) < 2:
        print("fewer than two macros")
        sys.exit(1)
    # A FIRM macro can be neither moved nor turned, so each is released for the change
    for inst in macros[:2]:
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        if inst is macros[0]:
            x, y = inst.getLocation()
            inst.setLocation(x + block.getDbUnitsPerMicron(), y)
        else:
            inst.setOrient("MX" if inst.getOrient() != "MX" else "R0")
        inst.setPlacementStatus(status)
    print("moved %s, flipped %s" % (macros[0].getName(), macros[1].getName()))

# Remove the supply net's wires that hold its first M2 shape
elif fault == "grid":
    net = block.findNet(os.environ.get("SUPPLY_NET", "VDD"))
    wires = [wire for wire in net.getSWires()
             if any(not box.isVia() and box.getTechLayer().getName() == "M2" for box in wire.getWires())]
    if not wires:
        print("no M2 wire on %s" % net.getName())
        sys.exit(1)
    print("removing %d supply wire shapes of %s" % (len(wires[0].getWires()), net.getName()))
    odb.dbSWire_destroy(wires[0])

# Move one instance in 25 by a site, which is 4% of them
elif fault == "count":
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() not in PHYSICAL_TYPES and not inst.getMaster().isBlock()]
    site = cells[0].getMaster().getSite().getWidth()
    for inst in cells[::25]:
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
    print("moved %d of %d instances by one site" % (len(cells[::25]), len(cells)))

else:
    print("unknown fault %s" % fault)
    sys.exit(1)

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
design.writeDb(target)
