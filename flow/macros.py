# Parakeet macro placement
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = float(os.environ["MACRO_HALO"])
channel_x = float(os.environ["CROSS_CHANNEL_X"])
channel_y = float(os.environ["CROSS_CHANNEL_Y"])
band = float(os.environ["EDGE_BAND"])
site_width = 0.054
row_height = 0.270


def um(value):
    return value / dbu


def index_key(inst):
    return tuple(int(n) for n in re.findall(r"\[(\d+)\]", inst.getName()))


# Find the macros by master, in index order
kinds = {"tag": "fakeram7_64x28", "entry": "fakeram7_64x256",
         "park": "fakeram7_128x64", "bank": "fakeregfile_128x64"}
counts = {"tag": 4, "entry": 4, "park": 2, "bank": 8}
macros = {}
for kind, master in kinds.items():
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    found.sort(key=index_key)
    if len(found) != counts[kind]:
        raise SystemExit("macros: %d %s macros found, %d expected" % (len(found), master, counts[kind]))
    macros[kind] = found
placed = {}
m4_tracks = block.findTrackGrid(block.getDb().getTech().findLayer("M4"))
if m4_tracks is None:
    raise SystemExit("macros: no M4 tracks, so the SRAM pins can't be put on them")
track_origin, _, track_step = m4_tracks.getGridPatternY(0)


def place(inst, x, y, orientation):
    # Snap the origin to the site grid and rows so that the macro sits on the core's grid.
    x = um(core.xMin()) + round((x - um(core.xMin())) / site_width) * site_width
    y = um(core.yMin()) + round((y - um(core.yMin())) / row_height) * row_height
    inst.setOrient(orientation)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))

    # Raise the macro by whole rows until its M4 pins sit on M4 tracks. The pins fill every
    # track of one edge, and off the tracks the router found no path to some of them.
    pin = next(i for i in inst.getITerms() if i.getMTerm().getSigType() not in ("POWER", "GROUND"))
    pin_y = (pin.getBBox().yMin() + pin.getBBox().yMax()) // 2
    row = int(round(row_height * dbu))
    for rows in range(track_step):
        if (pin_y + rows * row - track_origin) % track_step == 0:
            break
    else:
        raise SystemExit("macros: no row puts the pins of %s on the M4 tracks" % inst.getName())
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)) + rows * row)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    odb.dbBox_create(inst, -int(halo * dbu), -int(halo * dbu), int(halo * dbu), int(halo * dbu))
    placed[inst.getName()] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
    print("macros: %-48s %-18s %-2s at (%7.2f, %7.2f)" % (inst.getName(), inst.getMaster().getName(),
                                                          orientation, um(box.xMin()), um(box.yMin())))


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


# Cross of channels
x_low, y_low, x_high, y_high = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
centre_x = (x_low + x_high) / 2
centre_y = (y_low + y_high) / 2
west_edge = centre_x - channel_x / 2
east_edge = centre_x + channel_x / 2
north_floor = centre_y + channel_y / 2
south_roof = centre_y - channel_y / 2
sides = [(x_low, west_edge), (east_edge, x_high)]

# Place entry and tag SRAMs in the north half, pins facing across each side's capture channel.
# All fakeram pins sit on the west edge, so the western macro of a pair is mirrored (MY).
entry_width, entry_height = size(macros["entry"][0])
tag_width, tag_height = size(macros["tag"][0])
# The edge bands hold rows of their own beyond the keep-out, so that port registers and the
# supply straps both reach them.
entry_y = y_high - band - halo - entry_height
tag_y = entry_y - 2 * halo - tag_height
for side, (left, right) in enumerate(sides):
    west_way, east_way = 2 * side, 2 * side + 1
    place(macros["entry"][west_way], left, entry_y, "MY")
    place(macros["tag"][west_way], left + entry_width - tag_width, tag_y, "MY")
    place(macros["entry"][east_way], right - entry_width, entry_y, "R0")
    place(macros["tag"][east_way], right - entry_width, tag_y, "R0")
    capture = right - left - 2 * entry_width
    print("macros: capture channel %.1f um wide" % capture)

# Place staging macros in the south half as four facing pairs, bank 0 west of bank 1 of each slice.
bank_width, bank_height = size(macros["bank"][0])
pair_channel = 12.0
pair_width = 2 * bank_width + pair_channel
bank_y = y_low + band + halo
soft = []
for side, (left, right) in enumerate(sides):
    gap = (right - left - 2 * pair_width) / 2
    starts = [left, left + pair_width + gap] if side == 0 else [left + gap, right - pair_width]
    for pair, start in enumerate(starts):
        slice_index = 2 * side + pair
        place(macros["bank"][slice_index], start, bank_y, "MY")
        place(macros["bank"][4 + slice_index], start + bank_width + pair_channel, bank_y, "R0")
    # Keep bulk logic out of the gap between the pairs, so that routes to the staging pins pass it.
    gap_low = starts[0] + pair_width + halo
    gap_high = starts[1] - halo
    soft.append((gap_low, bank_y, gap_high, bank_y + bank_height))

# Place park macros against the vertical channel, just south of the horizontal channel
park_width, park_height = size(macros["park"][0])
park_y = south_roof - park_height
place(macros["park"][0], west_edge - park_width, park_y, "MY")
place(macros["park"][1], east_edge, park_y, "R0")

# Check that no two macros overlap, halos included, and that each lies in the core
names = sorted(placed)
for name in names:
    box = placed[name]
    if box[0] < x_low - 1e-6 or box[1] < y_low - 1e-6 or box[2] > x_high + 1e-6 or box[3] > y_high + 1e-6:
        raise SystemExit("macros: %s lies outside the core" % name)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        a, b = placed[names[first]], placed[names[second]]
        if a[0] < b[2] + halo and b[0] < a[2] + halo and a[1] < b[3] + halo and b[1] < a[3] + halo:
            raise SystemExit("macros: %s and %s overlap" % (names[first], names[second]))

# Add soft blockages
for box in soft:
    blockage = odb.dbBlockage_create(block, *[int(round(v * dbu)) for v in box])
    blockage.setSoft()
    print("macros: soft blockage (%.1f, %.1f) to (%.1f, %.1f)" % box)

design.writeDb(os.environ["OUT_ODB"])
