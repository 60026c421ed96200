# ============================================================================
# pins.py : signal pins by edge in the bit order of the logic
# ============================================================================

import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
pin_depth = int(0.24 * dbu)


def bits(name):
    """The port's bits, lowest first, found by query."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(\[(\d+)\])?", bterm.getName())
        if match:
            found.append((int(match.group(2) or 0), bterm))
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def tracks(layer_name, vertical):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return layer, [origin + k * step for k in range(count)]


def spread(bterms, positions, low, high):
    """Evenly over [low, high], each pin on the nearest free track."""
    taken = set()
    placed = []
    count = len(bterms)
    for k, bterm in enumerate(bterms):
        target = low + (high - low) * (k + 0.5) / count
        track = min((p for p in positions if p not in taken), key=lambda p: abs(p - target))
        taken.add(track)
        placed.append((bterm, track))
    return placed


def make_pin(bterm, layer, rect):
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    half = layer.getWidth() // 2
    odb.dbBox_create(bpin, layer, *rect(half))
    bpin.setPlacementStatus("FIRM")


# ============================================================================
# West: ingress, M4, south to north
# ============================================================================
west = bits("in_data") + bits("in_valid") + bits("in_sop") + bits("in_eop") + bits("in_empty")
west += bits("in_err") + bits("in_ready")
layer, rows = tracks(os.environ["PIN_LAYER_SIDES"], vertical=False)
for bterm, y in spread(west, rows, core.yMin(), core.yMax()):
    make_pin(bterm, layer, lambda half, y=y: (die.xMin(), y - half, die.xMin() + pin_depth, y + half))

# ============================================================================
# East: framer, M4, south to north
# ============================================================================
data = bits("odu_data")
east = data[:64] + bits("odu_slot_req") + bits("odu_frame_start") + bits("odu_data_valid") + data[64:]
east += bits("odu_jc")
for bterm, y in spread(east, rows, core.yMin(), core.yMax()):
    make_pin(bterm, layer, lambda half, y=y: (die.xMax() - pin_depth, y - half, die.xMax(), y + half))

# ============================================================================
# North: register port, clocks, resets and scan, M5, west to east
# ============================================================================
# clk_core stands at the centre, under the root of the tree; the register
# port spreads on both sides of it, and the scan chains over the outer quarters
layer, columns = tracks(os.environ["PIN_LAYER_NORTH"], vertical=True)
width = core.xMax() - core.xMin()
centre = core.xMin() + width // 2
scan = [bterm for chain in range(8) for bterm in (bits("scan_in")[chain], bits("scan_out")[chain])]
north_west = bits("cfg_wdata") + bits("cfg_addr") + bits("cfg_write") + bits("cfg_req")
north_west += bits("rst_cfg_n") + bits("clk_cfg")
north_east = bits("rst_core_n") + bits("scan_en") + bits("cfg_ack") + bits("cfg_rdata")
clock_track = min(columns, key=lambda x: abs(x - centre))
gap = 4 * (columns[1] - columns[0])

placed = [(bits("clk_core")[0], clock_track)]
placed += spread(north_west, columns, core.xMin() + width // 5, clock_track - gap)
placed += spread(north_east, columns, clock_track + gap, core.xMax() - width // 5)
placed += spread(scan[:8], columns, core.xMin(), core.xMin() + width // 5 - gap)
placed += spread(scan[8:], columns, core.xMax() - width // 5 + gap, core.xMax())
for bterm, x in placed:
    make_pin(bterm, layer, lambda half, x=x: (x - half, die.yMax() - pin_depth, x + half, die.yMax()))

# ============================================================================
# Every signal port placed
# ============================================================================
loose = [b.getName() for b in block.getBTerms() if b.getSigType() == "SIGNAL" and not b.getBPins()]
if loose:
    raise SystemExit(f"ports without a pin: {' '.join(loose)}")
print(f"pins         west {len(west)}, east {len(east)}, north {len(placed)}")

design.writeDb(f"{build}/2_3_pins.odb")
