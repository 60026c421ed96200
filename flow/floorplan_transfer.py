# ============================================================================
# floorplan_transfer.py : base floorplan onto the final netlist
# ============================================================================

import collections
import os

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
base_path = os.environ["BASE_FLOORPLAN"]
tap_name = os.environ["TAP_CELL"]
supply_types = ("POWER", "GROUND")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_netlist.odb")
block = design.getBlock()
db = block.getDataBase()
layers = block.getTech()

if not os.path.isfile(base_path):
    raise SystemExit(f"no base floorplan at {base_path}")
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base_path)
if base_db.getChip() is None or base_db.getChip().getBlock() is None:
    raise SystemExit(f"{base_path} holds no block")
base = base_db.getChip().getBlock()


def stop(problems, what):
    if problems:
        raise SystemExit(f"{what}:\n  " + "\n  ".join(problem[:300] for problem in problems[:20]))


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layer(base_layer):
    found = layers.findLayer(base_layer.getName())
    if found is None:
        raise SystemExit(f"layer {base_layer.getName()} of the base is not in the final technology")
    return found


# Tcl errors come back as text from evalTclString, so each command is caught
# in Tcl and its status returned with it
def tcl(command):
    status, message = design.evalTclString(f"list [catch {{{command}}} message] $message").split(" ", 1)
    if status != "0":
        raise SystemExit(f"{command.split()[0]} failed: {message}")


# ============================================================================
# Netlist without a floorplan
# ============================================================================
if block.getDbUnitsPerMicron() != base.getDbUnitsPerMicron():
    raise SystemExit(f"database units differ: base {base.getDbUnitsPerMicron()}, final {block.getDbUnitsPerMicron()}")
present = []
if block.getDieArea().area() or block.getCoreArea().area():
    present.append("an outline")
for label, items in (
    ("rows", block.getRows()),
    ("track grids", block.getTrackGrids()),
    ("obstructions", block.getObstructions()),
    ("blockages", block.getBlockages()),
    ("vias", block.getVias()),
    ("global connections", block.getGlobalConnects()),
):
    if len(list(items)):
        present.append(label)
if any(bterm.getBPins() for bterm in block.getBTerms()):
    present.append("pin shapes")
if any(net.getSWires() or net.getSigType() in supply_types for net in block.getNets()):
    present.append("supply nets")
if any(inst.isPlaced() for inst in block.getInsts()):
    present.append("placed instances")
stop(present, f"{build}/2_1_netlist.odb already holds a floorplan")

# ============================================================================
# Outline and rows
# ============================================================================
# The base core area was taken from its rows before the taps cut them, so it
# is copied point for point rather than computed again
block.setDieArea(base.getDieAreaPolygon())
block.setCoreArea(base.getCoreAreaPolygon())

sites = {site.getName(): site for lib in db.getLibs() for site in lib.getSites()}
for row in base.getRows():
    site = sites.get(row.getSite().getName())
    if site is None:
        raise SystemExit(f"site {row.getSite().getName()} of row {row.getName()} is not in the final libraries")
    x, y = row.getOrigin()
    odb.dbRow_create(
        block, row.getName(), site, x, y, row.getOrient(), row.getDirection(), row.getSiteCount(), row.getSpacing()
    )

# ============================================================================
# Routing tracks
# ============================================================================
# The Python API gives no track mask, so only single-mask layers are copied
for grid in base.getTrackGrids():
    target = layer(grid.getTechLayer())
    if target.getNumMasks() > 1:
        raise SystemExit(f"tracks of {target.getName()} carry masks, which are not transferred")
    copy = odb.dbTrackGrid_create(block, target)
    for index in range(grid.getNumGridPatternsX()):
        copy.addGridPatternX(*grid.getGridPatternX(index))
    for index in range(grid.getNumGridPatternsY()):
        copy.addGridPatternY(*grid.getGridPatternY(index))


# ============================================================================
# Signal pins
# ============================================================================
# A new pin shape goes to the head of the pin's list, so the shapes are
# created last first to keep the base order, in which the first is the pin's
# location
def copy_pins(source, target):
    for pin in source.getBPins():
        copy = odb.dbBPin_create(target)
        for box in reversed(list(pin.getBoxes())):
            if box.isVia():
                raise SystemExit(f"pin {source.getName()} has a via shape, which is not transferred")
            odb.dbBox_create(copy, layer(box.getTechLayer()), *rect(box))
        copy.setPlacementStatus(pin.getPlacementStatus())
        if pin.hasEffectiveWidth():
            copy.setEffectiveWidth(pin.getEffectiveWidth())
        if pin.hasMinSpacing():
            copy.setMinSpacing(pin.getMinSpacing())


