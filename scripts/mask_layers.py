# ============================================================================
# mask_layers.py : layers whose shapes differ between two layouts
# ============================================================================
# $PYTHON_EXE scripts/mask_layers.py BEFORE.gds AFTER.gds
#
# Each layer of either file is flattened and compared by XOR. The layers
# that differ are the masks that the change costs. A change of a base layer
# (below M1) fails, and so does a pair of files without any difference,
# which would mean that the change was never made.

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: mask_layers.py BEFORE.gds AFTER.gds")
    sys.exit(2)

# Layer names of the kit's layer properties
names = {}
properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")
for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]+?)</name>\s*<source>(\d+)/(\d+)@1</source>",
                                        open(properties).read()):
    names[(int(layer), int(datatype))] = name
METAL = re.compile(r"^(M\d|V[1-9])\b")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    return layout, top


before, before_top = read(sys.argv[1])
after, after_top = read(sys.argv[2])
keys = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
              {(info.layer, info.datatype) for info in after.layer_infos()})

store = db.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))
changed = []
problems = []
print(f"{'layer':<22} {'before um2':>12} {'after um2':>12} {'XOR um2':>10}")
for layer, datatype in keys:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    name = names.get((layer, datatype), "")
    label = f"{layer}/{datatype} {name}"
    print(f"{label:<22} {regions[0].area() * before.dbu ** 2:>12.3f} {regions[1].area() * after.dbu ** 2:>12.3f} {area:>10.4f}")
    if area > 0:
        changed.append(label)
        if not METAL.match(name):
            problems.append(f"base layer {label} changed by {area:.4f} um2")

print(f"layers changed: {len(changed)}")
for label in changed:
    print(f"  {label}")
if not changed:
    problems.append("no layer differs")
for problem in problems:
    print(f"FAIL {problem}")
print("mask layers: " + ("PASS" if not problems else "FAIL"))
sys.exit(1 if problems else 0)
