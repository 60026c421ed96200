# ============================================================================
# floorplan.py : outline, macro columns, M7 reservation and taps
# ============================================================================

import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
halo_um = float(os.environ["MACRO_HALO"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_netlist.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def to_dbu(um):
    return int(round(um * dbu))


def snap_up(um, grid):
    return math.ceil(um / grid - 1e-9) * grid


def snap_near(um, grid):
    return round(um / grid) * grid


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def macros_of(master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def index(inst, name):
    found = re.search(name + r"\\?\[(\d+)\\?\]", inst.getName())
    return int(found.group(1))


# ============================================================================
# Sizes from the netlist
# ============================================================================
# Flops are counted at the size of their scan twins, which replace them before placement
def placed_master(master):
    twin = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master.getName())
    if twin:
        return db.findMaster(f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}")
    return master


site = None
for lib in db.getLibs():
    site = site or lib.findSite("asap7sc7p5t")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:2]) if parts[0] == "u_front" else parts[0]


# Synthesis names only the registers, so each unnamed cell joins the unit of
# the first register whose input cone reaches it
unit = {}
pending = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and unit_of(inst.getName()):
        unit[inst.getName()] = unit_of(inst.getName())
        pending.append(inst)
while pending:
    inst = pending.pop()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None:
            continue
        for driver in net.getITerms():
            source = driver.getInst()
            if driver.isOutputSignal() and source.getName() not in unit and not source.getMaster().isBlock():
                unit[source.getName()] = unit[inst.getName()]
                pending.append(source)

cell_area = 0.0
macro_area = 0.0
unit_area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        continue
    area = area_um2(placed_master(master))
    cell_area += area
    owner = unit.get(inst.getName(), "shared")
    unit_area[owner] = unit_area.get(owner, 0.0) + area

tap_master = db.findMaster(os.environ["TAP_CELL"])
tap_distance = float(os.environ["TAP_DISTANCE"])
utilisation = float(os.environ["UTILISATION_PCT"]) / 100
aspect = float(os.environ["ASPECT_RATIO"])


# Taps: an end cap at each end of every row segment, about three segments a
# row, and one tap every two distances, alternating between rows
def tap_area(width, height):
    rows = height / row_height
    per_row = 2 * 3 + width / (2 * tap_distance)
    return rows * per_row * area_um2(tap_master)


core_size = os.environ.get("CORE_SIZE", "").split()
if core_size:
    core_width, core_height = (float(size) for size in core_size)
else:
    core_area = (cell_area + macro_area) / utilisation
    for _ in range(3):
        core_height = math.sqrt(core_area / aspect)
        core_width = aspect * core_height
        core_area = (cell_area + macro_area + tap_area(core_width, core_height)) / utilisation
    core_width = snap_near(math.sqrt(core_area * aspect), 8 * site_width)
    core_height = snap_near(core_area / core_width, 2 * row_height)

margin = float(os.environ["CORE_MARGIN"])
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}"
)
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

# ============================================================================
# Macro grid: x on the site and M5 grids, y with every pin on an M4 track
# ============================================================================
x_grid = 0.432
m4 = block.getTech().findLayer("M4")
m4_grid = block.findTrackGrid(m4)
m4_pitch = m4_grid.getGridPatternY(0)[2] / dbu
m4_offset = m4_grid.getGridPatternY(0)[0] / dbu


def pin_centre_y(master, orient):
    """Centre of the first signal pin above the macro's lower edge, once turned."""
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) / 2 / dbu
                height = master.getHeight() / dbu
                return height - centre if orient in ("MX", "R180") else centre


def on_track(y, master, orient):
    centre = to_dbu(y + pin_centre_y(master, orient))
    shift = (to_dbu(m4_offset) - centre) % to_dbu(m4_pitch)
    return (to_dbu(y) + shift) / dbu


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(margin + x), to_dbu(margin + y))
    inst.setPlacementStatus("FIRM")
    halo = to_dbu(halo_um)
    inst.setHalo(halo, halo, halo, halo, False)


# ============================================================================
# Zone widths
# ============================================================================
ram = macros_of("fakeram_256x64")
side = macros_of("fakeram7_256x32")[0]
regfile = macros_of("fakeregfile_128x64")
ram_width = ram[0].getMaster().getWidth() / dbu
ram_height = ram[0].getMaster().getHeight() / dbu
side_width = side.getMaster().getWidth() / dbu
side_height = side.getMaster().getHeight() / dbu
regfile_width = regfile[0].getMaster().getWidth() / dbu
regfile_height = regfile[0].getMaster().getHeight() / dbu

