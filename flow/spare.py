# ============================================================================
# spare.py : spare-cell clusters added to release 1.1 of the base
# ============================================================================

import math
import os
import re

import odb

from routed_edit import RoutedEdit

build = os.environ["BUILD"]
output_db = f"{build}/8_1_spare.odb"

stage = RoutedEdit("spare", os.environ["SPARE_START"], f"{build}/reports/8_1_spare.txt")
block, db, dbu = stage.block, stage.db, stage.dbu
note, fail, run, tcl = stage.note, stage.fail, stage.run, stage.tcl

stage.timing()
run("remove_fillers")
stage.start_routing()

# ============================================================================
# Cluster
# ============================================================================
# Kind, master and the tie that holds its inputs. A NAND-like input is held
# high and a NOR-like one low, so that every output sits at a fixed level.
CLUSTER = [
    ("nand3", "NAND3x1", "high"), ("nand3", "NAND3x1", "high"),
    ("nor3", "NOR3x1", "low"), ("nor3", "NOR3x1", "low"),
    ("nand2", "NAND2x1", "high"), ("nand2", "NAND2x1", "high"),
    ("nor2", "NOR2x1", "low"), ("nor2", "NOR2x1", "low"),
    ("aoi21", "AOI21x1", "low"), ("oai21", "OAI21x1", "high"),
    ("xor2", "XOR2x1", "low"),
    ("inv", "INVx1", "low"), ("inv", "INVx1", "low"),
    ("buf", "BUFx2", "low"),
    ("tie_high", "TIEHIx1", None), ("tie_low", "TIELOx1", None),
]
SUFFIX = "_ASAP7_75t_L"
PITCH_UM = float(os.environ["SPARE_PITCH"])
DENSE_UNITS = [entry.rsplit("@", 1) for entry in os.environ["SPARE_DENSE_UNITS"].split()]
SEARCH_UM = 8.0

masters = {}
for kind, name, tie in CLUSTER:
    master = db.findMaster(name + SUFFIX)
    if master is None:
        fail(f"no master {name}{SUFFIX}")
    masters[name] = master
cluster_width = sum(masters[name].getWidth() for kind, name, tie in CLUSTER)
cluster_area = sum(masters[name].getWidth() * masters[name].getHeight() for kind, name, tie in CLUSTER) / dbu / dbu

# ============================================================================
# Free sites
# ============================================================================
# Occupied spans of each row, from every cell left after the fill was taken
# out. A spare keeps one site from any cell of release 1.1, so that pin
# access of both is as the detailed placer would leave it.
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
# Macros split the rows, so one y holds several row segments
occupied = {index: [] for index in range(len(rows))}
rows_at = {}
for index, row in enumerate(rows):
    rows_at.setdefault(row.getOrigin()[1], []).append(index)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), row_height):
        for index in rows_at.get(y, []):
            row_box = rows[index].getBBox()
            if box.xMin() < row_box.xMax() and row_box.xMin() < box.xMax():
                occupied[index].append((box.xMin() - site_width, box.xMax() + site_width))
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    for index, row in enumerate(rows):
        if box.yMin() < row.getOrigin()[1] + row_height and row.getOrigin()[1] < box.yMax():
            occupied[index].append((box.xMin() - site_width, box.xMax() + site_width))
for index in occupied:
    occupied[index].sort()


def row_span(row):
    box = row.getBBox()
    return box.xMin(), box.xMax()


def gaps(index):
    low, high = row_span(rows[index])
    result = []
    cursor = low
    for left, right in occupied[index]:
        if left > cursor:
            result.append((cursor, left))
        cursor = max(cursor, right)
    if high > cursor:
        result.append((cursor, high))
    return result


