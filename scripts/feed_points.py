# ============================================================================
# feed_points.py : chip feed points on the M9 supply straps, as TOML
# ============================================================================

import sys

import odb

# The chip's grid above M9 crosses the block's M9 straps every 21.6 um, two
# M8 strap pitches, and lands on each crossing
FEED_PITCH_UM = 21.6
LAYER = "M9"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py FLOORPLAN.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lines = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"no net {net_name}")
        boxes = [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getName() == LAYER]
        if not boxes:
            sys.exit(f"{net_name} has no {LAYER} pin")
        points = []
        for box in sorted(boxes, key=lambda box: box.xMin()):
            x = (box.xMin() + box.xMax()) / 2 / dbu
            half_width = (box.xMax() - box.xMin()) / 2 / dbu
            y = box.yMin() / dbu + half_width
            while y <= box.yMax() / dbu - half_width:
                points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
                y += FEED_PITCH_UM
        lines.append(f"sources.{net_name} = [")
        for start in range(0, len(points), 4):
            lines.append("    " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
        print(f"{net_name}: {len(boxes)} straps, {len(points)} feed points", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
