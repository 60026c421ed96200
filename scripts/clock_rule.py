# ============================================================================
# clock_rule.py : clock spacing rule, its nets and their routed spacing
# ============================================================================

import math
import os
import sys

import odb

RULE_NAME       = "clock_spacing"
RULE_LAYERS     = ("M4", "M5", "M6", "M7")
CORE_CLOCK_PORT = "clk_core"
TREE_MASTERS    = ("BUF", "INV", "CKINV")
BUCKET_UM       = 4.0
LISTED          = 20
USAGE           = "usage: openroad -python -no_splash -exit scripts/clock_rule.py DATABASE.odb [--multiple N]"

# File mark and raw opcodes of a patch
DATABASE_MARK   = b"EHTABDAN"
OPCODE_MASK     = 0x1F
RECT_OPCODE     = 14
OPERAND_OPCODE  = 11

# ============================================================================
# Arguments and database
# ============================================================================
arguments = sys.argv[1:]
multiple = None
if "--multiple" in arguments:
    index = arguments.index("--multiple")
    try:
        multiple = float(arguments[index + 1])
    except (IndexError, ValueError):
        print(USAGE)
        sys.exit(2)
    del arguments[index:index + 2]
if len(arguments) != 1 or arguments[0].startswith("-") or (multiple is not None and multiple <= 0):
    print(USAGE)
    sys.exit(2)
database = arguments[0]
results = []


def unreadable(message):
    print(f"CLOCK RULE FAIL: {message}")
    sys.exit(1)


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")


if not os.path.isfile(database):
    unreadable(f"cannot read {database}")
# The reader aborts on any other file
with open(database, "rb") as stream:
    if stream.read(len(DATABASE_MARK)) != DATABASE_MARK:
        unreadable(f"{database} is not an OpenDB database")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, database)