def nearest_run(x, y, width):
    """Left edge and row of the nearest run of free sites that takes the
    width, with its middle within SEARCH_UM of (x, y) in each direction."""
    best = None
    reach = int(SEARCH_UM * dbu)
    for index, row in enumerate(rows):
        row_y = row.getOrigin()[1]
        if abs(row_y + row_height // 2 - y) > reach:
            continue
        origin_x = row.getOrigin()[0]
        for left, right in gaps(index):
            if right - left < width:
                continue
            want = min(max(x - width // 2, left), right - width)
            want = origin_x + math.ceil((want - origin_x) / site_width) * site_width
            if want + width > right:
                continue
            distance = abs(want + width // 2 - x) + abs(row_y + row_height // 2 - y)
            if abs(want + width // 2 - x) <= reach and (best is None or distance < best[0]):
                best = (distance, index, want)
    return None if best is None else best[1:]


def take(index, left, width):
    occupied[index].append((left - site_width, left + width + site_width))
    occupied[index].sort()


def place_cluster(x, y):
    """Rows and left edges of the cluster's parts: the whole cluster in one
    row where a run is free, else two or four parts in nearby rows."""
    for parts in (1, 2, 4):
        size = math.ceil(len(CLUSTER) / parts)
        pieces = [CLUSTER[first:first + size] for first in range(0, len(CLUSTER), size)]
        spots = []
        for piece in pieces:
            width = sum(masters[name].getWidth() for kind, name, tie in piece)
            spot = nearest_run(x, y, width)
            if spot is None:
                break
            take(*spot, width)
            spots.append((piece, *spot))
        if len(spots) == len(pieces):
            return spots
        for piece, index, left in spots:
            width = sum(masters[name].getWidth() for kind, name, tie in piece)
            occupied[index].remove((left - site_width, left + width + site_width))
    return None


# ============================================================================
# Cluster sites
# ============================================================================
# A grid over the core, and a finer grid over the units whose logic changes
# most often, each clipped to the box that holds the middle 90% of the
# unit's cells
core = block.getCoreArea()


def grid(x_low, y_low, x_high, y_high, pitch_um):
    pitch = int(pitch_um * dbu)
    count_x = max(1, round((x_high - x_low) / pitch))
    count_y = max(1, round((y_high - y_low) / pitch))
    step_x = (x_high - x_low) / count_x
    step_y = (y_high - y_low) / count_y
    return [(int(x_low + (i + 0.5) * step_x), int(y_low + (j + 0.5) * step_y))
            for j in range(count_y) for i in range(count_x)]


def unit_box(pattern):
    xs, ys = [], []
    for inst in block.getInsts():
        if re.match(pattern, inst.getName().replace("\\", "")) and not inst.getMaster().isBlock():
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 20:
        fail(f"{len(xs)} cells match {pattern}")
    xs.sort()
    ys.sort()
    cut = len(xs) // 20
    return xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut]


targets = []
for pattern, pitch in DENSE_UNITS:
    box = unit_box(pattern)
    note(f"dense area {pattern}: ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) to ({box[2] / dbu:.1f}, {box[3] / dbu:.1f}), "
         f"pitch {pitch} um")
    targets += [(pattern, point) for point in grid(*box, float(pitch))]
targets += [("core", point) for point in grid(core.xMin(), core.yMin(), core.xMax(), core.yMax(), PITCH_UM)]

# ============================================================================
# Clusters
# ============================================================================
limit_um2 = float(os.environ["SPARE_AREA_UM2"])
created = []
skipped = 0
clusters = 0
for source, (x, y) in targets:
    if (clusters + 1) * cluster_area > limit_um2:
        note(f"area limit {limit_um2} um2 reached after {clusters} clusters")
        break
    spot = place_cluster(x, y)
    if spot is None:
        skipped += 1
        continue
    name = f"spare_{clusters:03d}"
    ties = {}
    cells = []
    for piece, index, left in spot:
        row = rows[index]
        cursor = left
        for kind, master_name, tie in piece:
            number = sum(1 for cell in cells if cell[0] == kind)
            inst = odb.dbInst_create(block, masters[master_name], f"{name}_{kind}_{number}")
            if inst is None:
                fail(f"instance {name}_{kind}_{number} exists")
            inst.setOrient(row.getOrient())
            inst.setLocation(cursor, row.getOrigin()[1])
            inst.setPlacementStatus("PLACED")
            cursor += masters[master_name].getWidth()
            cells.append((kind, inst, tie))
    for kind, inst, tie in cells:
        if kind.startswith("tie_"):
            net = odb.dbNet_create(block, f"{name}_{kind}")
            inst.findITerm("H" if kind == "tie_high" else "L").connect(net)
            ties[kind[4:]] = net
    for kind, inst, tie in cells:
        if tie is None:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(ties[tie])
    created.extend(inst for kind, inst, tie in cells)
    first = cells[0][1].getBBox()
    note(f"  {name} for {source} in {len(spot)} parts at ({first.xMin() / dbu:.3f}, {first.yMin() / dbu:.3f}), "
         f"site ({x / dbu:.1f}, {y / dbu:.1f})")
    clusters += 1

note(f"clusters: {clusters} of {len(targets)} sites, {skipped} sites without room")
note(f"cluster: {len(CLUSTER)} cells, {cluster_width / dbu:.3f} um wide, {cluster_area:.3f} um2")
note(f"spare cells: {len(created)}, {clusters * cluster_area:.3f} um2")
if clusters == 0:
    fail("no cluster placed")

# ============================================================================
# Routing of the tie nets
# ============================================================================
run("check_placement")
stage.route_changed("8_1_spare")
run("filler_placement $::env(FILL_CELLS)")
run("global_connect")
run("check_placement")

# Supplies first: global_connect skips a dont_touch cell. The mark keeps the
# spares from repair and from the removal of unloaded cells.
unpowered = [inst.getName() for inst in created
             if any(iterm.getNet() is None for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND"))]
if unpowered:
    fail(f"{len(unpowered)} spares with a supply pin on no net, {unpowered[0]} first")
for inst in created:
    inst.setDoNotTouch(True)
stage.design.writeDb(output_db)
stage.extract(f"{build}/8_1_spare.spef")

# The spares must cost no slack that sign-off would miss
for corner in ("ss", "ff"):
    for kind in ("max", "min"):
        slack = float(tcl(f"sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene {corner}] {kind}]"))
        note(f"worst {'setup' if kind == 'max' else 'hold'} slack at {corner}: {slack:.2f} ps")
        if slack < 0:
            fail(f"{'setup' if kind == 'max' else 'hold'} slack {slack:.2f} ps at {corner}")

stage.write_report()
