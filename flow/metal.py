# ============================================================================
# metal.py : counter stop and ID change mapped onto spare cells
# ============================================================================

import gzip
import math
import os
import random
import re

import odb

from routed_edit import RoutedEdit

build = os.environ["BUILD"]
dry_run = os.environ.get("METAL_DRY_RUN", "0") == "1"
stage_name = "9_0_dry_run" if dry_run else "9_1_metal"
output_db = f"{build}/{stage_name}.odb"
REPEATER_UM = float(os.environ["METAL_REPEATER_UM"])
DISTANCE_UM = float(os.environ["METAL_DISTANCE_UM"])

stage = RoutedEdit("metal", os.environ["METAL_START"], f"{build}/reports/{stage_name}.txt")
block, db, dbu = stage.block, stage.db, stage.dbu
note, fail, run, tcl = stage.note, stage.fail, stage.run, stage.tcl

# Timing on the spare level's extraction
stage.timing(os.environ["METAL_SPEF"])

# ============================================================================
# Cell functions
# ============================================================================
def read_functions(paths):
    table = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)function\s*:\s*\"([^\"]+)\"", body):
                table.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(3)
    return table


library = read_functions(os.environ["SS_LIBS"].split())
programs = {}


def cell_output(master, pin, values):
    key = (master, pin)
    if key not in programs:
        text = library[master][pin]
        text = re.sub(r"(\w+)\s*\^\s*(\w+)", r"(\1 != \2)", text)
        text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        programs[key] = compile(text.strip(), f"{master}/{pin}", "eval")
    return bool(eval(programs[key], {}, values))


# ============================================================================
# Netlist
# ============================================================================
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TIE = re.compile(r"^TIE(HI|LO)")


def plain(name):
    return name.replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def register(pattern):
    found = [inst for inst in block.getInsts()
             if re.fullmatch(pattern, plain(inst.getName())) and re.match(r"^(SDF|DFF)", inst.getMaster().getName())]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def value(net, leaves, memo):
    """Value of a net for the given register outputs; ties give their level."""
    name = net.getName()
    if name in leaves:
        return leaves[name]
    if name in memo:
        return memo[name]
    source = driver(net)
    if source is None:
        raise LookupError(name)
    inst = source.getInst()
    master = inst.getMaster().getName()
    tie = TIE.match(master)
    if tie:
        result = tie.group(1) == "HI"
    elif STATE.match(master):
        raise LookupError(name)
    else:
        inputs = {iterm.getMTerm().getName(): value(iterm.getNet(), leaves, memo)
                  for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None}
        result = cell_output(master, source.getMTerm().getName(), inputs)
    memo[name] = result
    return result


def support(net):
    seen, leaves, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        source = driver(current)
        if source is None or STATE.match(source.getInst().getMaster().getName()):
            leaves.add(current.getName())
            continue
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return leaves


def reached_registers(inst):
    found, seen, stack = set(), set(), [inst]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if STATE.match(current.getMaster().getName()):
            found.add(plain(current.getName()))
            continue
        for iterm in current.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                stack.extend(load.getInst() for load in loads(iterm.getNet()))
    return found


# ============================================================================
# Registers that the change reads and writes
# ============================================================================
EVENTS = [r"u_front\.u_fcs_unit\.count_packet\$\w+", r"u_front\.u_fcs_unit\.count_errored\$\w+",
          r"u_front\.u_ingress_port\.count_dropped\$\w+", r"u_mapper\.count_underrun\$\w+",
          r"u_mapper\.count_frame_error\$\w+"]
COUNTER = r"u_registers\.g_counter\[{index}\]\.{name}\$\w+"

counters = []
for index, event_pattern in enumerate(EVENTS):
    high = [register(COUNTER.format(index=index, name=rf"count_high\[{bit}\]")) for bit in range(16)]
    low = [register(COUNTER.format(index=index, name=rf"count_low\[{bit}\]")) for bit in range(16)]
    full = register(COUNTER.format(index=index, name="low_full"))
    event = register(event_pattern)
    counters.append({"index": index, "high": high, "low": low, "full": full, "event": event,
                     "registers": {plain(inst.getName()) for inst in high + low + [full]}})