base_ports = {bterm.getName(): bterm for bterm in base.getBTerms() if bterm.getSigType() not in supply_types}
final_ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
mismatched = [f"port {name} is only in the base" for name in sorted(base_ports.keys() - final_ports.keys())]
mismatched += [f"port {name} is only in the final" for name in sorted(final_ports.keys() - base_ports.keys())]
for name in sorted(base_ports.keys() & final_ports.keys()):
    source, target = base_ports[name], final_ports[name]
    if (source.getIoType(), source.getSigType()) != (target.getIoType(), target.getSigType()):
        mismatched.append(
            f"port {name} is {source.getIoType()} {source.getSigType()} in the base,"
            f" {target.getIoType()} {target.getSigType()} in the final"
        )
stop(mismatched, "the ports of the final differ from the base")
for name, source in base_ports.items():
    copy_pins(source, final_ports[name])

# ============================================================================
# Macros
# ============================================================================
base_macros = {inst.getName(): inst for inst in base.getInsts() if inst.getMaster().isBlock()}
final_macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
mismatched = [f"macro {name} is only in the base" for name in sorted(base_macros.keys() - final_macros.keys())]
mismatched += [f"macro {name} is only in the final" for name in sorted(final_macros.keys() - base_macros.keys())]
for name in sorted(base_macros.keys() & final_macros.keys()):
    base_master = base_macros[name].getMaster().getName()
    final_master = final_macros[name].getMaster().getName()
    if base_master != final_master:
        mismatched.append(f"macro {name} is a {base_master} in the base, a {final_master} in the final")
stop(mismatched, "the macros of the final differ from the base")

# Orientation first, since the location is that of the turned outline
for name, source in base_macros.items():
    target = final_macros[name]
    target.setOrient(source.getOrient())
    target.setLocation(*source.getLocation())
    target.setPlacementStatus(source.getPlacementStatus())
    halo = source.getHalo()
    if halo is not None:
        target.setHalo(*rect(halo), halo.isSoft())


# ============================================================================
# Obstructions and blockages
# ============================================================================
def owner(item):
    inst = item.getInstance()
    if inst is None:
        return None
    found = block.findInst(inst.getName())
    if found is None:
        raise SystemExit(f"instance {inst.getName()} that owns a base blockage is not in the final")
    return found


for obstruction in base.getObstructions():
    box = obstruction.getBBox()
    arguments = [block, layer(box.getTechLayer()), *rect(box)]
    if owner(obstruction) is not None:
        arguments.append(owner(obstruction))
    copy = odb.dbObstruction_create(*arguments)
    if obstruction.isSlotObstruction():
        copy.setSlotObstruction()
    if obstruction.isFillObstruction():
        copy.setFillObstruction()
    if obstruction.isExceptPGNetsObstruction():
        copy.setExceptPGNetsObstruction()
    if obstruction.isPushedDown():
        copy.setPushedDown()
    if obstruction.hasEffectiveWidth():
        copy.setEffectiveWidth(obstruction.getEffectiveWidth())
    if obstruction.hasMinSpacing():
        copy.setMinSpacing(obstruction.getMinSpacing())
    copy.setIsSystemReserved(obstruction.isSystemReserved())

for blockage in base.getBlockages():
    arguments = [block, *rect(blockage.getBBox())]
    if owner(blockage) is not None:
        arguments.append(owner(blockage))
    copy = odb.dbBlockage_create(*arguments)
    if blockage.isSoft():
        copy.setSoft()
    if blockage.getMaxDensity():
        copy.setMaxDensity(blockage.getMaxDensity())
    if blockage.isPushedDown():
        copy.setPushedDown()
    copy.setIsSystemReserved(blockage.isSystemReserved())

# ============================================================================
# Taps
# ============================================================================
# Before placement the base holds no placed cell but its macros and taps,
# and anything else placed would be lost
tap_master = db.findMaster(tap_name)
if tap_master is None:
    raise SystemExit(f"tap cell {tap_name} is not in the final libraries")
taps = [inst for inst in base.getInsts() if inst.getMaster().getName() == tap_name]
if not taps:
    raise SystemExit(f"the base holds no {tap_name}")
stray = [
    f"{inst.getName()} ({inst.getMaster().getName()}, {inst.getPlacementStatus()})"
    for inst in base.getInsts()
    if inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getName() != tap_name
]
stop(stray, "placed cells of the base that are neither macros nor taps")
stop([tap.getName() for tap in taps if block.findInst(tap.getName())], "tap names already used in the final")

for tap in taps:
    copy = odb.dbInst_create(block, tap_master, tap.getName())
    copy.setOrient(tap.getOrient())
    copy.setLocation(*tap.getLocation())
    copy.setPlacementStatus(tap.getPlacementStatus())
    copy.setSourceType(tap.getSourceType())

