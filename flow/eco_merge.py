# Parakeet ECO merge: copy the wiring of the ECO's routed nets into the patched DEF
#
# usage: eco_merge.py PATCHED_DEF ROUTED_DEF MERGED_DEF
#
# PATCHED_DEF is the layout after the ECO's repair, in which every changed net has lost its
# wiring. ROUTED_DEF is flow/eco_route.py's output, in which those nets, and only those, are
# regular routed nets, while every other net is held as special wiring. Each routed net's
# entry replaces its unrouted entry in PATCHED_DEF, and any via that the router defined is
# added to the VIAS section. The merge stops if a routed net is missing from PATCHED_DEF,
# already has wiring there, or if a section cannot be read.
import re
import sys

from def_sections import WIRING, entries, one_section



def main(patched_path, routed_path, merged_path):
    with open(routed_path) as handle:
        routed = handle.readlines()
    start, end = one_section(routed, "NETS")
    new_wiring = {name: body for name, body in entries(routed, start, end) if WIRING.search("".join(body))}
    if not new_wiring:
        raise SystemExit("eco merge: %s holds no routed regular net" % routed_path)
    routed_vias = one_section(routed, "VIAS", required=False)
    new_vias = entries(routed, *routed_vias) if routed_vias else []
    del routed

    with open(patched_path) as handle:
        patched = handle.readlines()
    start, end = one_section(patched, "NETS")
    replaced = 0
    body = []
    for name, lines in entries(patched, start, end):
        if name in new_wiring:
            if WIRING.search("".join(lines)):
                raise SystemExit("eco merge: net %s already has wiring in %s" % (name, patched_path))
            lines = new_wiring[name]
            replaced += 1
        body.extend(lines)
    if replaced != len(new_wiring):
        raise SystemExit("eco merge: %d routed nets, %d found in %s" % (len(new_wiring), replaced, patched_path))
    merged = patched[:start + 1] + body + patched[end:]

    # Add the vias that the router defined and the patched layout lacks
    added = 0
    if new_vias:
        vias = one_section(merged, "VIAS", required=False)
        known = {name for name, _ in entries(merged, *vias)} if vias else set()
        extra = [line for name, lines in new_vias if name not in known for line in lines]
        added = sum(1 for name, _ in new_vias if name not in known)
        if extra and vias:
            count = int(merged[vias[0]].split()[1]) + added
            merged = merged[:vias[0]] + ["VIAS %d ;\n" % count] + merged[vias[0] + 1:vias[1]] + extra + merged[vias[1]:]
        elif extra:
            at = next(i for i, line in enumerate(merged) if re.match(r"^COMPONENTS \d+ ;", line))
            merged = merged[:at] + ["VIAS %d ;\n" % added] + extra + ["END VIAS\n"] + merged[at:]
    with open(merged_path, "w") as handle:
        handle.writelines(merged)
    print("eco merge: wiring of %d nets copied, %d vias added" % (replaced, added))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__ if __doc__ else "usage: eco_merge.py PATCHED_DEF ROUTED_DEF MERGED_DEF")
    main(*sys.argv[1:])
