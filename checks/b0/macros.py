# B0 macro place check
from databases import finish, load, report, stop

start = load("START_DB")
final = load("FINAL_DB")


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


before = macros(start)
after = macros(final)
if not before:
    stop("macros/start", "the start database has no macro")

# Compare each macro's master, origin, orientation and status
units = start.getDbUnitsPerMicron()
for name in sorted(set(before) | set(after)):
    if name not in after:
        report(False, "macros/" + name, "missing from the final database")
    elif name not in before:
        report(False, "macros/" + name, "not in the start database")
    elif before[name] != after[name]:
        master, (x, y), orient, status = after[name]
        report(False, "macros/" + name, "%s at (%.3f, %.3f) %s %s, was %s at (%.3f, %.3f) %s %s" % (
            master, x / units, y / units, orient, status, before[name][0], before[name][1][0] / units,
            before[name][1][1] / units, before[name][2], before[name][3]))
report(before == after, "macros/places", "%d of %d macros with the start's master, origin and orientation" % (
    sum(1 for name in before if after.get(name) == before[name]), len(before)))
finish("b0 macros")
