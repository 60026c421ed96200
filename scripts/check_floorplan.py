# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import math
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# ============================================================================
# Targets of the specification and plan
# ============================================================================
UTILISATION_PCT = 44.0
UTILISATION_AFTER_REPAIR_PCT = 48.0
ASPECT_RATIO = 1.5
HALO_UM = 2.0
M7_SHARE = 1 / 3
PIN_SIDES = {"in_": ("west", "M4"), "odu_": ("east", "M4")}
NORTH_PREFIXES = ("cfg_", "clk_", "rst_", "scan_")
NORTH_LAYER = "M5"
# Pin edge of each macro, by hierarchy, and the neighbour it faces across its channel
FACING = [
    (r"g_data\\?\[[01]\\?\]", "east"),
    (r"g_data\\?\[[23]\\?\]", "west"),
    (r"u_side_ram", "east"),
    (r"g_bank\\?\[0\\?\]", "east"),
    (r"g_bank\\?\[1\\?\]", "west"),
]
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

# The 44 % target holds for the netlist as floorplanned, up to global
# placement; repair adds buffers, after which only the outline's bound holds
database = sys.argv[1]
after_repair = "--after-repair" in sys.argv[2:]
results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")


# ============================================================================
# Flow settings
# ============================================================================
settings = {}
for line in open("flow/config.mk"):
    found = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if found:
        settings[found.group(1)] = found.group(2)
limits = tomllib.load(open("signoff/hdlc_mapper.limits.toml", "rb"))
top_layer = limits["routing"]["top_layer"]

check(
    "settings: utilisation and aspect",
    float(settings["UTILISATION_PCT"]) == UTILISATION_PCT and float(settings["ASPECT_RATIO"]) == ASPECT_RATIO,
    f"{settings['UTILISATION_PCT']} %, {settings['ASPECT_RATIO']}:1",
)
check("settings: macro halo", float(settings["MACRO_HALO"]) >= HALO_UM, f"{settings['MACRO_HALO']} um")
check(
    "settings: routing layers",
    settings["ROUTING_LAYERS"].split("-")[-1] == top_layer,
    f"{settings['ROUTING_LAYERS']} against top layer {top_layer}",
)
check("settings: M7 share", float(settings["M7_RESERVED"]) >= M7_SHARE, settings["M7_RESERVED"])

# ============================================================================
# Database
# ============================================================================
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo = int(round(HALO_UM * dbu))
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


# Outline and utilisation: cells, taps and macros over the core
core_area = core.dx() * core.dy() / dbu / dbu
# Fill and decap cells of the final layout are not counted, as in the placed one
filling = re.compile(r"(FILLER|DECAP)")
used = sum(area(inst) for inst in insts if not filling.match(inst.getMaster().getName()))
utilisation = 100 * used / core_area
tolerance = float(settings["UTILISATION_TOL"])
if after_repair:
    check(
        "outline: utilisation after repair",
        utilisation <= UTILISATION_AFTER_REPAIR_PCT,
        f"{utilisation:.2f} % (at most {UTILISATION_AFTER_REPAIR_PCT})",
    )
else:
    check(
        "outline: utilisation",
        abs(utilisation - UTILISATION_PCT) <= tolerance,
        f"{utilisation:.2f} % (target {UTILISATION_PCT} +- {tolerance})",
    )
