# Layout check helpers
import os
import sys
from openroad import Design, Tech

# Tap, end-cap, fill and decap cells carry no logic and are left out of every cell count.
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

failures = []
sessions = []


def report(ok, item, detail):
    print("%s %-24s %s" % ("PASS" if ok else "FAIL", item, detail), flush=True)
    if not ok:
        failures.append(item)


def stop(item, detail):
    report(False, item, detail)
    sys.exit(1)


def finish():
    if failures:
        print("layout check: %d failed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("layout check: every item passed")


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


def area_um2(master):
    return master.getWidth() * master.getHeight() / 1e6


def flavour(master):
    suffix = master.getName().rsplit("_ASAP7_75t_", 1)
    return FLAVOURS.get(suffix[1]) if len(suffix) == 2 else None


def standard_cells(block):
    # Split instances into counted standard cells and macros, and stop on any class not planned for
    counted = []
    macros = []
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in COUNTED_TYPES:
            counted.append(inst)
        elif kind == "BLOCK":
            macros.append(inst)
        elif kind not in PHYSICAL_TYPES:
            unknown.setdefault(kind, master.getName())
    if unknown:
        stop("input/classes", "instances of unplanned LEF classes: %s" %
             ", ".join("%s (%s)" % item for item in sorted(unknown.items())))
    return counted, macros