# ============================================================================
# Supply nets and pins
# ============================================================================
stop(
    [net.getName() for net in base.getNets() if net.getSWires() and net.getSigType() not in supply_types],
    "base signal nets with special wires, which are not transferred",
)
supplies = {}
for net in base.getNets():
    if net.getSigType() not in supply_types:
        continue
    if block.findNet(net.getName()):
        raise SystemExit(f"the final netlist already holds a net {net.getName()}")
    copy = odb.dbNet_create(block, net.getName())
    copy.setSigType(net.getSigType())
    if net.isSpecial():
        copy.setSpecial()
    if net.isWildConnected():
        copy.setWildConnected()
    copy.setWireType(net.getWireType())
    supplies[net.getName()] = copy
if not supplies:
    raise SystemExit("the base holds no supply net")

for bterm in base.getBTerms():
    if bterm.getSigType() not in supply_types:
        continue
    copy = odb.dbBTerm_create(supplies[bterm.getNet().getName()], bterm.getName())
    copy.setIoType(bterm.getIoType())
    copy.setSigType(bterm.getSigType())
    if bterm.isSpecial():
        copy.setSpecial()
    copy_pins(bterm, copy)


# ============================================================================
# Grid vias
# ============================================================================
# Generated vias belong to the base block, so each is defined again in the
# final block from its parameters before any shape refers to it
def via_shapes(via):
    return sorted((box.getTechLayer().getName(), rect(box)) for box in via.getBoxes())


def copy_params(source):
    params = odb.dbViaParams()
    for field in (
        "XCutSize", "YCutSize", "XCutSpacing", "YCutSpacing", "XTopEnclosure", "YTopEnclosure",
        "XBottomEnclosure", "YBottomEnclosure", "NumCutRows", "NumCutCols", "XOrigin", "YOrigin",
        "XTopOffset", "YTopOffset", "XBottomOffset", "YBottomOffset",
    ):
        getattr(params, f"set{field}")(getattr(source, f"get{field}")())
    params.setBottomLayer(layer(source.getBottomLayer()))
    params.setCutLayer(layer(source.getCutLayer()))
    params.setTopLayer(layer(source.getTopLayer()))
    return params


vias = {}
for via in base.getVias():
    if via.getTechVia() is not None or via.getBlockVia() is not None or via.isViaRotated():
        raise SystemExit(f"via {via.getName()} is a turned copy of another via, which is not transferred")
    if block.findVia(via.getName()):
        raise SystemExit(f"the final block already defines a via {via.getName()}")
    copy = odb.dbVia_create(block, via.getName())
    if via.hasParams():
        copy.setViaParams(copy_params(via.getViaParams()))
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, layer(box.getTechLayer()), *rect(box))
    rule = via.getViaGenerateRule()
    if rule is not None:
        found = layers.findViaGenerateRule(rule.getName())
        if found is None:
            raise SystemExit(f"via rule {rule.getName()} of via {via.getName()} is not in the final technology")
        copy.setViaGenerateRule(found)
    if via.getPattern():
        copy.setPattern(via.getPattern())
    if via.isDefault():
        copy.setDefault(True)
    if via_shapes(copy) != via_shapes(via):
        raise SystemExit(f"via {via.getName()} came out with other shapes than in the base")
    vias[via.getName()] = copy


def via_of(box):
    if box.getBlockVia() is not None:
        return vias[box.getBlockVia().getName()]
    found = layers.findVia(box.getTechVia().getName())
    if found is None:
        raise SystemExit(f"via {box.getTechVia().getName()} is not in the final technology")
    return found


# ============================================================================
# Power grid
# ============================================================================
# Shapes are created last first too, for the order of the base
for name, copy in supplies.items():
    for swire in base.findNet(name).getSWires():
        if swire.getShield() is not None:
            raise SystemExit(f"a special wire of {name} shields {swire.getShield().getName()}, which is not transferred")
        wire = odb.dbSWire_create(copy, swire.getWireType())
        for box in reversed(list(swire.getWires())):
            if box.isVia():
                shape = odb.dbSBox_create(wire, via_of(box), *box.getViaXY(), box.getWireShapeType())
            else:
                shape = odb.dbSBox_create(
                    wire, layer(box.getTechLayer()), *rect(box), box.getWireShapeType(), box.getDirection()
                )
            if box.getLayerMask():
                shape.setLayerMask(box.getLayerMask())
            if box.hasViaLayerMasks():
                shape.setViaLayerMask(box.getViaBottomLayerMask(), box.getViaCutLayerMask(), box.getViaTopLayerMask())
            if box.getDesignRuleWidth() >= 0:
                shape.setDesignRuleWidth(box.getDesignRuleWidth())