address = [register(rf"u_registers\.execute_address\[{bit}\]\$\w+") for bit in range(8)]
execute_write = register(r"u_registers\.execute_write\$\w+")
access_execute = register(r"u_registers\.access_execute\$\w+")
id_flop = register(r"u_registers\.access_read_data\[8\]\$\w+")


def output_net(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        fail(f"{inst.getName()} drives nothing")
    return net


# ============================================================================
# Next states before the change
# ============================================================================
# Random states of every register that the changed registers read. The old
# next state with the event and without it gives the expected next state of
# the stop, and the old read data of bit 8 that of the new ID.
checked = [inst for counter in counters for inst in counter["high"] + counter["low"] + [counter["full"]]] + [id_flop]
leaf_names = set()
for inst in checked:
    leaf_names |= support(inst.findITerm("D").getNet())
for inst in [counter["event"] for counter in counters] + address + [execute_write, access_execute]:
    leaf_names.add(output_net(inst).getName())
leaf_names = sorted(leaf_names)
note(f"registers checked: {len(checked)}, register outputs read: {len(leaf_names)}")

TRIALS = 3000
generator = random.Random(3)
states = []
for trial in range(TRIALS):
    leaves = {name: generator.random() < 0.5 for name in leaf_names}
    # Half of the trials put counters at or near all ones
    for counter in counters:
        if generator.random() < 0.5:
            for inst in counter["high"] + [counter["full"]]:
                leaves[output_net(inst).getName()] = generator.random() < 0.03
    states.append(leaves)


def next_states(leaves):
    memo = {}
    return {inst.getName(): value(inst.findITerm("D").getNet(), leaves, memo) for inst in checked}


before = []
for leaves in states:
    quiet = dict(leaves)
    for counter in counters:
        quiet[output_net(counter["event"]).getName()] = True
    before.append((next_states(leaves), next_states(quiet)))

# Setup slack of the paths that the change lengthens, before it: the event
# and the counter registers of each counter, and the ID's read data bit
def slack_at(inst, pin):
    text = tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] slack_max")
    return float(text) if text not in ("", "INF", "-INF") else math.inf


for counter in counters:
    counter["slack"] = min([slack_at(counter["event"], "QN")] +
                           [slack_at(inst, "D") for inst in counter["high"] + counter["low"] + [counter["full"]]])
    note(f"counter {counter['index']}: setup slack {counter['slack']:.1f} ps before the change")
id_slack = slack_at(id_flop, "D")
note(f"ID read data bit 8: setup slack {id_slack:.1f} ps before the change")

# Global routing is started before the first edit, so that it sees which
# nets change
# The fill is taken out for routing, as in every routing stage of the flow,
# since the router cannot reach pins between fill cells' shapes. Filling the
# same free sites again gives the same fill, which is checked.
FILL = re.compile(r"^(FILLER|DECAP)")


def fill_cells():
    return sorted((inst.getName(), inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()))
                  for inst in block.getInsts() if FILL.match(inst.getMaster().getName()))


if not dry_run:
    fill_before = fill_cells()
    run("remove_fillers")
    stage.start_routing()

# ============================================================================
# Logic of the change
# ============================================================================
# Gates are first collected by kind and wired to new nets; spares are chosen
# for them once every gate is known, so that each can be put near both its
# inputs and its loads.
gates = []


path_slack = math.inf


def gate(kind, name, inputs):
    net = odb.dbNet_create(block, f"metal_{name}")
    if net is None:
        fail(f"net metal_{name} exists")
    gates.append({"kind": kind, "name": name, "inputs": inputs, "output": net, "slack": path_slack})
    return net


PINS = {"nand3": ["A", "B", "C"], "nor3": ["A", "B", "C"], "nand2": ["A", "B"], "nor2": ["A", "B"],
        "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"], "inv": ["A"], "buf": ["A"]}

moved = []


def move(iterm, net):
    moved.append((iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getNet().getName(), net.getName()))
    iterm.disconnect()
    iterm.connect(net)


