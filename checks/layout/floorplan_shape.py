# Floorplan utilization and aspect check
import os
import re
from cells import area_um2, finish, load, report, standard_cells, stop

target_utilization = float(os.environ.get("UTILIZATION_PCT", "50"))
utilization_tolerance = float(os.environ.get("UTILIZATION_TOLERANCE_PCT", "1"))
target_aspect = float(os.environ.get("CORE_ASPECT", "1.2"))
aspect_tolerance = float(os.environ.get("ASPECT_TOLERANCE", "0.01"))
macro_count = int(os.environ.get("MACRO_COUNT", "18"))


def utilization(block):
    cells, macros = standard_cells(block)
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    width, height = core.dx() / scale, core.dy() / scale
    if width <= 0 or height <= 0:
        stop("floorplan/core", "the database has no core area")
    cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
    macro_area = sum(area_um2(inst.getMaster()) for inst in macros)
    return cells, macros, cell_area, macro_area, width, height


floorplan = load("FLOORPLAN_DB")
cells, macros, cell_area, macro_area, width, height = utilization(floorplan)
print("  core %.3f x %.3f um, standard cells %.1f um2, macros %.1f um2" % (width, height, cell_area, macro_area))

# Make sure that the floorplan holds the synthesized netlist, one cell for each synthesized cell
stat_path = os.environ.get("SYNTH_STAT", "")
if not os.path.isfile(stat_path):
    stop("floorplan/netlist", "no synthesis report at '%s'" % stat_path)
macro_names = {inst.getMaster().getName() for inst in macros}
synthesized = None
synthesized_macros = 0
with open(stat_path) as stat:
    for line in stat:
        match = re.match(r"\s*(\d+)\s+\S+\s+(\S+)\s*$", line)
        if not match:
            continue
        if match.group(2) == "cells":
            synthesized = int(match.group(1))
        elif match.group(2) in macro_names:
            synthesized_macros += int(match.group(1))
if synthesized is None:
    stop("floorplan/netlist", "no cell count in %s" % stat_path)
report(len(cells) == synthesized - synthesized_macros and len(macros) == macro_count, "floorplan/netlist",
       "%d standard cells and %d macros; synthesis gave %d and %d, planned macros %d"
       % (len(cells), len(macros), synthesized - synthesized_macros, synthesized_macros, macro_count))

# Check utilization and aspect
start = 100.0 * (cell_area + macro_area) / (width * height)
report(abs(start - target_utilization) <= utilization_tolerance, "floorplan/utilization",
       "%.2f%% (target %.0f%% +-%.0f point, tap cells not counted, flops as their scan twins)"
       % (start, target_utilization, utilization_tolerance))
aspect = width / height
report(abs(aspect - target_aspect) <= aspect_tolerance, "floorplan/aspect",
       "%.3f width over height (target %.2f +-%.2f)" % (aspect, target_aspect, aspect_tolerance))

# Report the final utilization
final = load("FINAL_DB")
_, _, cell_area, macro_area, width, height = utilization(final)
print("INFO final/utilization        %.2f%% (standard cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)"
      % (100.0 * (cell_area + macro_area) / (width * height), cell_area, macro_area, width, height))
finish()