# Each shared channel holds its store's wrapper flops, steering and capture
# at the channel density, and is never narrower than its routing minimum
stack_gap = halo_um
channel_density = float(os.environ["CHANNEL_DENSITY"])
port_strip = float(os.environ["PORT_STRIP"])
ram_channel = max(
    float(os.environ["RAM_CHANNEL"]),
    snap_up(unit_area.get("u_front.u_ingress_store", 0) / ((2 * ram_height + stack_gap) * channel_density), x_grid),
)
regfile_channel = max(
    float(os.environ["REGFILE_CHANNEL"]),
    snap_up(unit_area.get("u_elastic_store", 0) / ((2 * regfile_height + stack_gap) * channel_density), x_grid),
)

# West: port strip, column A (pins east), shared channel, column B (pins west),
# column C (sideband, pins east), each column flush with the core's south edge
x_a = snap_up(port_strip + halo_um, x_grid)
x_b = snap_up(x_a + ram_width + halo_um + ram_channel + halo_um, x_grid)
x_c = snap_up(x_b + ram_width + halo_um, x_grid)
west_width = snap_up(x_c + side_width + halo_um, x_grid)

# Centre east: the elastic store sits where the free row area on each side
# matches the cell area of the units that lie on that side
store_width = halo_um + regfile_width + halo_um + regfile_channel + halo_um + regfile_width + halo_um
west_units = sum(area for name, area in unit_area.items() if name.startswith(("u_front", "u_stuffer")))
east_units = unit_area.get("u_mapper", 0) + unit_area.get("u_rate_controller", 0)
shared = cell_area - west_units - east_units - unit_area.get("u_elastic_store", 0)
west_units += shared * west_units / (west_units + east_units)
east_units = cell_area - west_units - unit_area.get("u_elastic_store", 0)
ram_stack = 2 * ram_height + stack_gap
west_blocked = (west_width - port_strip) * (ram_stack + halo_um)
store_x = (
    (core_width - store_width) * core_height * west_units + west_blocked * east_units
) / (core_height * (west_units + east_units))
east_minimum = float(os.environ["EAST_MINIMUM"])
store_x = min(store_x, core_width - store_width - east_minimum)
x_even = snap_up(store_x + halo_um, x_grid)
x_odd = snap_up(x_even + regfile_width + halo_um + regfile_channel + halo_um, x_grid)

# ============================================================================
# Macro placement
# ============================================================================
# Ingress data: entry bits 63:0 and 127:64 in column A, 191:128 and 255:192 in
# column B; the upper macro of each column is flipped so both address ends meet
ram_master = ram[0].getMaster()
for inst in ram:
    bit_group = index(inst, "g_data")
    column_x = x_a if bit_group < 2 else x_b
    upper = bit_group % 2 == 1
    facing_east = bit_group < 2
    orient = {(True, False): "MY", (True, True): "R180", (False, False): "R0", (False, True): "MX"}[
        (facing_east, upper)
    ]
    lower_y = on_track(margin, ram_master, "R0") - margin
    y = lower_y + ram_height + stack_gap if upper else lower_y
    y = on_track(margin + y, ram_master, orient) - margin
    place(inst, column_x, y, orient)

side_y = on_track(margin + (ram_stack - side_height) / 2, side.getMaster(), "MY") - margin
place(side, x_c, side_y, "MY")

# Elastic store: even bank facing east, odd bank facing west, halves 63:0 below
store_stack = 2 * regfile_height + stack_gap
store_y = snap_near((core_height - store_stack) / 2, row_height)
regfile_master = regfile[0].getMaster()
for inst in regfile:
    bank = index(inst, "g_bank")
    half = index(inst, "g_half")
    facing_east = bank == 0
    orient = {(True, False): "MY", (True, True): "R180", (False, False): "R0", (False, True): "MX"}[
        (facing_east, half == 1)
    ]
    lower_y = on_track(margin + store_y, regfile_master, "R0") - margin
    y = lower_y + regfile_height + stack_gap if half == 1 else lower_y
    y = on_track(margin + y, regfile_master, orient) - margin
    place(inst, x_even if facing_east else x_odd, y, orient)

# ============================================================================
# M7 reservation for the chip's line-side buses
# ============================================================================
# Bands are whole track pitches, centred in equal periods, together holding at
# least the reserved share of the M7 tracks over the die
m7 = block.getTech().findLayer("M7")
m7_grid = block.findTrackGrid(m7)
m7_origin, m7_count, m7_pitch = m7_grid.getGridPatternX(0)
bands = int(os.environ["M7_BANDS"])
reserved = float(os.environ["M7_RESERVED"])
per_band = math.ceil(m7_count * reserved / bands)
period = m7_count / bands
for band in range(bands):
    first = int(round((band + 0.5) * period - per_band / 2))
    x_low = m7_origin + first * m7_pitch - m7_pitch // 2
    x_high = m7_origin + (first + per_band - 1) * m7_pitch + m7_pitch // 2
    odb.dbObstruction_create(block, m7, x_low, 0, x_high, to_dbu(die_height))

