# Bad layouts for the layout checks
import os
import sys
import odb
from openroad import Design, Tech
from cells import area_um2, standard_cells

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
database = block.getDb()
cells, _ = standard_cells(block)

# Swap every RVT cell to its SLVT twin, which has the same footprint
if fault == "slvt":
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_R"):
            twin = database.findMaster(name[:-1] + "SL")
            if twin and inst.swapMaster(twin):
                swapped += 1
    print("swapped %d of %d cells to SLVT" % (swapped, len(cells)))

# Add unplaced hold-named buffers worth 15% of the cell area, and give a flop a hold buffer's name
elif fault == "hold":
    buffer = database.findMaster("BUFx12f_ASAP7_75t_R")
    target_area = 0.15 * sum(area_um2(inst.getMaster()) for inst in cells)
    count = int(target_area / area_um2(buffer)) + 1
    for index in range(count):
        odb.dbInst.create(block, buffer, "hold%d" % (900000 + index))
    flop = next(inst for inst in cells if inst.getMaster().getName().startswith(("SDF", "DFF")))
    print("added %d buffers, renamed %s to hold899999" % (count, flop.getName()))
    flop.rename("hold899999")

# Shrink the core height by a tenth, which raises utilization and aspect
elif fault == "core":
    core = block.getCoreArea()
    shrink = (core.dy() // 10) // 270 * 270
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - shrink))
    print("core height cut by %.2f um" % (shrink / block.getDbUnitsPerMicron()))

else:
    print("unknown fault %s" % fault)
    sys.exit(1)

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
design.writeDb(target)
