# B0 count of added and moved instances
import os
from databases import finish, load, places, report, stop

cap_pct = float(os.environ.get("ECO_CAP_PCT", "3"))
before = places(load("START_DB"))
after = places(load("FINAL_DB"))
if not before:
    stop("eco/count", "the start database has no instance")

# Count new names, and start instances whose origin or orientation changed
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
moved = [name for name in before if name in after and before[name][1:] != after[name][1:]]
resized = [name for name in before if name in after and before[name][0] != after[name][0]]
print("added %d, moved %d, resized %d, removed %d of %d start instances (fill and tap cells not counted)" % (
    len(added), len(moved), len(resized), len(removed), len(before)), flush=True)

changed = len(added) + len(moved)
cap = cap_pct * len(before) / 100.0
report(changed <= cap, "eco/count", "%d added and moved, %.2f%% of %d (cap %g%%, %d instances)" % (
    changed, 100.0 * changed / len(before), len(before), cap_pct, int(cap)))
finish("b0 count")