# ============================================================================
# Rows and taps
# ============================================================================
# No end caps: the kit's tap serves only the wells, and a tap at every end of
# the 1,622 row segments cost 0.5% of the core. Every point of a segment is
# kept within one tap distance of a tap in its own row instead, below the
# 30 um that the wells allow.
design.evalTclString(
    f"tapcell -distance {tap_distance} -tapcell_master {os.environ['TAP_CELL']}"
    f" -halo_width_x {halo_um} -halo_width_y {halo_um}"
)

taps_by_row = {}
for inst in block.getInsts():
    if inst.getMaster() == tap_master:
        x, y = inst.getLocation()
        taps_by_row.setdefault(y, []).append(x)

reach = to_dbu(tap_distance)
site = block.getRows()[0].getSite().getWidth()
tap_width = tap_master.getWidth()
added = 0
for row in block.getRows():
    box = row.getBBox()
    inside = sorted(x for x in taps_by_row.get(box.yMin(), []) if box.xMin() <= x < box.xMax())
    covered = box.xMin()
    for x in inside + [None]:
        # A tap covers one distance either side of its centre
        while (x is None and covered < box.xMax()) or (x is not None and x - covered > reach + tap_width):
            position = min(covered + reach - tap_width // 2, box.xMax() - tap_width)
            position = box.xMin() + (position - box.xMin()) // site * site
            tap = odb.dbInst_create(block, tap_master, f"TAP_{row.getName()}_{position}")
            tap.setOrient(row.getOrient())
            tap.setLocation(position, box.yMin())
            tap.setPlacementStatus("LOCKED")
            taps_by_row.setdefault(box.yMin(), []).append(position)
            covered = position + tap_width // 2 + reach
            added += 1
        if x is not None:
            covered = max(covered, x + tap_width // 2 + reach)
print(f"[INFO] taps added to keep every segment within {tap_distance} um of a tap: {added}")
untapped = []
for row in block.getRows():
    box = row.getBBox()
    if not any(box.xMin() <= x < box.xMax() for x in taps_by_row.get(box.yMin(), [])):
        untapped.append(f"row {row.getName()} has no tap")

# ============================================================================
# Macro and tap legality
# ============================================================================
core = block.getCoreArea()
grid = block.getTech().getManufacturingGrid()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
illegal = list(untapped)
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        illegal.append(f"{inst.getName()} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        illegal.append(f"{inst.getName()} is off the manufacturing grid")
    for other in macros:
        other_box = other.getBBox()
        if other != inst and other_box.xMin() < box.xMax() + to_dbu(halo_um) and other_box.xMax() > box.xMin() - to_dbu(halo_um) \
                and other_box.yMin() < box.yMax() + to_dbu(halo_um) and other_box.yMax() > box.yMin() - to_dbu(halo_um):
            illegal.append(f"{other.getName()} lies within the halo of {inst.getName()}")
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            for _, pin in iterm.getGeometries():
                if ((pin.yMin() + pin.yMax()) // 2 - to_dbu(m4_offset)) % to_dbu(m4_pitch):
                    illegal.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is off the M4 tracks")
if illegal:
    raise SystemExit("illegal macro placement or taps:\n  " + "\n  ".join(illegal[:20]))

# ============================================================================
# Report
# ============================================================================
tap_total = sum(area_um2(tap_master) for inst in block.getInsts() if inst.getMaster() == tap_master)
print(f"core         {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
print(f"cells        {cell_area:.1f} um2 (scan twins), macros {macro_area:.1f} um2, taps {tap_total:.1f} um2")
print(f"utilisation  {100 * (cell_area + macro_area + tap_total) / (core_width * core_height):.2f} %")
for name, area in sorted(unit_area.items()):
    print(f"unit         {name:28s} {area:8.1f} um2")
print(f"channels     ingress store {ram_channel:.3f} um, elastic store {regfile_channel:.3f} um")
print(f"zones        west 0 to {west_width:.2f} um, elastic store {x_even - halo_um:.2f} to {x_odd + regfile_width + halo_um:.2f} um, east to {core_width:.2f} um")
print(f"m7           {bands} bands of {per_band} tracks, {bands * per_band} of {m7_count}")
print(f"rows         {len(list(block.getRows()))}, every one with a tap")
for inst in sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName()):
    box = inst.getBBox()
    print(
        f"macro        {inst.getName():60s} {inst.getOrient():5s}"
        f" {(box.xMin() - to_dbu(margin)) / dbu:8.3f} {(box.yMin() - to_dbu(margin)) / dbu:8.3f}"
    )

design.writeDb(f"{build}/2_2_macros.odb")
