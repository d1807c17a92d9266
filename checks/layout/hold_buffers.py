# Hold buffer area check
import os
import re
from cells import area_um2, finish, load, report, standard_cells, stop

# repair_timing -hold names each buffer that it inserts hold<N> (Resizer::makeUniqueInstName("hold")).
# Nothing else in the flow uses that prefix, which the reference database below confirms.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")

limit = float(os.environ.get("HOLD_AREA_LIMIT_PCT", "10"))
block = load("FINAL_DB")
cells, _ = standard_cells(block)
if not cells:
    stop("hold/area", "the database has no standard cells")

# Find the hold buffers
buffers = [inst for inst in cells if HOLD_NAME.match(inst.getName())]
odd = ["%s (%s)" % (inst.getName(), inst.getMaster().getName()) for inst in buffers
       if not DELAY_MASTER.match(inst.getMaster().getName())]
if odd:
    detail = "%d named as hold buffers, %d of them no buffer: %s" % (len(buffers), len(odd), ", ".join(odd[:6]))
elif buffers:
    detail = "%d named as hold buffers, all buffers or delay cells" % len(buffers)
else:
    detail = "no instance named as a hold buffer"
report(not odd, "hold/masters", detail)

# Make sure that no hold-named instance was there before the clock tree
reference = load("HOLD_REFERENCE_DB")
older = sorted(inst.getName() for inst in reference.getInsts() if HOLD_NAME.match(inst.getName()))
report(not older, "hold/names", "%d hold-named instances in the database before hold repair%s" %
       (len(older), ": " + ", ".join(older[:6]) if older else ""))

# Compare the hold buffer area with the standard-cell area
total = sum(area_um2(inst.getMaster()) for inst in cells)
hold = sum(area_um2(inst.getMaster()) for inst in buffers)
share = 100.0 * hold / total
report(share < limit, "hold/area", "%.2f%% (%d buffers, %.1f of %.1f um2; limit under %.0f%%, tap, fill and decap cells "
       "not counted)" % (share, len(buffers), hold, total, limit))
finish()