aspect = core.dx() / core.dy()
check("outline: aspect", abs(aspect - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO, f"{aspect:.3f}:1")

# ============================================================================
# Macros
# ============================================================================
grid = block.getTech().getManufacturingGrid()
m4_grid = block.findTrackGrid(block.getTech().findLayer("M4"))
m4_origin, _, m4_pitch = m4_grid.getGridPatternY(0)
problems = []
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        problems.append(f"{name} outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        problems.append(f"{name} off the manufacturing grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for _, mpin_box in iterm.getGeometries():
            centre = (mpin_box.yMin() + mpin_box.yMax()) // 2
            if (centre - m4_origin) % m4_pitch:
                problems.append(f"{name}/{iterm.getMTerm().getName()} off the M4 tracks")
                break
        else:
            continue
        break
check("macros: legal, on grid and on track", not problems, "; ".join(problems[:4]))

problems = []
for inst in macros:
    for pattern, edge in FACING:
        if re.search(pattern, inst.getName()) and PIN_EDGE.get(inst.getOrient()) != edge:
            problems.append(f"{inst.getName()} {inst.getOrient()} has its pins {PIN_EDGE.get(inst.getOrient())}, not {edge}")
check("macros: orientation", not problems and len(macros) == 9, "; ".join(problems[:4]) or f"{len(macros)} macros")

# Keep-outs: each macro's halo, no other macro in it, no row or cell in it
problems = []
for inst in macros:
    box = inst.getBBox()
    zone = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    inst_halo = inst.getHalo()
    if inst_halo is None or min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) < halo:
        problems.append(f"{inst.getName()} has no {HALO_UM} um halo")
    for other in macros:
        other_box = other.getBBox()
        if other != inst and other_box.xMin() < zone[2] and other_box.xMax() > zone[0] \
                and other_box.yMin() < zone[3] and other_box.yMax() > zone[1] \
                and (other_box.xMin() - box.xMax() < halo and box.xMin() - other_box.xMax() < halo) \
                and (other_box.yMin() - box.yMax() < halo and box.yMin() - other_box.yMax() < halo):
            problems.append(f"{other.getName()} within the halo of {inst.getName()}")
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.xMin() < zone[2] and row_box.xMax() > zone[0] and row_box.yMin() < zone[3] and row_box.yMax() > zone[1]:
            problems.append(f"row {row.getName()} in the halo of {inst.getName()}")
            break
# Cells are held to the halos once they are legal; before that the rows
# alone keep them out
row_origins = {row.getOrigin()[1]: row.getOrigin()[0] for row in block.getRows()}
site_width = next(iter(block.getRows())).getSite().getWidth()
legal = all(
    inst.getLocation()[1] in row_origins and (inst.getLocation()[0] - row_origins[inst.getLocation()[1]]) % site_width == 0
    for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()
)
for inst in insts if legal else []:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell_box = inst.getBBox()
    for macro in macros:
        box = macro.getBBox()
        if cell_box.xMin() < box.xMax() + halo and cell_box.xMax() > box.xMin() - halo \
                and cell_box.yMin() < box.yMax() + halo and cell_box.yMax() > box.yMin() - halo:
            problems.append(f"{inst.getName()} in the halo of {macro.getName()}")
            break
check(
    "macros: keep-outs",
    not problems,
    "; ".join(sorted(set(problems))[:4]) or ("rows and legal cells clear" if legal else "rows clear, cells not yet legal"),
)

# ============================================================================
# Pins: side, layer, track and bit order
# ============================================================================
def side(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


problems = []
order = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        problems.append(f"{name} has {len(boxes)} pin shapes")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    want = next((value for prefix, value in PIN_SIDES.items() if name.startswith(prefix)), None)
    if want is None and name.startswith(NORTH_PREFIXES):
        want = ("north", NORTH_LAYER)
    if (side(box), layer) != want:
        problems.append(f"{name} on the {side(box)} edge in {layer}, not {want[0]} in {want[1]}")
        continue
    grid = block.findTrackGrid(box.getTechLayer())
    origin, _, pitch = grid.getGridPatternX(0) if want[0] == "north" else grid.getGridPatternY(0)
    centre = (box.xMin() + box.xMax()) // 2 if want[0] == "north" else (box.yMin() + box.yMax()) // 2
    if (centre - origin) % pitch:
        problems.append(f"{name} off the {layer} tracks")
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bus:
        order.setdefault(bus.group(1), []).append((int(bus.group(2)), centre))
for bus, bits in order.items():
    places = [place for _, place in sorted(bits)]
    if places != sorted(places):
        problems.append(f"{bus} out of bit order")
check("pins: sides, layers, tracks and bit order", not problems, "; ".join(problems[:4]))

# ============================================================================
# Routing layers and the M7 reservation
# ============================================================================
tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
top_level = tech_layers[top_layer].getRoutingLevel()
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer())
        operation = decoder.next()
    return layers


problems = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    high = [layer.getName() for layer in wire_layers(net.getWire()) if layer.getRoutingLevel() > top_level]
    if high:
        problems.append(f"{net.getName()} on {high[0]}")
check("routing: signals on M1 to " + top_layer, not problems, "; ".join(problems[:4]) or "no signal wire above it")

m7 = tech_layers["M7"]
m7_grid = block.findTrackGrid(m7)
origin, count, pitch = m7_grid.getGridPatternX(0)
bands = sorted(
    (obstruction.getBBox().xMin(), obstruction.getBBox().xMax())
    for obstruction in block.getObstructions()
    if obstruction.getBBox().getTechLayer().getName() == "M7"
    and obstruction.getBBox().yMin() <= die.yMin()
    and obstruction.getBBox().yMax() >= die.yMax()
)
reserved = sum(1 for k in range(count) if any(low <= origin + k * pitch <= high for low, high in bands))
centres = [(low + high) / 2 for low, high in bands]
spacing = [b - a for a, b in zip(centres, centres[1:])]
even = bool(spacing) and max(spacing) - min(spacing) <= 2 * pitch
problems = []
for swire in (net.getSWires() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")):
    for wire in swire:
        for box in wire.getWires():
            if box.getTechLayer() == m7 and any(box.xMin() < high and box.xMax() > low for low, high in bands):
                problems.append(f"supply strap at {box.xMin() / dbu:.2f} um in a reserved band")
check(
    "routing: M7 reservation",
    reserved >= math.ceil(M7_SHARE * count) and even and not problems,
    f"{len(bands)} bands, {reserved} of {count} tracks ({100 * reserved / count:.1f} %)"
    + (", uneven" if not even else "") + ("; " + problems[0] if problems else ""),
)

# ============================================================================
# Scan
# ============================================================================
plain = [inst.getName() for inst in insts if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
scan_flops = [inst for inst in insts if re.match(r"SDF[HL]x", inst.getMaster().getName())]
enable = block.findBTerm("scan_en").getNet()
problems = []
if plain:
    problems.append(f"{len(plain)} flops without scan, e.g. {plain[0]}")
stitched = []
for inst in scan_flops:
    scan_input = inst.findITerm("SI").getNet()
    scan_enable = inst.findITerm("SE").getNet()
    if scan_input is None or scan_enable is None:
        problems.append(f"{inst.getName()} has an open scan pin")
        break
    drivers = [iterm for iterm in scan_input.getITerms() if iterm.isOutputSignal()]
    if drivers and drivers[0].getInst().getMaster().getName().startswith(("SDF", "DLL", "BUF", "INV")):
        stitched.append(inst)


# A scan input may reach its first flop through port and hold buffers
def reaches_scan_input(net, depth=12):
    for _ in range(depth):
        if net is None:
            return False
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if any(iterm.getMTerm().getName() == "SI" for iterm in loads):
            return True
        buffers = [iterm.getInst() for iterm in loads
                   if iterm.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if len(buffers) != 1:
            return False
        net = next((iterm.getNet() for iterm in buffers[0].getITerms() if iterm.isOutputSignal()), None)
    return False


chains = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")
          and reaches_scan_input(bterm.getNet())]
detail = f"{len(scan_flops)} scan flops, {len(plain)} plain"
if stitched or chains:
    if len(chains) != 8:
        problems.append(f"{len(chains)} chains start at a scan input, not 8")
    detail += f", {len(chains)} chains"
else:
    detail += ", chains not stitched yet"
check("scan: flops swapped" + (" and chains" if stitched or chains else ""), not problems and enable is not None,
      "; ".join(problems[:3]) or detail)

passed = sum(results)
print(f"check_floorplan: {passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) else 1)
