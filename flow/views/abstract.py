# ============================================================================
# abstract.py : M7 obstructions of the abstract around the bands
# ============================================================================

import os
import sys

import odb

raw_path, out_path = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["VIEW_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


# ============================================================================
# Bands and the M7 area between them
# ============================================================================
bands = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        bands.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not bands:
    raise SystemExit("no M7 band in the database")

# The die is cut into slabs at every band's lower and upper edge, and each
# slab is covered wherever no band crosses it
levels = sorted({die.yMin(), die.yMax()} | {y for band in bands for y in (band[1], band[3])})
levels = [y for y in levels if die.yMin() <= y <= die.yMax()]
covered = []
for low, high in zip(levels, levels[1:]):
    crossing = sorted((band[0], band[2]) for band in bands if band[1] < high and band[3] > low)
    x = die.xMin()
    for band_low, band_high in crossing:
        if band_low > x:
            covered.append((x, low, band_low, high))
        x = max(x, band_high)
    if x < die.xMax():
        covered.append((x, low, die.xMax(), high))

# Pieces of equal width in consecutive slabs are joined
merged = []
for rect in sorted(covered, key=lambda rect: (rect[0], rect[2], rect[1])):
    last = merged[-1] if merged else None
    if last and last[0] == rect[0] and last[2] == rect[2] and last[3] == rect[1]:
        merged[-1] = (last[0], last[1], last[2], rect[3])
    else:
        merged.append(rect)
m7_rects = [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in merged]

# ============================================================================
# Rewrite of the OBS statement
# ============================================================================
# Every M7 shape that the tool wrote, the bands and the block's own M7 metal
# alike, is replaced by the area between the bands
lines = open(raw_path).read().splitlines()
out = []
in_obstruction = False
skipping = False
written = False
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["END"]:
        if not written:
            out += ["    LAYER M7 ;"] + m7_rects
            written = True
        in_obstruction = False
        skipping = False
    elif in_obstruction and words[:1] == ["LAYER"]:
        skipping = words[1] == "M7"
        if skipping:
            out += [line] + m7_rects
            written = True
            continue
    if skipping:
        continue
    out.append(line)

if not written:
    raise SystemExit(f"{raw_path} has no OBS statement")
open(out_path, "w").write("\n".join(out) + "\n")
print(f"bands        {len(bands)}")
for rect in merged:
    print(f"m7 obs       {' '.join(microns(value) for value in rect)}")
