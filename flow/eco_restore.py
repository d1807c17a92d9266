# Parakeet ECO restore: give back the wiring that repair took from nets it left unchanged
#
# usage: eco_restore.py BEFORE_DEF REPAIRED_DEF PATCHED_DEF [KEEP_OPEN]
#
# BEFORE_DEF is the routed layout as the ECO session read it, REPAIRED_DEF the same session's
# layout after repair. repair_timing can take the wiring off the nets of cells whose threshold
# it swaps, although a swap keeps the cell's layout and pins: on run 19's routed layout 1,545
# nets lost their wires that way and touched no resized, added or moved cell, and run 24's ECO
# lost 2,176; run 25's, with slew repair ahead of timing repair, lost none. The cause inside
# repair_timing was not traced. Such a net's old wiring is still right, so it is copied back
# from BEFORE_DEF, and the ECO route then sees only the nets whose pins changed.
#
# A net is restored when it has no wiring in REPAIRED_DEF, had wiring in BEFORE_DEF, connects
# the same pins in both, and every cell on it keeps its place, orientation and master up to
# the threshold suffix, unless KEEP_OPEN, a file of net names one a line, names it: the clock
# ECO takes the wiring off such nets to route them again on other layers. The restore stops
# when a section cannot be read, when the two DEFs define different vias, when a net of
# BEFORE_DEF is missing from REPAIRED_DEF, or when KEEP_OPEN names a net that REPAIRED_DEF
# does not hold without wiring.
import re
import sys

from def_sections import WIRING, entries, one_section

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*);\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def components(lines):
    """Map each component to its master without the threshold suffix and its placement."""
    start, end = one_section(lines, "COMPONENTS")
    result = {}
    for name, body in entries(lines, start, end):
        match = COMPONENT.match(" ".join(part.strip() for part in body))
        if not match:
            raise SystemExit("eco restore: unparsed component: %s" % "".join(body).strip())
        result[name] = (FLAVOUR.sub("", match.group(2)), " ".join(match.group(3).split()))
    return result


def nets(lines):
    """Map each net to its connections, whether it has wiring, and its entry's lines."""
    start, end = one_section(lines, "NETS")
    result = {}
    for name, body in entries(lines, start, end):
        text = "".join(body)
        wiring = WIRING.search(text)
        head = text[:wiring.start()] if wiring else text
        result[name] = (sorted(CONNECTION.findall(head)), bool(wiring), body)
    return start, end, result


def main(before_path, repaired_path, patched_path, keep_path=None):
    with open(before_path) as handle:
        before = handle.readlines()
    with open(repaired_path) as handle:
        repaired = handle.readlines()
    if before[slice(*one_section(before, "VIAS"))] != repaired[slice(*one_section(repaired, "VIAS"))]:
        raise SystemExit("eco restore: %s and %s define different vias" % (before_path, repaired_path))
    cells_before = components(before)
    cells_after = components(repaired)
    _, _, nets_before = nets(before)
    start, end, nets_after = nets(repaired)
    del before

    missing = [name for name in nets_before if name not in nets_after]
    if missing:
        raise SystemExit("eco restore: %d nets of %s are missing from %s, such as %s"
                         % (len(missing), before_path, repaired_path, missing[0]))

    keep = set()
    if keep_path:
        with open(keep_path) as handle:
            keep = {line.strip() for line in handle if line.strip()}
        wrong = sorted(name for name in keep if name not in nets_after or nets_after[name][1])
        if wrong:
            raise SystemExit("eco restore: %d nets of %s are not open in %s, such as %s"
                             % (len(wrong), keep_path, repaired_path, wrong[0]))

    restored = 0
    reasons = {"had no wiring before": 0, "pins changed": 0, "a cell changed or moved": 0,
               "named to route again": 0}
    body = []
    for name, (connections, wired, lines) in nets_after.items():
        if not wired:
            old_connections, old_wired, old_lines = nets_before.get(name, (None, False, None))
            cells = [inst for inst, _ in connections if inst != "PIN"]
            if name in keep:
                reasons["named to route again"] += 1
            elif not old_wired:
                reasons["had no wiring before"] += 1
            elif old_connections != connections:
                reasons["pins changed"] += 1
            elif any(cells_before.get(inst) != cells_after.get(inst) for inst in cells):
                reasons["a cell changed or moved"] += 1
            else:
                lines = old_lines
                restored += 1
        body.extend(lines)
    with open(patched_path, "w") as handle:
        handle.writelines(repaired[:start + 1] + body + repaired[end:])
    print("eco restore: wiring of %d unchanged nets restored from %s" % (restored, before_path))
    for reason, count in reasons.items():
        print("eco restore: %d nets left to route, %s" % (count, reason))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: eco_restore.py BEFORE_DEF REPAIRED_DEF PATCHED_DEF [KEEP_OPEN]")
    main(*sys.argv[1:])
