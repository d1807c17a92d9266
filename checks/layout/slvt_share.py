# SLVT share check
import os
from cells import area_um2, finish, flavour, load, report, standard_cells, stop

limit = float(os.environ.get("SLVT_LIMIT_PCT", "35"))
block = load("FINAL_DB")
cells, _ = standard_cells(block)
if not cells:
    stop("slvt/share", "the database has no standard cells")

# Count cells and area by threshold flavour
counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
areas = dict.fromkeys(counts, 0.0)
unknown = set()
for inst in cells:
    master = inst.getMaster()
    name = flavour(master)
    if name is None:
        unknown.add(master.getName())
        continue
    counts[name] += 1
    areas[name] += area_um2(master)
if unknown:
    stop("slvt/flavours", "masters of no known flavour: %s" % ", ".join(sorted(unknown)[:8]))

total = sum(counts.values())
total_area = sum(areas.values())
for name in counts:
    print("  %-5s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" % (name, counts[name], 100.0 * counts[name] / total,
                                                         areas[name], 100.0 * areas[name] / total_area))

share = 100.0 * counts["SLVT"] / total
report(share <= limit, "slvt/share", "%.1f%% of %d cells are SLVT (limit %.0f%%, tap, fill and decap cells not counted)"
       % (share, total, limit))
finish()