# ============================================================================
# Global connections
# ============================================================================
# The base rules are applied to every instance, the new cells and taps too
rules = list(base.getGlobalConnects())
if not rules:
    raise SystemExit("the base holds no global connection")
for rule in rules:
    if rule.getRegion() is not None:
        raise SystemExit(f"the global connection of {rule.getNet().getName()} is bound to a region, which is not transferred")
    kind = {"POWER": "-power", "GROUND": "-ground"}.get(rule.getNet().getSigType(), "")
    tcl(
        f"add_global_connection -net {{{rule.getNet().getName()}}} -inst_pattern {{{rule.getInstPattern()}}}"
        f" -pin_pattern {{{rule.getPinPattern()}}} {kind}"
    )
tcl("global_connect")

open_supplies = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in supply_types and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
            open_supplies.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
stop(open_supplies, f"{len(open_supplies)} supply pins are not on their supply net")

# ============================================================================
# Check against the base
# ============================================================================
def records(source):
    found = collections.defaultdict(collections.Counter)
    for label, polygon in (("die", source.getDieAreaPolygon()), ("core", source.getCoreAreaPolygon())):
        found["outline"][(label, tuple((point.x(), point.y()) for point in polygon.getPoints()))] += 1
    for row in source.getRows():
        found["rows"][(row.getName(), row.getSite().getName(), tuple(row.getOrigin()), row.getOrient(),
                       row.getDirection(), row.getSiteCount(), row.getSpacing())] += 1
    for grid in source.getTrackGrids():
        patterns = [grid.getGridPatternX(k) for k in range(grid.getNumGridPatternsX())]
        patterns += [grid.getGridPatternY(k) for k in range(grid.getNumGridPatternsY())]
        found["tracks"][(grid.getTechLayer().getName(), grid.getNumGridPatternsX(), tuple(map(tuple, patterns)))] += 1
    for bterm in source.getBTerms():
        for pin in bterm.getBPins():
            shapes = tuple((box.getTechLayer().getName(), rect(box)) for box in pin.getBoxes())
            found["pins"][(bterm.getName(), bterm.getIoType(), bterm.getSigType(), pin.getPlacementStatus(), shapes)] += 1
    for inst in source.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() == tap_name:
            halo = inst.getHalo()
            found["macros" if master.isBlock() else "taps"][(
                inst.getName(), master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                inst.getPlacementStatus(), inst.getSourceType() if not master.isBlock() else "",
                rect(halo) + (halo.isSoft(),) if halo else None,
            )] += 1
    for obstruction in source.getObstructions():
        box = obstruction.getBBox()
        found["obstructions"][(box.getTechLayer().getName(), rect(box), obstruction.isPushedDown())] += 1
    for blockage in source.getBlockages():
        found["blockages"][(rect(blockage.getBBox()), blockage.isSoft(), blockage.getMaxDensity())] += 1
    for via in source.getVias():
        found["vias"][(via.getName(), tuple(via_shapes(via)))] += 1
    for rule in source.getGlobalConnects():
        found["connections"][(rule.getNet().getName(), rule.getInstPattern(), rule.getPinPattern())] += 1
    order = {}
    for name in supplies:
        net = source.findNet(name)
        order[name] = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    shape = ("via", via.getName(), tuple(box.getViaXY()))
                else:
                    shape = ("wire", box.getTechLayer().getName(), rect(box), box.getDirection())
                found[f"grid {name}"][(swire.getWireType(), box.getWireShapeType()) + shape] += 1
                order[name].append(shape)
    return found, order


base_records, base_order = records(base)
final_records, final_order = records(block)
differences = []
for name in supplies:
    moved = [k for k, pair in enumerate(zip(base_order[name], final_order[name])) if pair[0] != pair[1]]
    if moved:
        differences.append(f"grid {name}: {len(moved)} shapes in another place of the list than in the base, first at {moved[0]}")
for label in sorted(base_records.keys() | final_records.keys()):
    for item in (base_records[label] - final_records[label]):
        differences.append(f"{label}: only in the base {item}")
    for item in (final_records[label] - base_records[label]):
        differences.append(f"{label}: only in the final {item}")
stop(differences, f"{len(differences)} differences between the transferred floorplan and the base")

# ============================================================================
# Every supply shape and pin on the grid
# ============================================================================
for name in supplies:
    tcl(f"check_power_grid -net {name}")

# ============================================================================
# Report
# ============================================================================
for label in sorted(base_records):
    print(f"{label:13s}{sum(base_records[label].values()):7d} as in {base_path}")
added = len([inst for inst in block.getInsts() if not inst.getMaster().isBlock()]) - len(taps)
print(f"{'cells':13s}{added:7d} of the final netlist, unplaced")

design.writeDb(f"{build}/2_floorplan.odb")
