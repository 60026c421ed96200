# ============================================================================
# ir_map.py : static drop map of one supply net as a PNG
# ============================================================================

import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 4

# Colour ramp from no drop (dark blue) to the limit (red) and beyond (white)
RAMP = [(0.00, (20, 30, 90)), (0.33, (40, 120, 200)), (0.66, (240, 200, 40)),
        (1.00, (220, 40, 30)), (1.01, (255, 255, 255))]


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = 0.0 if high == low else max(0.0, (fraction - low) / (high - low))
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py NET.voltage.csv SUPPLY_V GROUND(0|1) LIMIT_PCT OUT.png")
    voltage_file, supply, ground, limit_pct, output = sys.argv[1:]
    supply = float(supply)
    ground = ground == "1"
    limit = supply * float(limit_pct) / 100.0

    # Worst drop of each bin, from every instance pin of the net
    worst = {}
    width_um = height_um = 0.0
    points = 0
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
            width_um = max(width_um, x)
            height_um = max(height_um, y)
            points += 1
    if points == 0:
        sys.exit(f"{voltage_file}: no voltage points")

    columns = int(width_um / BIN_UM) + 1
    lines = int(height_um / BIN_UM) + 1
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = worst.get((column, line))
            rgb = (235, 235, 235) if drop is None else colour(drop / limit)
            row.extend(rgb * SCALE)
        for _ in range(SCALE):
            rows.append(row)
    write_png(output, columns * SCALE, lines * SCALE, rows)

    peak = max(worst.values())
    print(f"{voltage_file}: {points} points, worst drop {1000 * peak:.1f} mV "
          f"({100 * peak / supply:.2f}% of {supply} V), limit {100 * limit / supply:.1f}%, map {output}")


if __name__ == "__main__":
    main()
