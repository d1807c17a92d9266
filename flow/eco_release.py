# Parakeet ECO release: take the wiring off the nets that the ECO route left in violation
#
# usage: eco_release.py ROUTE_DRC MERGED_DEF RELEASED_DEF [WINDOW_UM]
#          [--check CHECK_RPT --max-terms N [--routed ROUTED_NETS]] [--near UM --near-list NEAR_NETS]
#          [--guard UM --guard-list GUARD_NETS]
#
# ROUTE_DRC is the detailed router's violation report of an ECO route, MERGED_DEF the layout
# that eco_merge.py wrote from it. Every signal net named in a violation, whether the ECO
# routed it or held it, loses its wiring in RELEASED_DEF, and so does every signal net with
# wiring within WINDOW_UM of a violation, so that the next ECO route round has room to
# route them again. The supply nets keep their wiring. The script writes nothing and says
# so when the reports hold no violation, and it stops on a line of a report it cannot
# read or on a violation of ROUTE_DRC with no signal net to release.
#
# --check names flow/eco_check.tcl's report of the router's checker on the whole merged layout,
# which also sees the corner spacing that the route session could not. From it, only the
# markers between two different objects count (the checker also marks shapes of one net
# against each other, where the route left no second net), and of their nets those with at
# most --max-terms pins and no clock use are released: the scan-enable and other wide nets stay
# routed, and their partner in the pair moves. Where --routed, the list of the nets that the
# last route round routed, names one of a pair's nets, only that one is released, since it was
# routed blind to the corner spacing of the other. A marker with nothing to release is counted
# and left.
#
# --near-list writes the names of the nets that keep their wiring and have some of it within
# --near um of a released net's old wiring on the same layer and at most --max-terms pins (16
# without it) and no clock use; flow/eco_route.py holds them as regular nets, so that the router
# checks every rule against them.
#
# --guard-list writes the names of the wide and clock nets, which stay special wiring, with
# wiring within --guard um of a released net's old wiring on the same layer; flow/eco_route.py
# guards their exposed corners, so that the router keeps corner spacing from them.
import argparse
import re
import sys

from def_sections import WIRING

SUPPLIES = {"VDD", "VSS"}
ENTRY = re.compile(r"^\s*- (\S+)")


BOX = re.compile(r"^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer \S+$")
PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def violations(path):
    """Return a [sources, box] pair for each violation of the report, the box in microns."""
    result = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                result.append([None, None])
            elif text.startswith("srcs:"):
                if not result or result[-1][0] is not None:
                    raise SystemExit("eco release: sources without a violation in %s: %s" % (path, text))
                result[-1][0] = text.split()[1:]
            elif text.startswith("bbox ="):
                match = BOX.match(text)
                if not match or not result or result[-1][1] is not None:
                    raise SystemExit("eco release: unparsed line in %s: %s" % (path, text))
                result[-1][1] = [float(value) for value in match.groups()]
            else:
                raise SystemExit("eco release: unparsed line in %s: %s" % (path, text))
    if any(sources is None or box is None for sources, box in result):
        raise SystemExit("eco release: a violation in %s names no sources or no box" % path)
    return result