# Stop: the event of each counter is cleared while the low-half flag and
# the high half are all ones. A register output is the inverted bit, so a
# NOR of outputs is high when its bits are all ones.
for counter in counters:
    index = counter["index"]
    path_slack = counter["slack"]
    inverted = [output_net(inst) for inst in counter["high"]] + [output_net(counter["full"])]
    groups = [inverted[first:first + 3] for first in range(0, 17, 3)]
    ones = [gate("nor3" if len(group) == 3 else "nor2", f"count{index}_ones{number}", group)
            for number, group in enumerate(groups)]
    not_all_a = gate("nand3", f"count{index}_not_all_a", ones[0:3])
    not_all_b = gate("nand3", f"count{index}_not_all_b", ones[3:6])
    event_low = output_net(counter["event"])
    event = gate("inv", f"count{index}_event", [event_low])
    gated_low = gate("oai21", f"count{index}_gated_low", [not_all_a, not_all_b, event])
    gated_high = None

    # Every load of the event that feeds only this counter's registers takes
    # the gated event of its polarity; buffers and inverters are followed
    stack = [(event_low, True)]
    changed = 0
    while stack:
        net, low_active = stack.pop()
        for iterm in loads(net):
            inst = iterm.getInst()
            reached = reached_registers(inst)
            if reached and reached <= counter["registers"]:
                if low_active:
                    move(iterm, gated_low)
                else:
                    if gated_high is None:
                        gated_high = gate("inv", f"count{index}_gated", [gated_low])
                    move(iterm, gated_high)
                changed += 1
            elif re.match(r"^(BUF|INV)", inst.getMaster().getName()) and reached & counter["registers"]:
                stack.append((inst.findITerm("Y").getNet(), low_active != inst.getMaster().getName().startswith("INV")))
            elif reached & counter["registers"]:
                fail(f"{inst.getName()} reads the event of counter {index} and feeds other registers too")
    note(f"counter {index}: {changed} loads of {counter['event'].getName()} take the gated event")
    if changed == 0:
        fail(f"counter {index}: no load of the event feeds its registers")

# ID: bit 8 of the read data is set on a read of address 0
path_slack = id_slack
address_low = [output_net(inst) for inst in address]
address_a = gate("nand3", "id_address_a", address_low[0:3])
address_b = gate("nand3", "id_address_b", address_low[3:6])
address_c = gate("nand3", "id_address_c", address_low[6:8] + [output_net(execute_write)])
read_id = gate("nor3", "id_read", [address_a, address_b, address_c])
execute = gate("inv", "id_execute", [output_net(access_execute)])
id_data = id_flop.findITerm("D").getNet()
next_low = gate("aoi21", "id_next_low", [read_id, execute, id_data])
next_bit = gate("inv", "id_next", [next_low])
move(id_flop.findITerm("D"), next_bit)

count_by_kind = {}
for entry in gates:
    count_by_kind[entry["kind"]] = count_by_kind.get(entry["kind"], 0) + 1
note(f"gates of the change: {len(gates)} ({', '.join(f'{count} {kind}' for kind, count in sorted(count_by_kind.items()))})")

# ============================================================================
# Spares
# ============================================================================
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)_(\d+)$")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def tie_driven(net):
    return net is not None and any(TIE.match(iterm.getInst().getMaster().getName())
                                   for iterm in net.getITerms() if iterm.isOutputSignal())


free = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match or match.group(2).startswith("tie_"):
        continue
    if all(tie_driven(iterm.getNet()) for iterm in inst.getITerms() if iterm.isInputSignal()) \
            and all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal()):
        free.setdefault(match.group(2), []).append(inst)
note("free spares: " + ", ".join(f"{len(insts)} {kind}" for kind, insts in sorted(free.items())))
if not free:
    fail("no free spare cell")

# Wanted place of each gate: the centre of the cells on its nets, found by
# rounds of averaging over the gates not yet placed
made = {entry["output"].getName(): entry for entry in gates}
for entry in gates:
    entry["at"] = None


