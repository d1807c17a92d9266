# B0 check helpers
import os
import sys
from openroad import Design, Tech

# Fill and tap cells carry no logic, and the ECO removes and places fill again.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}

failures = []
sessions = []


def report(ok, item, detail):
    print("%s %-16s %s" % ("PASS" if ok else "FAIL", item, detail), flush=True)
    if not ok:
        failures.append(item)


def stop(item, detail):
    report(False, item, detail)
    sys.exit(1)


def finish(name):
    if failures:
        print("%s: %d failed (%s)" % (name, len(failures), ", ".join(failures)))
        sys.exit(1)
    print("%s: every item passed" % name)


def load(variable):
    path = os.environ.get(variable, "")
    if not path or not os.path.isfile(path):
        stop("input/" + variable.lower(), "no database at '%s'" % path)
    print("reading %s %s" % (variable, path), flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    # Keep the session, or its block is freed
    sessions.append((tech, design))
    return design.getBlock()


def places(block):
    # Name to master, origin and orientation of every instance that carries logic
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES:
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found
