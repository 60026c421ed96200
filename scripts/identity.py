# ============================================================================
# identity.py : outline, pins, macros and grid of two databases compared
# ============================================================================

import collections
import os
import sys

import odb

SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}

if len(sys.argv) != 3:
    print("usage: openroad -python scripts/identity.py BASE.odb FINAL.odb")
    sys.exit(2)
base_path, final_path = sys.argv[1:3]


def unreadable(message):
    print(f"IDENTITY FAIL: {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        unreadable(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        unreadable(f"{path} holds no block")
    return chip.getBlock()


base = load(base_path)
final = load(final_path)
dbu = base.getDbUnitsPerMicron()
if final.getDbUnitsPerMicron() != dbu:
    unreadable(f"database units differ: {dbu} and {final.getDbUnitsPerMicron()} per um")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(value):
    if isinstance(value, int):
        return f"{value / dbu:.3f}"
    if isinstance(value, tuple):
        return "(" + " ".join(microns(item) for item in value) + ")"
    return str(value)


def describe(item):
    return " ".join(microns(value) for value in item)


# ============================================================================
# Records of one database
# ============================================================================
def outline(block):
    return {"die": rect(block.getDieArea()), "core": rect(block.getCoreArea())}


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = sorted(
            (box.getTechLayer().getName(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()
        )
        found[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), tuple(shapes))
    return found


def macros(block):
    return {
        inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        for inst in block.getInsts()
        if inst.getMaster().isBlock()
    }


def obstructions(block):
    return collections.Counter(
        (box.getTechLayer().getName(), rect(box)) for box in (item.getBBox() for item in block.getObstructions())
    )


def via_shapes(via):
    return tuple(sorted((box.getTechLayer().getName(), rect(box)) for box in via.getBoxes()))


# Vias count with their name, place and every box of their definition, so a
# redefined via shows even where its name is kept
def grid(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        return None
    shapes = collections.Counter()
    definitions = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                name = via.getName()
                if name not in definitions:
                    definitions[name] = via_shapes(via)
                shapes[("via", name, tuple(box.getViaXY()), box.getWireShapeType(), definitions[name])] += 1
            else:
                shapes[("wire", box.getTechLayer().getName(), rect(box), box.getWireShapeType())] += 1
    return net.getSigType(), shapes


# ============================================================================
# Comparison
# ============================================================================
differences = []
summary = []


def differ(message):
    differences.append(message)
    print(f"DIFF  {message}")


def compare_named(label, base_items, final_items):
    for name in sorted(base_items.keys() | final_items.keys()):
        if name not in final_items:
            differ(f"{label} {name}: only in base, {describe(base_items[name])}")
        elif name not in base_items:
            differ(f"{label} {name}: only in final, {describe(final_items[name])}")
        elif base_items[name] != final_items[name]:
            differ(f"{label} {name}: base {describe(base_items[name])}, final {describe(final_items[name])}")


def compare_counted(label, base_items, final_items):
    for item, count in sorted((base_items - final_items).items()):
        differ(f"{label}: only in base ({count}x) {describe(item[:4])}")
    for item, count in sorted((final_items - base_items).items()):
        differ(f"{label}: only in final ({count}x) {describe(item[:4])}")


# Outline
compare_named("outline", outline(base), outline(final))
summary.append(("outline", 2, "die and core area"))

# Pins, in the block's own order too
base_pins = pins(base)
final_pins = pins(final)
base_order = [bterm.getName() for bterm in base.getBTerms()]
final_order = [bterm.getName() for bterm in final.getBTerms()]
for index, (base_name, final_name) in enumerate(zip(base_order, final_order)):
    if base_name != final_name:
        differ(f"pin order: position {index} holds {base_name} in base, {final_name} in final")
compare_named("pin", base_pins, final_pins)
pin_shapes = sum(len(item[2]) for item in base_pins.values())
summary.append(("pins", len(base_pins), f"{pin_shapes} shapes, order"))

# Macros
base_macros = macros(base)
final_macros = macros(final)
compare_named("macro", base_macros, final_macros)
summary.append(("macros", len(base_macros), "master, location, orientation"))

# Obstructions
base_obstructions = obstructions(base)
compare_counted("obstruction", base_obstructions, obstructions(final))
summary.append(("obstructions", sum(base_obstructions.values()), "layer and rectangle"))

# Supply nets
for net_name, sig_type in SUPPLY_NETS.items():
    base_grid = grid(base, net_name)
    final_grid = grid(final, net_name)
    for path, found in ((base_path, base_grid), (final_path, final_grid)):
        if found is None:
            unreadable(f"{path} has no net {net_name}")
        if found[0] != sig_type:
            differ(f"net {net_name} is {found[0]} in {path}")
    compare_counted(f"grid {net_name}", base_grid[1], final_grid[1])
    vias = sum(count for item, count in base_grid[1].items() if item[0] == "via")
    wires = sum(base_grid[1].values()) - vias
    summary.append((f"grid {net_name}", wires + vias, f"{wires} wires, {vias} vias"))

# ============================================================================
# Verdict
# ============================================================================
print(f"base         {base_path}")
print(f"final        {final_path}")
for label, count, what in summary:
    print(f"{label:12s} {count:7d} compared  ({what})")
empty = [label for label, count, _ in summary if count == 0]
if empty:
    unreadable(f"nothing to compare in {', '.join(empty)}")
if differences:
    print(f"IDENTITY FAIL: {len(differences)} differences")
    sys.exit(1)
print("IDENTITY PASS")