def pin_points(entry):
    points = []
    for net in entry["inputs"]:
        if net.getName() in made:
            points.append(made[net.getName()]["at"])
        else:
            points.append(centre(driver(net).getInst()))
    for iterm in loads(entry["output"]):
        points.append(centre(iterm.getInst()))
    for other in gates:
        if entry["output"] in other["inputs"]:
            points.append(other["at"])
    return [point for point in points if point is not None]


for round_index in range(30):
    for entry in gates:
        points = pin_points(entry)
        if points:
            entry["at"] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

# The gates on the tightest paths take the nearest spares
used = set()
for entry in sorted(gates, key=lambda item: item["slack"]):
    candidates = [inst for inst in free.get(entry["kind"], []) if inst.getName() not in used]
    if not candidates:
        fail(f"no free {entry['kind']} left for {entry['name']}")
    x, y = entry["at"]
    best = min(candidates, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
    used.add(best.getName())
    entry["inst"] = best
    entry["inst_name"] = best.getName()
    entry["distance"] = abs(centre(best)[0] - x) + abs(centre(best)[1] - y)
    entry["at"] = centre(best)

# A spare far from both its wanted place and every cell it joins means the
# spares are too sparse for the change
for entry in gates:
    cells = [driver(net).getInst() for net in entry["inputs"] if net.getName() not in made] + \
            [iterm.getInst() for iterm in loads(entry["output"])]
    nearest = min([entry["distance"]] + [abs(centre(inst)[0] - entry["at"][0]) + abs(centre(inst)[1] - entry["at"][1])
                                         for inst in cells])
    if nearest > DISTANCE_UM:
        fail(f"{entry['inst'].getName()} for {entry['name']} lies {nearest:.1f} um from its place and its cells")

# ============================================================================
# Wiring
# ============================================================================
# A spare's inputs leave their tie net, and its output drives the gate's net
tie_nets = set()
for entry in gates:
    inst = entry["inst"]
    inst.setDoNotTouch(False)
    for pin, net in zip(PINS[entry["kind"]], entry["inputs"]):
        iterm = inst.findITerm(pin)
        tie_nets.add(iterm.getNet().getName())
        iterm.disconnect()
        iterm.connect(net)
    inst.findITerm("Y").connect(entry["output"])
    inst.setDoNotTouch(True)

# A long net is split by a spare buffer near the middle of its pins
repeaters = []
for entry in list(gates):
    net = entry["output"]
    source = centre(entry["inst"])
    far = [iterm for iterm in loads(net)
           if abs(centre(iterm.getInst())[0] - source[0]) + abs(centre(iterm.getInst())[1] - source[1]) > REPEATER_UM]
    if not far:
        continue
    points = [centre(iterm.getInst()) for iterm in far]
    middle = ((source[0] + sum(p[0] for p in points) / len(points)) / 2,
              (source[1] + sum(p[1] for p in points) / len(points)) / 2)
    candidates = [inst for inst in free.get("buf", []) if inst.getName() not in used]
    if not candidates:
        fail(f"no free buffer for {net.getName()}")
    buffer = min(candidates, key=lambda inst: abs(centre(inst)[0] - middle[0]) + abs(centre(inst)[1] - middle[1]))
    used.add(buffer.getName())
    repeated = odb.dbNet_create(block, f"{net.getName()}_repeated")
    tie_nets.add(buffer.findITerm("A").getNet().getName())
    buffer.setDoNotTouch(False)
    buffer.findITerm("A").disconnect()
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(repeated)
    buffer.setDoNotTouch(True)
    for iterm in far:
        move(iterm, repeated)
    repeaters.append((buffer.getName(), net.getName(), len(far)))
    gates.append({"kind": "buf", "name": f"{entry['name']}_repeater", "inputs": [net], "output": repeated,
                  "inst": buffer, "inst_name": buffer.getName(), "distance": 0.0, "slack": math.inf,
                  "at": centre(buffer)})

note(f"spares used: {len(used)}, repeaters: {len(repeaters)}")
for entry in gates:
    note(f"  {entry['inst'].getName():<22} {entry['kind']:<6} metal_{entry['name']:<26} "
         f"at ({entry['at'][0]:.2f}, {entry['at'][1]:.2f}), {entry['distance']:.1f} um from its wanted place")

# ============================================================================
# Self-check
# ============================================================================
# Every changed register's next state, from the same random states, against
# the old next state: with the event cleared where the counter is all ones,
# and with bit 8 set on a read of address 0
def bits(leaves, insts):
    return all(not leaves[output_net(inst).getName()] for inst in insts)


for trial, leaves in enumerate(states):
    after = next_states(leaves)
    old, quiet = before[trial]
    expected = dict(old)
    for counter in counters:
        if bits(leaves, counter["high"] + [counter["full"]]):
            for inst in counter["high"] + counter["low"] + [counter["full"]]:
                expected[inst.getName()] = quiet[inst.getName()]
    read = (not leaves[output_net(access_execute).getName()]) and leaves[output_net(execute_write).getName()] \
        and all(leaves[output_net(inst).getName()] for inst in address)
    expected[id_flop.getName()] = old[id_flop.getName()] or read
    for name, state in expected.items():
        if after[name] != state:
            fail(f"{name} next state {after[name]} against {state} in random state {trial}")
note(f"self-check: {len(checked)} registers agree with the stop and the ID in {TRIALS} random states")

def report_slack(title):
    note(title)
    for entry in gates:
        pin = f"{entry['inst'].getName()}/Y"
        setup = tcl(f"get_property [get_pins {{{pin}}}] slack_max")
        hold = tcl(f"get_property [get_pins {{{pin}}}] slack_min")
        note(f"  {pin:<26} metal_{entry['name']:<26} setup {float(setup):8.1f}  hold {float(hold):8.1f}")


# The dry run times the change on placement estimates of every net
if dry_run:
    run("estimate_parasitics -placement")
    report_slack("slack through the change on placement estimates (ps, ss setup and ff hold)")
    stage.write_report()
    raise SystemExit(0)

# ============================================================================
# Routing of the changed nets only
# ============================================================================
touched = set(tie_nets)
for entry in gates:
    touched.add(entry["output"].getName())
    touched.update(net.getName() for net in entry["inputs"])
for inst_name, pin, old, new in moved:
    touched.update((old, new))
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
# Every other signal net but the clocks is routed again in detail on its
# guides. With only the changed nets routed again, their new access points
# collided with the old wires on the other pins of the same cells (89
# violations that rip-up rounds did not clear), since the router does not
# move a net that has wires.
others = [net for net in block.getNets()
          if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND", "CLOCK")
          and net.getName() not in touched and net.getWire() is not None]
for net in others:
    odb.dbWire_destroy(net.getWire())
note(f"nets routed again: {len(touched)} changed, and {len(others)} other signal nets on their guides")
for name in sorted(touched):
    note(f"  routed {name}")
note(f"loads moved: {len(moved)}")
for entry in moved:
    note("  moved %s/%s from %s to %s" % entry)
stage.route_changed("9_1_metal")
run("filler_placement $::env(FILL_CELLS)")
run("global_connect")
run("check_placement")
# Each new fill cell takes the name of the spare level's cell of the same
# master and place
old_names = {(master, location, orient): name for name, master, location, orient in fill_before}
renamed = 0
for inst in block.getInsts():
    if FILL.match(inst.getMaster().getName()):
        key = (inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()))
        if key not in old_names:
            fail(f"fill cell {inst.getName()} {key} is not in the spare level")
        if inst.getName() != old_names[key]:
            inst.rename(old_names[key])
            renamed += 1
fill_after = fill_cells()
if fill_after != fill_before:
    fail(f"the fill differs from the spare level's in {len(set(fill_before) ^ set(fill_after))} cells")
note(f"fill: {len(fill_after)} cells, the spare level's in master and place ({renamed} renamed)")
stage.design.writeDb(output_db)
stage.extract(f"{build}/9_1_metal.spef")

report_slack("slack through the change (ps, ss setup and ff hold)")
stage.write_report()