except Exception as error:
    unreadable(f"cannot read {database}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    unreadable(f"{database} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
print(f"database     {database}")


def microns(value):
    return f"{value / dbu:.3f}"


# ============================================================================
# Check 1: rule and its nets
# ============================================================================
# Rule spacing by layer
rule = block.findNonDefaultRule(RULE_NAME)
rule_spacing = {}
if rule is not None:
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > 0:
            rule_spacing[layer.getName()] = layer_rule.getSpacing()
minimum = {layer.getName(): layer.getSpacing() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
widened = [name for name in RULE_LAYERS if rule_spacing.get(name, 0) > minimum.get(name, 0)]
check(
    f"rule: {RULE_NAME} wider than the minimum on {RULE_LAYERS[0]} to {RULE_LAYERS[-1]}",
    rule is not None and len(widened) == len(RULE_LAYERS),
    "not in the block" if rule is None else ", ".join(
        f"{name} {rule_spacing[name]} ({rule_spacing[name] / minimum[name]:g}x)" for name in rule_spacing
    ) or "no spacing set",
)

# Classification as in flow/cts.tcl: a clock net, or the port's net, is a
# leaf once any input on it belongs to a macro or to a cell other than a
# buffer or inverter
core_port = block.findBTerm(CORE_CLOCK_PORT)
if core_port is None:
    unreadable(f"no port {CORE_CLOCK_PORT}")
core_net_id = core_port.getNet().getId() if core_port.getNet() else None

trunk_nets, leaf_nets, carrying = [], [], []
for net in block.getNets():
    if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE_NAME:
        carrying.append(net)
    if net.getSigType() != "CLOCK" and net.getId() != core_net_id:
        continue
    leaf = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or not master.getName().startswith(TREE_MASTERS):
            leaf = True
            break
    (leaf_nets if leaf else trunk_nets).append(net)

# Nets against the rule
carrying_ids = {net.getId() for net in carrying}
trunk_ids = {net.getId() for net in trunk_nets}
leaf_ids = {net.getId() for net in leaf_nets}
missing = [net.getName() for net in trunk_nets if net.getId() not in carrying_ids]
leaf_carrying = [net.getName() for net in leaf_nets if net.getId() in carrying_ids]
other_carrying = [net.getName() for net in carrying if net.getId() not in trunk_ids | leaf_ids]
check(
    "nets: trunk and branch nets on the rule",
    rule is not None and bool(trunk_nets) and not missing,
    f"{len(trunk_nets) - len(missing)} of {len(trunk_nets)}" + (f", without it: {', '.join(missing[:4])}" if missing else ""),
)
check(
    "nets: leaf nets on the default rule",
    bool(leaf_nets) and not leaf_carrying,
    f"{len(leaf_nets) - len(leaf_carrying)} of {len(leaf_nets)}"
    + (f", on the rule: {', '.join(leaf_carrying[:4])}" if leaf_carrying else ""),
)
check(
    "nets: rule on clock nets only",
    not other_carrying,
    f"{len(carrying)} nets carry it" + (f", not clock: {', '.join(other_carrying[:4])}" if other_carrying else ""),
)

# ============================================================================
# Shapes on the rule's layers
# ============================================================================
# Without the rule, the trunk nets are held to --multiple on the clock layers
if multiple is not None:
    layer_names = list(rule_spacing) if rule_spacing else list(RULE_LAYERS)
    required = {name: int(round(multiple * minimum[name])) for name in layer_names}
else:
    required = dict(rule_spacing)
rule_net_ids = trunk_ids | carrying_ids
via_cache = {}


def via_boxes(via):
    key = (type(via).__name__, via.getName())
    if key not in via_cache:
        via_cache[key] = [
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() in required
        ]
    return via_cache[key]


def placed_via(via, x, y, shapes):
    for name, x0, y0, x1, y1 in via_boxes(via):
        shapes.append((name, x0 + x, y0 + y, x1 + x, y1 + y))


# Metal and length of one wire
def wire_shapes(wire):
    shapes = []
    length = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.x(), path.point.y())
        while paths.getNextShape(piece):
            shape = piece.shape
            point = (piece.point.x(), piece.point.y())
            if shape.isVia():
                placed_via(shape.getTechVia() or shape.getVia(), point[0], point[1], shapes)
            else:
                name = shape.getTechLayer().getName()
                if name in required:
                    shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    length[name] = length.get(name, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point

    # Patches: the path iterator skips them, and the decoder's rectangle
    # reaches Python without its offsets, which are read from the raw opcodes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = []
    layer = None
    point = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            point = None
        elif operation == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint()[:2])
        elif operation == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getId() == bottom.getId() else bottom
        elif operation == odb.dbWireDecoder.RECT:
            if layer is None or point is None:
                raise ValueError("patch without a point")
            patches.append((layer.getName(), point))
        operation = decoder.next()
    if patches:
        opcodes = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
        if len(opcodes) != len(patches):
            raise ValueError(f"{len(patches)} patches decoded, {len(opcodes)} in the opcodes")
        for (name, (x, y)), index in zip(patches, opcodes):
            if any(wire.getOpcode(index + step) & OPCODE_MASK != OPERAND_OPCODE for step in (1, 2, 3)):
                raise ValueError("patch without its offsets")
            if name in required:
                dx1, dy1, dx2, dy2 = (wire.getData(index + step) for step in range(4))
                shapes.append((name, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
    return shapes, length


# Bloated rule shapes by bucket
bucket = int(BUCKET_UM * dbu)
rule_shapes = []
grid = {}
rule_length = {name: 0 for name in required}
unrouted = []
undecoded = []
decoded = {}
for net in block.getNets():
    if net.getWire() is None:
        if net.getId() in rule_net_ids:
            unrouted.append(net.getName())
        continue
    if not required:
        continue
    try:
        shapes, net_length = wire_shapes(net.getWire())
    except Exception as error:
        undecoded.append(f"{net.getName()} ({error})")
        continue
    decoded[net.getId()] = (net.getName(), shapes)
    if net.getId() not in rule_net_ids:
        continue
    for name, value in net_length.items():
        rule_length[name] += value
    for name, x0, y0, x1, y1 in shapes:
        spacing = required[name]
        index = len(rule_shapes)
        rule_shapes.append((net.getId(), net.getName(), name, x0, y0, x1, y1))
        for column in range((x0 - spacing) // bucket, (x1 + spacing) // bucket + 1):
            for row in range((y0 - spacing) // bucket, (y1 + spacing) // bucket + 1):
                grid.setdefault((name, column, row), []).append(index)

check(
    "routing: rule nets routed",
    bool(rule_net_ids) and not unrouted,
    f"{len(rule_net_ids) - len(unrouted)} of {len(rule_net_ids)}" + (f", unrouted: {', '.join(unrouted[:4])}" if unrouted else ""),
)
if undecoded:
    check("routing: wires decoded", False, f"{len(undecoded)} not: {'; '.join(undecoded[:4])}")

# ============================================================================
# Check 2: spacing to every other shape
# ============================================================================
# Shapes whose projections overlap are measured edge to edge, and shapes
# that face each other only at a corner along the diagonal, as the kit's
# spacing rules measure them
nearby = {name: 0 for name in required}
violations = {}


# One violation per shape of another net and rule net, at its closest
# rule shape, and one per place where several shapes of that net meet
def test(shapes, net_id, label):
    for name, x0, y0, x1, y1 in shapes:
        spacing = required.get(name)
        if spacing is None:
            continue
        tested = set()
        closest = {}
        for column in range(x0 // bucket, x1 // bucket + 1):
            for row in range(y0 // bucket, y1 // bucket + 1):
                for index in grid.get((name, column, row), ()):
                    if index in tested:
                        continue
                    tested.add(index)
                    rule_net, rule_name, _, rx0, ry0, rx1, ry1 = rule_shapes[index]
                    # Pairs of two rule nets count once
                    if rule_net == net_id or (net_id in rule_net_ids and net_id < rule_net):
                        continue
                    if x0 < rx1 + spacing and x1 > rx0 - spacing and y0 < ry1 + spacing and y1 > ry0 - spacing:
                        gap_x = max(x0 - rx1, rx0 - x1, 0)
                        gap_y = max(y0 - ry1, ry0 - y1, 0)
                        if math.hypot(gap_x, gap_y) >= spacing:
                            continue
                        centre = ((max(x0, rx0 - spacing) + min(x1, rx1 + spacing)) // 2,
                                  (max(y0, ry0 - spacing) + min(y1, ry1 + spacing)) // 2)
                        found = (name, rule_name, label, centre, gap_x, gap_y, spacing)
                        if rule_net not in closest or math.hypot(gap_x, gap_y) < math.hypot(*closest[rule_net][4:6]):
                            closest[rule_net] = found
        for found in closest.values():
            place = found[:4]
            if place not in violations or math.hypot(*found[4:6]) < math.hypot(*violations[place][4:6]):
                violations[place] = found
        if tested:
            nearby[name] += 1


if required:
    for net_id, (net_name, shapes) in decoded.items():
        test(shapes, net_id, net_name)

    # Special wires
    for net in block.getNets():
        for swire in net.getSWires():
            shapes = []
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    placed_via(box.getBlockVia() or box.getTechVia(), x, y, shapes)
                elif box.getTechLayer().getName() in required:
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            test(shapes, net.getId(), f"{net.getName()} (special)")

    # Pins and obstructions of placed cells
    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            master_shapes[master.getName()] = [
                (mterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                if box.getTechLayer() is not None and box.getTechLayer().getName() in required
            ] + [
                (None, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in master.getObstructions()
                if box.getTechLayer() is not None and box.getTechLayer().getName() in required
            ]
        if not master_shapes[master.getName()] or not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for mterm, name, x0, y0, x1, y1 in master_shapes[master.getName()]:
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shape = [(name, xs[0], ys[0], xs[1], ys[1])]
            if mterm is None:
                test(shape, None, f"obstruction of {inst.getName()}")
            else:
                pin_net = inst.findITerm(mterm).getNet()
                test(shape, pin_net.getId() if pin_net else None,
                     f"{inst.getName()}/{mterm} ({pin_net.getName() if pin_net else 'open'})")

    # Ports
    for bterm in block.getBTerms():
        shapes = [
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() in required
        ]
        port_net = bterm.getNet()
        test(shapes, port_net.getId() if port_net else None, f"port {bterm.getName()}")

shape_counts = {name: sum(1 for shape in rule_shapes if shape[2] == name) for name in required}
violations = list(violations.values())
violation_counts = {name: sum(1 for item in violations if item[0] == name) for name in required}
source = f"{multiple:g} times the minimum" if multiple is not None else f"rule {RULE_NAME}"
if not required:
    check("spacing: rule nets clear of other shapes", False, "no rule spacing to hold the nets to")
else:
    check(
        f"spacing: rule nets clear of other shapes at {source}",
        bool(rule_shapes) and not violations and not undecoded,
        f"{len(rule_shapes)} shapes checked, {len(violations)} too close" if rule_shapes else "no rule net shape to check",
    )

# ============================================================================
# Report
# ============================================================================
print(f"nets         {len(trunk_nets)} trunk and branch, {len(leaf_nets)} leaf, {len(carrying)} on {RULE_NAME}")
if required:
    print(f"{'layer':6s} {'spacing um':>10s} {'length um':>10s} {'shapes':>7s} {'nearby':>7s} {'violations':>10s}")
    for name in required:
        print(f"{name:6s} {microns(required[name]):>10s} {rule_length[name] / dbu:10.1f} {shape_counts[name]:7d} "
              f"{nearby[name]:7d} {violation_counts[name]:10d}")
    print(f"{'total':6s} {'':10s} {sum(rule_length.values()) / dbu:10.1f} {len(rule_shapes):7d} "
          f"{sum(nearby.values()):7d} {len(violations):10d}")
for name, rule_name, label, (x, y), gap_x, gap_y, spacing in sorted(
        violations, key=lambda item: (math.hypot(item[4], item[5]), item[0]))[:LISTED]:
    corner = " at a corner" if gap_x and gap_y else ""
    print(f"VIOLATION  {name} {rule_name} to {label} at ({microns(x)}, {microns(y)}): "
          f"{microns(math.hypot(gap_x, gap_y))} um{corner}, {microns(spacing)} required")
if len(violations) > LISTED:
    print(f"... {len(violations) - LISTED} more")

# Verdict
if all(results):
    print("CLOCK RULE PASS")
    sys.exit(0)
print(f"CLOCK RULE FAIL: {results.count(False)} of {len(results)} checks")
sys.exit(1)
