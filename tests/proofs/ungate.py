#!/usr/bin/env python3
# ============================================================================
# ungate.py : clock-gate cells into flip-flop enables, RTLIL in and out
# ============================================================================

import re
import sys

GATE = "\\ICGx2_ASAP7_75t_L"
SIMPLE = {"$dff", "$dffe"}


def fail(message):
    sys.exit("ungate.py: " + message)


# Black-box modules are dropped, the one flattened module is kept
lines = open(sys.argv[1]).read().split("\n")
source = []
pending = []
skipping = False
for line in lines:
    if line.startswith("attribute "):
        pending.append(line)
        continue
    if line.startswith("module "):
        skipping = any(text.startswith("attribute \\blackbox") for text in pending)
    if not skipping:
        source += pending + [line]
    pending = []
    if line == "end":
        skipping = False
source += pending

# Cells, with their line spans
cells = []
modules = 0
for number, line in enumerate(source):
    words = line.split()
    if words[:1] == ["module"]:
        modules += 1
    if words[:1] == ["cell"]:
        cells.append({"type": words[1], "name": words[2], "start": number,
                      "parameters": {}, "connections": {}})
    elif words[:1] == ["parameter"] and cells and "end" not in cells[-1]:
        cells[-1]["parameters"][words[1]] = " ".join(words[2:])
    elif words[:1] == ["connect"] and cells and "end" not in cells[-1]:
        cells[-1]["connections"][words[1]] = " ".join(words[2:])
    elif words[:1] == ["end"] and cells and "end" not in cells[-1]:
        cells[-1]["end"] = number

if modules != 1:
    fail("expects one flattened module, found %d" % modules)

gates = [cell for cell in cells if cell["type"] == GATE]
clock = {cell["connections"]["\\CLK"] for cell in gates}
if len(clock) > 1:
    fail("gates on more than one clock: %s" % sorted(clock))
gated = {cell["connections"]["\\GCLK"]: cell for cell in gates}

# Whole-wire aliases of a gated clock at module level name the same net
aliases = set()
changed = True
while changed:
    changed = False
    for number, line in enumerate(source):
        words = line.split()
        # A vector built from gated clocks, most significant bit first
        if line.startswith("  connect ") and len(words) > 3 and words[2] == "{" and words[-1] == "}" \
                and number not in aliases and all(token in gated for token in words[3:-1]):
            bits = words[3:-1]
            for index, token in enumerate(bits):
                gated["%s [%d]" % (words[1], len(bits) - 1 - index)] = gated[token]
            aliases.add(number)
            changed = True
            continue
        if line.startswith("  connect ") and len(words) == 3 and number not in aliases:
            left, right = words[1], words[2]
            for one, other in ((left, right), (right, left)):
                if one in gated and other not in gated and other.startswith("\\"):
                    gated[other] = gated[one]
                    aliases.add(number)
                    changed = True
                elif one in gated and other in gated:
                    aliases.add(number)

# Every flip-flop must sit on the main clock or on a gate's output, rising
added = []
edits = {}
removed = set()
for cell in cells:
    if cell["type"] == GATE:
        first = cell["start"]
        while source[first - 1].startswith("  attribute "):
            first -= 1
        removed.update(range(first, cell["end"] + 1))
        continue
    if "\\CLK" not in cell["connections"] or cell["type"].startswith("\\"):
        continue
    if cell["type"].startswith("$mem"):
        fail("%s %s is a memory port left unmapped" % (cell["type"], cell["name"]))
    if cell["parameters"].get("\\CLK_POLARITY") not in ("1'1", "1"):
        fail("%s %s is not on a rising edge" % (cell["type"], cell["name"]))
    net = cell["connections"]["\\CLK"]
    if net not in gated:
        if clock and net not in clock:
            fail("%s %s is on %s, neither the clock nor a gate" % (cell["type"], cell["name"], net))
        continue
    if cell["type"] not in SIMPLE:
        fail("%s %s on a gated clock is not handled" % (cell["type"], cell["name"]))

    gate = gated[net]
    index = len(added)
    enable = "$ungate$enable$%d" % index
    added += [
        "  wire %s" % enable,
        "  cell $or $ungate$or$%d" % index,
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        "    parameter \\A_WIDTH 1",
        "    parameter \\B_WIDTH 1",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A %s" % gate["connections"]["\\ENA"],
        "    connect \\B %s" % gate["connections"]["\\SE"],
        "    connect \\Y %s" % enable,
        "  end",
    ]

    # A flop that already has an enable takes both
    if cell["type"] == "$dffe":
        if cell["parameters"].get("\\EN_POLARITY") not in ("1'1", "1"):
            fail("%s %s has a low enable" % (cell["type"], cell["name"]))
        both = "$ungate$both$%d" % index
        added += [
            "  wire %s" % both,
            "  cell $and $ungate$and$%d" % index,
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A %s" % cell["connections"]["\\EN"],
            "    connect \\B %s" % enable,
            "    connect \\Y %s" % both,
            "  end",
        ]
        enable = both

    for number in range(cell["start"], cell["end"] + 1):
        words = source[number].split()
        if words[:2] == ["connect", "\\CLK"]:
            edits[number] = "    connect \\CLK %s" % gate["connections"]["\\CLK"]
        elif words[:2] == ["connect", "\\EN"]:
            edits[number] = "    connect \\EN %s" % enable
    if cell["type"] == "$dff":
        edits[cell["start"]] = source[cell["start"]].replace("$dff ", "$dffe ", 1)
        edits[cell["end"]] = "    parameter \\EN_POLARITY 1'1\n    connect \\EN %s\n  end" % enable

# A gated clock that drives anything but flops would be lost
for number, line in enumerate(source):
    if number in removed or number in edits or number in aliases:
        continue
    for net in gated:
        if re.search(re.escape(net) + r"(\s|$|\[)", line) and not line.split()[:1] == ["wire"] \
                and "connect \\CLK" not in line:
            fail("gated clock %s is used outside a flop clock: %s" % (net, line.strip()))

# New wires go first and new cells last, since RTLIL declares a wire before
# any use
new_wires = [line for line in added if line.startswith("  wire ")]
new_cells = [line for line in added if not line.startswith("  wire ")]
output = []
for number, line in enumerate(source):
    if number in removed or number in aliases:
        continue
    if line == "end" and new_cells:
        output += new_cells
        new_cells = []
    output.append(edits.get(number, line))
    if line.startswith("module "):
        output += new_wires

sys.stdout.write("\n".join(output))
sys.stderr.write("ungate.py: %d gates, %d gated flops\n" % (len(gates), sum(
    1 for cell in cells if cell.get("connections", {}).get("\\CLK") in gated)))
