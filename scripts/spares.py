# ============================================================================
# spares.py : spare clusters, kinds and density by unit
# ============================================================================
# openroad -python -exit scripts/spares.py DATABASE [--used]
#
# A spare is free while each of its inputs is held by a tie cell and its
# output is open. With --used the bars are not judged, and the spares that
# a metal change took are listed instead.

import math
import re
import sys

import odb
import openroad

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
list_used = "--used" in sys.argv
if len(arguments) != 1:
    print("usage: spares.py DATABASE [--used]")
    sys.exit(2)

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(arguments[0])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ============================================================================
# Bars
# ============================================================================
RADIUS_UM = 20.0
UNIT_FUNCTIONS = 50
REGISTER_FUNCTIONS = 120
AREA_POINTS = 1.0
UTILISATION_PCT = 47.0
HALO_UM = 2.0

# Two-input functions that each kind gives
FUNCTIONS = {"nand2": 1, "nor2": 1, "nand3": 2, "nor3": 2, "aoi21": 2, "oai21": 2, "xor2": 1,
             "inv": 0, "buf": 0, "tie_high": 0, "tie_low": 0}

# A unit's cells are its registers and clock gates, the only cells whose
# names keep the hierarchy after flat synthesis
UNITS = [
    ("ingress port", r"u_front\.u_ingress_port\."),
    ("pair buffer", r"u_front\.u_pair_buffer\."),
    ("ingress store", r"u_front\.u_ingress_store\."),
    ("head scheduler", r"u_front\.u_head_scheduler\."),
    ("FCS unit", r"u_front\.u_fcs_unit\."),
    ("segmenter", r"u_front\.u_segmenter\."),
    ("stuffer, escape", r"u_stuffer\.u_escape\."),
    ("stuffer, accumulator", r"u_stuffer\.u_accumulator\."),
    ("elastic store", r"u_elastic_store\."),
    ("mapper", r"u_mapper\."),
    ("rate controller", r"u_rate_controller\."),
    ("register block", r"u_registers\."),
    ("register port", r"u_config_port\."),
]

problems = []
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)_(\d+)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FILL = re.compile(r"^(FILLER|DECAP)")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def tie_driven(net):
    return net is not None and any(re.match(r"^TIE", iterm.getInst().getMaster().getName())
                                   for iterm in net.getITerms() if iterm.isOutputSignal())


# ============================================================================
# Spares
# ============================================================================
spares = []
clusters = set()
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match:
        continue
    kind = match.group(2)
    if kind not in FUNCTIONS:
        problems.append(f"{inst.getName()}: unknown kind {kind}")
        continue
    if FLOP.match(inst.getMaster().getName()):
        problems.append(f"{inst.getName()}: a flip-flop")
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if kind.startswith("tie_"):
        free = True
    else:
        free = all(tie_driven(iterm.getNet()) for iterm in inputs) and all(iterm.getNet() is None for iterm in outputs)
    clusters.add(match.group(1))
    spares.append({"inst": inst, "kind": kind, "cluster": match.group(1), "free": free, "at": centre(inst)})

print(f"spare cells           {len(spares)}")
print(f"clusters              {len(clusters)}")
if not spares:
    problems.append("no spare cell")

kinds = sorted({spare["kind"] for spare in spares}, key=lambda kind: list(FUNCTIONS).index(kind))
print(f"{'kind':<10} {'cells':>6} {'free':>6} {'used':>6} {'functions free':>15}")
for kind in kinds:
    group = [spare for spare in spares if spare["kind"] == kind]
    free = [spare for spare in group if spare["free"]]
    print(f"{kind:<10} {len(group):>6} {len(free):>6} {len(group) - len(free):>6} {FUNCTIONS[kind] * len(free):>15}")
free_functions = sum(FUNCTIONS[spare["kind"]] for spare in spares if spare["free"])
print(f"two-input functions   {sum(FUNCTIONS[spare['kind']] for spare in spares)} placed, {free_functions} free")

# ============================================================================
# Area, utilisation and halos
# ============================================================================
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
spare_area = sum(area(spare["inst"]) for spare in spares)
used_area = sum(area(inst) for inst in block.getInsts() if not FILL.match(inst.getMaster().getName()))
utilisation = 100 * used_area / core_area
print(f"spare area            {spare_area:.3f} um2, {100 * spare_area / core_area:.3f} points")
print(f"utilisation           {utilisation:.3f}%")
if 100 * spare_area / core_area > AREA_POINTS:
    problems.append(f"spare area {100 * spare_area / core_area:.3f} points over {AREA_POINTS}")
if utilisation > UTILISATION_PCT:
    problems.append(f"utilisation {utilisation:.3f}% over {UTILISATION_PCT}%")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = HALO_UM * dbu
for spare in spares:
    box = spare["inst"].getBBox()
    for macro in macros:
        other = macro.getBBox()
        if box.xMin() < other.xMax() + halo and other.xMin() - halo < box.xMax() \
                and box.yMin() < other.yMax() + halo and other.yMin() - halo < box.yMax():
            problems.append(f"{spare['inst'].getName()} inside the halo of {macro.getName()}")

# ============================================================================
# Density by unit
# ============================================================================
# Free two-input functions whose cell lies within the radius of at least one
# of the unit's cells, found through a grid of buckets one radius wide
unit_cells = {name: [] for name, pattern in UNITS}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    for unit, pattern in UNITS:
        if re.match(pattern, name) and not inst.getMaster().isBlock():
            unit_cells[unit].append(centre(inst))
            break

print(f"{'unit':<22} {'cells':>6} {'functions within ' + str(int(RADIUS_UM)) + ' um':>24} {'bar':>5}")
for unit, pattern in UNITS:
    cells = unit_cells[unit]
    buckets = {}
    for x, y in cells:
        buckets.setdefault((int(x // RADIUS_UM), int(y // RADIUS_UM)), []).append((x, y))
    count = 0
    for spare in spares:
        if not spare["free"] or FUNCTIONS[spare["kind"]] == 0:
            continue
        x, y = spare["at"]
        column, row = int(x // RADIUS_UM), int(y // RADIUS_UM)
        near = any(math.hypot(x - cx, y - cy) <= RADIUS_UM
                   for i in (-1, 0, 1) for j in (-1, 0, 1)
                   for cx, cy in buckets.get((column + i, row + j), []))
        if near:
            count += FUNCTIONS[spare["kind"]]
    bar = REGISTER_FUNCTIONS if unit == "register block" else UNIT_FUNCTIONS
    print(f"{unit:<22} {len(cells):>6} {count:>24} {bar:>5}")
    if not cells:
        problems.append(f"{unit}: no cell matches {pattern}")
    elif count < bar and not list_used:
        problems.append(f"{unit}: {count} two-input functions within {RADIUS_UM} um, under {bar}")

if list_used:
    print("used spares")
    for spare in spares:
        if not spare["free"] and not spare["kind"].startswith("tie_"):
            inst = spare["inst"]
            pins = ", ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName() if iterm.getNet() else '-'}"
                             for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal())
            print(f"  {inst.getName():<22} {inst.getMaster().getName():<22} ({spare['at'][0]:.2f}, {spare['at'][1]:.2f})  {pins}")

for problem in problems:
    print(f"FAIL {problem}")
print("spares: " + ("PASS" if not problems else f"FAIL, {len(problems)} problems"))
sys.exit(1 if problems else 0)
