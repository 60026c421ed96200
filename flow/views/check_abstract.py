# ============================================================================
# check_abstract.py : LEF abstract read back against the database
# ============================================================================

import os
import sys

import odb

abstract_path, metal_path = sys.argv[1:3]
design = os.environ["DESIGN"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


for path in (abstract_path, metal_path, os.environ["VIEW_DB"], os.environ["TECH_LEF"]):
    if not os.path.isfile(path):
        raise SystemExit(f"ABSTRACT CHECK FAIL: cannot read {path}")

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["VIEW_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def read_master(path):
    lef = odb.dbDatabase.create()
    odb.read_lef(lef, os.environ["TECH_LEF"])
    odb.read_lef(lef, path)
    master = lef.findMaster(design)
    if master is None:
        raise SystemExit(f"ABSTRACT CHECK FAIL: {path} holds no macro {design}")
    return master


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def text(rect):
    return " ".join(f"{value / dbu:.3f}" for value in rect)


def obstructions(master, layer_name):
    return [box_of(box) for box in master.getObstructions() if box.getTechLayer().getName() == layer_name]


# ============================================================================
# Everything in the file was read
# ============================================================================
# The reader skips shapes on layers it does not know, with a warning only
def obstruction_rects_in_text(path):
    count = 0
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] in (["RECT"], ["POLYGON"]):
            count += 1
    return count


master = read_master(abstract_path)
metal = read_master(metal_path)
for path, read in ((abstract_path, master), (metal_path, metal)):
    expected = obstruction_rects_in_text(path)
    found = len(list(read.getObstructions()))
    print(f"read         {os.path.basename(path)}: {found} of {expected} obstruction shapes")
    if found != expected:
        fail(f"{path}: {expected - found} obstruction shapes not read")

# ============================================================================
# Outline and pins
# ============================================================================
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    fail(f"size {master.getWidth() / dbu} x {master.getHeight() / dbu} um, die {die.dx() / dbu} x {die.dy() / dbu} um")


def pin_shapes(shapes):
    return sorted((layer, (rect[0] - die.xMin(), rect[1] - die.yMin(), rect[2] - die.xMin(), rect[3] - die.yMin()))
                  for layer, rect in shapes)


terms = {mterm.getName(): mterm for mterm in master.getMTerms()}
matched = 0
for bterm in block.getBTerms():
    mterm = terms.pop(bterm.getName(), None)
    if mterm is None:
        fail(f"pin {bterm.getName()} is missing")
        continue
    expected = pin_shapes((box.getTechLayer().getName(), box_of(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes())
    found = sorted((box.getTechLayer().getName(), box_of(box)) for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if expected != found:
        fail(f"pin {bterm.getName()}: shapes differ from the database")
    else:
        matched += 1
for name in terms:
    fail(f"pin {name} is not a port of the database")
print(f"pins         {matched} of {len(list(block.getBTerms()))} with the database's shapes")

for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"supply pin {name} is missing")
        continue
    layers = sorted({box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()})
    shapes = sum(len(list(mpin.getGeometry())) for mpin in mterm.getMPins())
    print(f"supply       {name} {mterm.getSigType()}, {shapes} shapes on {' '.join(layers) or 'no layer'}")
    if mterm.getSigType() != use or layers != ["M9"]:
        fail(f"supply pin {name} must be {use} on M9 alone")

# ============================================================================
# M7: bands open, the rest covered
# ============================================================================
bands = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        x_low, y_low, x_high, y_high = box_of(box)
        bands.append((x_low - die.xMin(), y_low - die.yMin(), x_high - die.xMin(), y_high - die.yMin()))
if not bands:
    fail("the database has no M7 band")
outline = (0, 0, die.dx(), die.dy())
m7 = obstructions(master, "M7")
print(f"m7           {len(bands)} bands, {len(m7)} obstruction shapes")

for band in bands:
    blocking = [rect for rect in m7 if overlap(rect, band)]
    print(f"band         {text(band)}  {'obstructed' if blocking else 'open'}")
    for rect in blocking:
        fail(f"M7 obstruction {text(rect)} lies in the band {text(band)}")

# Cells between all edges are either in a band or under an obstruction
xs = sorted({x for rect in bands + m7 + [outline] for x in (rect[0], rect[2]) if 0 <= x <= die.dx()})
ys = sorted({y for rect in bands + m7 + [outline] for y in (rect[1], rect[3]) if 0 <= y <= die.dy()})
open_area = 0
open_cells = []
for x_low, x_high in zip(xs, xs[1:]):
    for y_low, y_high in zip(ys, ys[1:]):
        cell = (x_low, y_low, x_high, y_high)
        if any(overlap(cell, rect) for rect in bands + m7):
            continue
        open_area += (x_high - x_low) * (y_high - y_low)
        open_cells.append(cell)
print(f"uncovered    {open_area / dbu / dbu:.3f} um2 of M7 outside the bands")
if open_cells:
    fail(f"{open_area / dbu / dbu:.3f} um2 of M7 outside the bands is not obstructed, in {len(open_cells)} pieces")
    for cell in open_cells[:10]:
        print(f"      open {text(cell)}")

# ============================================================================
# The block draws no M7 in a band
# ============================================================================
drawn = obstructions(metal, "M7")
intruding = [(rect, band) for rect in drawn for band in bands if overlap(rect, band)]
print(f"block m7     {len(drawn)} shapes, {len(intruding)} in a band")
for rect, band in intruding:
    fail(f"the block's M7 {text(rect)} lies in the band {text(band)}")

if failures:
    print(f"ABSTRACT CHECK FAIL: {len(failures)} findings")
    sys.exit(1)
print("ABSTRACT CHECK PASS")
