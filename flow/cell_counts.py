# ============================================================================
# cell_counts.py : synthesized cell counts by kind and Vt
# ============================================================================

import json
import re
import sys

# Yosys writes its Liberty messages ahead of the report
text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("{"):])
module = next(iter(stat["modules"].values()))

counts = {"cells": 0, "flops": 0, "buffers": 0, "inverters": 0, "clock gates": 0, "ties": 0}
vt = {"LVT": 0, "SLVT": 0}
macros = {}
for cell, number in module["num_cells_by_type"].items():
    if re.match(r"fake(ram|regfile)", cell):
        macros[cell] = number
        continue
    counts["cells"] += number
    vt["SLVT" if cell.endswith("_SL") else "LVT"] += number
    for kind, pattern in (("flops", r"(DFF|SDF|DHL|DLL)"), ("buffers", r"BUF"), ("inverters", r"INV"),
                          ("clock gates", r"ICG"), ("ties", r"TIE")):
        if re.match(pattern, cell):
            counts[kind] += number

# Liberty gives each macro its own area, which the total includes
macro_area = 0.0
for library in sys.argv[2:]:
    text = open(library).read()
    name = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    macro_area += macros.get(name, 0) * float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))

for name, number in counts.items():
    print(f"{name:12s} {number}")
print(f"{'macros':12s} {sum(macros.values())}")
print(f"{'cell area':12s} {module['area'] - macro_area:.1f} um2")
for name, number in vt.items():
    print(f"{name:12s} {number} ({100 * number / max(1, counts['cells']):.1f} %)")
