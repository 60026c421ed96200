# ============================================================================
# vt_mix.py : share of SLVT cells in the final netlist
# ============================================================================

import os
import re
import sys

from netlist import Netlist

SLVT_LIMIT_PCT = float(os.environ["SLVT_LIMIT_PCT"])

netlist = Netlist(sys.argv[1])
counts = {}
for cell, _ in netlist.instances.values():
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavour:
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    print("VT MIX FAIL: no standard cells found")
    sys.exit(1)
share = 100.0 * counts.get("SL", 0) / total
print(f"cells {total}: LVT {counts.get('L', 0)}, SLVT {counts.get('SL', 0)}, RVT {counts.get('R', 0)}")
print(f"SLVT {share:.1f} % of cells, limit {SLVT_LIMIT_PCT:g} %")
if share > SLVT_LIMIT_PCT:
    print("VT MIX FAIL")
    sys.exit(1)
print("VT MIX PASS")