def near_windows(lines, start, end, windows, units):
    """Return the nets of the NETS section with a wiring point or segment in a window."""
    bucket = 5 * units
    grid = {}
    for left, bottom, right, top in windows:
        for i in range(int(left // bucket), int(right // bucket) + 1):
            for j in range(int(bottom // bucket), int(top // bucket) + 1):
                grid.setdefault((i, j), []).append((left, bottom, right, top))
    found = set()
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
        if name in found or ("ROUTED" not in line and "NEW" not in line):
            continue
        x = y = None
        for px, py in POINT.findall(line.split("RECT")[0]):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if nx is None or ny is None:
                raise SystemExit("eco release: unparsed wiring of %s: %s" % (name, line.strip()))
            low_x, high_x = (min(nx, x), max(nx, x)) if x is not None else (nx, nx)
            low_y, high_y = (min(ny, y), max(ny, y)) if y is not None else (ny, ny)
            x, y = nx, ny
            hit = False
            for i in range(int(low_x // bucket), int(high_x // bucket) + 1):
                for j in range(int(low_y // bucket), int(high_y // bucket) + 1):
                    for left, bottom, right, top in grid.get((i, j), ()):
                        if low_x <= right and high_x >= left and low_y <= top and high_y >= bottom:
                            hit = True
            if hit:
                found.add(name)
                break
    return found


def net_shapes(lines, start, end):
    """Return the pin count and the clock use of each net of the NETS section."""
    result = {}
    name = None
    wired = False
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            result[name] = [0, False]
            wired = False
        if name is None:
            continue
        if "+ USE CLOCK" in line:
            result[name][1] = True
        if wired:
            continue
        at = WIRING.search(line)
        if at:
            wired = True
        result[name][0] += len(PIN.findall(line[:at.start()] if at else line))
    return result


LAYER = re.compile(r"(?:ROUTED|FIXED|NEW)\s+(\S+)")


def segments(lines, start, end):
    """Yield (net, layer, box) for each wiring point and segment of the NETS section."""
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
        layer = LAYER.search(line)
        if layer is None:
            continue
        x = y = None
        for px, py in POINT.findall(line[layer.end():].split("RECT")[0]):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if nx is None or ny is None:
                raise SystemExit("eco release: unparsed wiring of %s: %s" % (name, line.strip()))
            low_x, high_x = (min(nx, x), max(nx, x)) if x is not None else (nx, nx)
            low_y, high_y = (min(ny, y), max(ny, y)) if y is not None else (ny, ny)
            x, y = nx, ny
            yield name, layer.group(1), (low_x, low_y, high_x, high_y)


def near_same_layer(lines, start, end, names, margin, units):
    """Return the nets with wiring within margin of the named nets' wiring on the same layer."""
    bucket = 5 * units
    grid = {}
    for name, layer, (left, bottom, right, top) in segments(lines, start, end):
        if name not in names:
            continue
        box = (left - margin, bottom - margin, right + margin, top + margin)
        for i in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
            for j in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                grid.setdefault((layer, i, j), []).append(box)
    found = set()
    for name, layer, (low_x, low_y, high_x, high_y) in segments(lines, start, end):
        if name in found or name in names:
            continue
        for i in range(int(low_x // bucket), int(high_x // bucket) + 1):
            for j in range(int(low_y // bucket), int(high_y // bucket) + 1):
                for left, bottom, right, top in grid.get((layer, i, j), ()):
                    if low_x <= right and high_x >= left and low_y <= top and high_y >= bottom:
                        found.add(name)
    return found


def main(report_path, merged_path, released_path, window="0", check_path=None, max_terms=None, routed_path=None,
         near=None, near_path=None, guard=None, guard_path=None):
    found = violations(report_path)
    release = set()
    for sources, _ in found:
        nets = [source[4:] for source in sources if source.startswith("net:") and source[4:] not in SUPPLIES]
        if not nets:
            raise SystemExit("eco release: a violation between %s has no signal net to route again" % " ".join(sources))
        release.update(nets)

    with open(merged_path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise SystemExit("eco release: no NETS section in %s" % merged_path)

    # Add the nets of the whole layout's check, pairs only
    checked = []
    if check_path is not None:
        shapes = net_shapes(lines, start, end)
        routed = None
        if routed_path is not None:
            with open(routed_path) as handle:
                routed = set(handle.read().split())
            if not routed:
                raise SystemExit("eco release: %s names no net" % routed_path)
        pairs = same = left = 0
        for sources, box in violations(check_path):
            if len(set(sources)) < 2:
                same += 1
                continue
            pairs += 1
            nets = [source[4:] for source in sources if source.startswith("net:") and source[4:] not in SUPPLIES]
            for net in nets:
                if net not in shapes:
                    raise SystemExit("eco release: net %s of %s is not in %s" % (net, check_path, merged_path))
            movable = [net for net in nets if shapes[net][0] <= int(max_terms) and not shapes[net][1]]
            if not movable:
                left += 1
                continue
            if routed is not None and any(net in routed for net in movable):
                movable = [net for net in movable if net in routed]
            release.update(movable)
            checked.append([sources, box])
        print("eco release: %s holds %d markers between two objects and %d of one net's shapes (left); "
              "%d pairs have no net of at most %s pins without clock use (left)" % (check_path, pairs, same, left, max_terms))
    found += checked
    if not found:
        print("eco release: no violation in %s, nothing released" % report_path)
        return
    named = len(release)

    # Add the nets whose wiring passes within the window of a violation
    if float(window) > 0:
        units = next((int(line.split()[3]) for line in lines[:start] if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            raise SystemExit("eco release: no UNITS DISTANCE MICRONS in %s" % merged_path)
        margin = float(window)
        windows = [((left - margin) * units, (bottom - margin) * units, (right + margin) * units, (top + margin) * units)
                   for _, (left, bottom, right, top) in found]
        release |= near_windows(lines, start, end, windows, units) - SUPPLIES

    # List the nets that keep their wiring near the released nets' old wiring
    if near_path is not None:
        units = next((int(line.split()[3]) for line in lines[:start] if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            raise SystemExit("eco release: no UNITS DISTANCE MICRONS in %s" % merged_path)
        # Wide nets and clock nets stay special wiring: run 27's trials with every net held
        # regular stopped on DRT-1231 at two scan-enable pins that the ECO had not touched
        shapes = net_shapes(lines, start, end)
        limit = int(max_terms) if max_terms is not None else 16
        kept = sorted(name for name in near_same_layer(lines, start, end, release, float(near) * units, units) - SUPPLIES
                      if shapes[name][0] <= limit and not shapes[name][1])
        with open(near_path, "w") as handle:
            handle.write("".join(name + "\n" for name in kept))
        print("eco release: %d nets keep wiring within %s um of a released net's, listed in %s" % (len(kept), near, near_path))

    # List the wide and clock nets near the released nets, whose corners the route guards
    if guard_path is not None:
        units = next((int(line.split()[3]) for line in lines[:start] if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            raise SystemExit("eco release: no UNITS DISTANCE MICRONS in %s" % merged_path)
        shapes = net_shapes(lines, start, end)
        limit = int(max_terms) if max_terms is not None else 16
        guarded = sorted(name for name in near_same_layer(lines, start, end, release, float(guard) * units, units) - SUPPLIES
                         if shapes[name][0] > limit or shapes[name][1])
        with open(guard_path, "w") as handle:
            handle.write("".join(name + "\n" for name in guarded))
        print("eco release: %d wide or clock nets keep wiring within %s um of a released net's, listed in %s"
              % (len(guarded), guard, guard_path))

    # Cut each released net's entry at its wiring
    output = lines[:start + 1]
    stripped = set()
    name = None
    cutting = False
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            cutting = False
        if name in release:
            if cutting:
                continue
            at = line.find("+ ROUTED")
            if at >= 0:
                stripped.add(name)
                cutting = not line.rstrip().endswith(";")
                line = line[:at].rstrip()
                output.append((line + " ;\n") if line.strip() else "      ;\n")
                continue
        output.append(line)
    output.extend(lines[end:])
    missing = sorted(release - stripped)
    if missing:
        raise SystemExit("eco release: %d nets of the report have no wiring in %s, first %s" % (len(missing), merged_path, missing[0]))
    with open(released_path, "w") as handle:
        handle.writelines(output)
    print("eco release: %d violations, wiring taken off %d nets, %d of them named in a violation"
          % (len(found), len(stripped), named))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Take the wiring off the nets of an ECO route's violations")
    parser.add_argument("route_drc")
    parser.add_argument("merged_def")
    parser.add_argument("released_def")
    parser.add_argument("window", nargs="?", default="0")
    parser.add_argument("--check")
    parser.add_argument("--max-terms")
    parser.add_argument("--routed")
    parser.add_argument("--near")
    parser.add_argument("--near-list")
    parser.add_argument("--guard")
    parser.add_argument("--guard-list")
    args = parser.parse_args()
    if (args.check is None) != (args.max_terms is None) or (args.routed and not args.check):
        parser.error("--check and --max-terms go together, and --routed needs them")
    if (args.near is None) != (args.near_list is None):
        parser.error("--near and --near-list go together")
    if (args.guard is None) != (args.guard_list is None):
        parser.error("--guard and --guard-list go together")
    main(args.route_drc, args.merged_def, args.released_def, args.window, args.check, args.max_terms, args.routed,
         args.near, args.near_list, args.guard, args.guard_list)
