# ============================================================================
# eco_fix.py : start rule of release 1.1 added to the routed database
# ============================================================================

import gzip
import math
import os
import random
import re
import sys

import odb
import openroad

build = os.environ["BUILD"]
start_db = os.environ["ECO_START"]
output_db = f"{build}/7_1_fix.odb"
report_path = f"{build}/reports/7_1_fix.txt"
room_um2 = float(os.environ.get("ECO_ROOM_UM2", "0"))

FLOP = "SDFHx1_ASAP7_75t_L"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE|fake)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(start_db)
tcl = design.evalTclString
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
report = []

# Timing on release 1.0's extracted wires, and global routing started
# before any edit so that only the changed nets get new guides
tcl("source flow/libs.tcl")
tcl("set ::clock_tree_built 1")
tcl("source flow/constraints.tcl")
tcl("set_propagated_clock [all_clocks]")
tcl("unset_case_analysis [get_ports scan_en]")
tcl(f"read_spef -corner ss {os.environ['ECO_SPEF']}")
tcl(f"read_spef -corner ff {os.environ['ECO_SPEF']}")
tcl("set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)")
tcl("foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $adjustment }")
tcl("remove_fillers")
tcl("global_route -start_incremental")


def note(line):
    print(line)
    report.append(line)


def fail(message):
    print(f"[ERROR] eco_fix: {message}")
    sys.exit(1)


# ============================================================================
# Cell functions from Liberty
# ============================================================================
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(name, {})[pin.group(1)] = pin.group(3)
    return functions


def python_expression(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if "^" in expression or "'" in expression:
        expression = re.sub(r"(\w+)\s*\^\s*(\w+)", r"(\1 != \2)", expression)
    return compile(expression.strip(), function, "eval")


functions = liberty_functions(os.environ["SS_LIBS"].split())
compiled = {}


def evaluate_cell(master, pin, inputs):
    key = (master, pin)
    if key not in compiled:
        if master not in functions or pin not in functions[master]:
            raise KeyError(f"no function for {master}/{pin}")
        compiled[key] = python_expression(functions[master][pin])
    return bool(eval(compiled[key], {}, inputs))


# ============================================================================
# Netlist access
# ============================================================================
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def pin_net(inst_name, pin):
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"no instance {inst_name}")
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst_name}/{pin} is unconnected")
    return net


def is_leaf(iterm):
    return iterm is None or SEQUENTIAL.match(iterm.getInst().getMaster().getName())


def net_value(net, leaves, memo):
    name = net.getName()
    if name in leaves:
        return leaves[name]
    if name in memo:
        return memo[name]
    source = driver(net)
    if is_leaf(source):
        raise LookupError(name)
    inst = source.getInst()
    inputs = {}
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            inputs[iterm.getMTerm().getName()] = net_value(iterm.getNet(), leaves, memo)
    value = evaluate_cell(inst.getMaster().getName(), source.getMTerm().getName(), inputs)
    memo[name] = value
    return value


def support(net, limit=400):
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if len(seen) > limit:
            return None
        source = driver(current)
        if is_leaf(source):
            leaves.add(current.getName())
            continue
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return leaves


# ============================================================================
# Anchors: registers of release 1.0 that the rule reads
# ============================================================================
def register(name_pattern):
    pattern = re.compile(name_pattern)
    found = [inst for inst in block.getInsts()
             if pattern.fullmatch(inst.getName().replace("\\", "")) and re.match(r"^(SDF|DFF)", inst.getMaster().getName())]
    if len(found) != 1:
        fail(f"{len(found)} registers match {name_pattern}")
    return found[0]


fill_flops = [register(rf"u_elastic_store\.es_fill\[{bit}\]\$\w+") for bit in range(9)]
fill_low = [flop.findITerm("QN").getNet() for flop in fill_flops]
count_low = [register(rf"u_stuffer\.u_accumulator\.es_write_count\[{bit}\]\$\w+").findITerm("QN").getNet()
             for bit in range(2)]
word_pattern = re.compile(r"u_stuffer\.u_accumulator\.es_word([01])\[(\d+)\]\$\w+")
word_low = {}
for inst in block.getInsts():
    match = word_pattern.fullmatch(inst.getName().replace("\\", ""))
    if match and re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
        key = (int(match.group(1)), int(match.group(2)))
        if key in word_low:
            fail(f"two registers es_word{key[0]}[{key[1]}]")
        word_low[key] = inst.findITerm("QN").getNet()
if len(word_low) != 256:
    fail(f"{len(word_low)} registers es_word0 and es_word1, not 256")
data_low = register(r"u_mapper\.data_2\$\w+").findITerm("QN").getNet()
reset_root = register(r"u_core_reset_sync\.reset\$\w+").findITerm("QN").getNet()

# The reset low, from the branch of its buffer tree nearest the fill registers
def distance(inst, other):
    first, second = inst.getBBox(), other.getBBox()
    return abs(first.xMin() - second.xMin()) + abs(first.yMin() - second.yMin())


reset_nets = [reset_root]
stack = [reset_root]
while stack:
    net = stack.pop()
    for iterm in loads(net):
        if re.match(r"^BUF", iterm.getInst().getMaster().getName()):
            output = iterm.getInst().findITerm("Y").getNet()
            reset_nets.append(output)
            stack.append(output)
reset_low = min(reset_nets[1:] or reset_nets, key=lambda net: distance(driver(net).getInst(), fill_flops[0]))
fill_names = [net.getName() for net in fill_low]

# ============================================================================
# The empty flag of release 1.0
# ============================================================================
# Every net near the fill registers whose function of the fill alone is
# fill == 0 or fill != 0. Only the first such net on each path is changed,
# since the others follow from it.
def fill_leaves(value):
    return {name: not (value >> bit) & 1 for bit, name in enumerate(fill_names)}


candidates = {}
frontier = list(fill_low)
visited = set()
for depth in range(6):
    following = []
    for net in frontier:
        for iterm in loads(net):
            inst = iterm.getInst()
            if is_leaf(iterm):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    result = output.getNet()
                    if result.getName() in visited:
                        continue
                    visited.add(result.getName())
                    following.append(result)
                    leaves = support(result)
                    if leaves is None or not leaves <= set(fill_names) or len(leaves) != 9:
                        continue
                    values = [net_value(result, fill_leaves(value), {}) for value in range(512)]
                    if values == [value == 0 for value in range(512)]:
                        candidates[result.getName()] = "empty"
                    elif values == [value != 0 for value in range(512)]:
                        candidates[result.getName()] = "not_empty"
    frontier = following


def upstream_candidate(name):
    source = driver(block.findNet(name))
    for iterm in source.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            other = iterm.getNet().getName()
            if other in candidates or (other not in fill_names and upstream_candidate(other)):
                return True
    return False


roots = {name: kind for name, kind in candidates.items() if not upstream_candidate(name)}
note(f"empty flags of release 1.0: {candidates}; changed: {roots}")
if not roots:
    fail("no net of the fill alone gives fill == 0")

# ============================================================================
# Start rule
# ============================================================================
created_insts = []
created_nets = []


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    created_nets.append(net)
    return net


def gate(master_name, name, pins):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"instance {name} exists")
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
    created_insts.append(inst)
    return inst


def cell(master_name, name, pins):
    output = new_net(f"{name}_out")
    pin = "Y" if master_name[0] != "S" else "QN"
    gate(master_name, name, {**pins, pin: output})
    return output


prefix = "eco_start"

# Register outputs; each flop gives its value inverted
newest_low = new_net("u_elastic_store.newest_ends_low")
second_low = new_net("u_elastic_store.second_ends_low")
flag_low = new_net("u_elastic_store.newest_flag_low")
after_low = new_net("u_elastic_store.after_flag_low")

# Fill is 0, 1 or 2
fill_bit0 = cell("INVx1_ASAP7_75t_L", f"{prefix}_fill0", {"A": fill_low[0]})
fill_bit1 = cell("INVx1_ASAP7_75t_L", f"{prefix}_fill1", {"A": fill_low[1]})
upper_a = cell("AND4x1_ASAP7_75t_L", f"{prefix}_upper_a",
               {"A": fill_low[2], "B": fill_low[3], "C": fill_low[4], "D": fill_low[5]})
upper = cell("AND4x1_ASAP7_75t_L", f"{prefix}_upper",
             {"A": fill_low[6], "B": fill_low[7], "C": fill_low[8], "D": upper_a})
fill_one = cell("AND3x1_ASAP7_75t_L", f"{prefix}_fill_one", {"A": upper, "B": fill_bit0, "C": fill_low[1]})
fill_two = cell("AND3x1_ASAP7_75t_L", f"{prefix}_fill_two", {"A": upper, "B": fill_low[0], "C": fill_bit1})

# Hold: after a flag, one word in the store, and no flag in that word
after_flag = cell("INVx1_ASAP7_75t_L", f"{prefix}_after", {"A": after_low})
hold = cell("AND3x1_ASAP7_75t_L", f"{prefix}_hold", {"A": fill_one, "B": after_flag, "C": flag_low})

# Registers whose next state reads the take, and the mapper's empty flag
TAKE_READERS = re.compile(r"^u_elastic_store\.(read_pointer|read_bank_enable|es_fill|es_free_words)\[")
EMPTY_READER = re.compile(r"^u_mapper\.empty_3\$")


def reached_registers(iterm):
    """Names of the registers whose D input the load pin reaches."""
    found = set()
    stack = [iterm.getInst()]
    seen = set()
    while stack:
        inst = stack.pop()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        if SEQUENTIAL.match(inst.getMaster().getName()):
            found.add(inst.getName().replace("\\", ""))
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                stack.extend(load.getInst() for load in loads(output.getNet()))
    return found


def classify(iterm, readers):
    """Whether a load pin feeds only the given readers, none of them, or both."""
    registers = reached_registers(iterm)
    inside = [name for name in registers if readers.match(name)]
    if inside and len(inside) == len(registers):
        return "readers"
    return "both" if inside else "other"


def substitute(iterm, net, readers):
    """Gives the load pin the new net where it feeds only readers; a gate that
    also feeds other registers is cloned, and the clone takes the readers."""
    role = classify(iterm, readers)
    if role == "other":
        return
    inst = iterm.getInst()
    if role == "readers":
        moved_loads.append((inst.getName(), iterm.getMTerm().getName(), iterm.getNet().getName(), net.getName()))
        iterm.disconnect()
        iterm.connect(net)
        return
    if SEQUENTIAL.match(inst.getMaster().getName()):
        fail(f"register {inst.getName()} cannot be split")
    pins = {other.getMTerm().getName(): other.getNet() for other in inst.getITerms()
            if other.isInputSignal() and other.getNet() is not None}
    pins[iterm.getMTerm().getName()] = net
    output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
    clone_output = new_net(f"{prefix}_clone_{inst.getName()}_out")
    gate(inst.getMaster().getName(), f"{prefix}_clone_{inst.getName()}",
         {**pins, output.getMTerm().getName(): clone_output})
    note(f"  cloned {inst.getName()} {inst.getMaster().getName()} for the readers")
    for load in [load for load in loads(output.getNet())]:
        substitute(load, clone_output, readers)


# The take is the request with the hold cleared. Synthesis may use what the
# fill alone implies (a fill with bit 0 set is never empty) and read the
# request directly, so every load of the request that feeds only the take's
# readers gets the request with the hold cleared, whatever its form.
request_low = cell("OR2x2_ASAP7_75t_L", f"{prefix}_request_low", {"A": data_low, "B": hold})
request_high = None
moved_loads = []
stack = [(data_low, True)]
seen_nets = set()
while stack:
    net, inverted = stack.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in loads(net):
        inst = iterm.getInst()
        if inst in created_insts:
            continue
        master = inst.getMaster().getName()
        if re.match(r"^(BUF|INV)", master):
            stack.append((inst.findITerm("Y").getNet(), inverted != master.startswith("INV")))
            continue
        if classify(iterm, TAKE_READERS) == "other":
            continue
        if inverted:
            target = request_low
        else:
            if request_high is None:
                request_high = cell("INVx1_ASAP7_75t_L", f"{prefix}_request", {"A": request_low})
            target = request_high
        substitute(iterm, target, TAKE_READERS)

# The mapper's empty flag takes the hold on the loads that feed it alone
changed_empty = {}
for name, kind in sorted(roots.items()):
    old = block.findNet(name)
    old_loads = [iterm for iterm in loads(old) if iterm.getInst() not in created_insts]
    if kind == "empty":
        changed = cell("OR2x2_ASAP7_75t_L", f"{prefix}_empty", {"A": old, "B": hold})
    else:
        open_low = cell("INVx1_ASAP7_75t_L", f"{prefix}_open", {"A": hold})
        changed = cell("AND2x2_ASAP7_75t_L", f"{prefix}_not_empty", {"A": old, "B": open_low})
    for iterm in old_loads:
        if classify(iterm, TAKE_READERS) == "readers":
            continue
        if classify(iterm, re.compile(f"{TAKE_READERS.pattern}|{EMPTY_READER.pattern}")) != "readers":
            fail(f"the empty flag {name} feeds {iterm.getInst().getName()}, which reaches other registers")
        substitute(iterm, changed, EMPTY_READER)
    changed_empty[name] = (kind, changed)
empty_name, (kind, changed) = next(iter(changed_empty.items()))
if kind == "empty":
    taken = cell("NOR2x1_ASAP7_75t_L", f"{prefix}_taken", {"A": request_low, "B": block.findNet(empty_name)})
else:
    if request_high is None:
        request_high = cell("INVx1_ASAP7_75t_L", f"{prefix}_request", {"A": request_low})
    taken = cell("AND2x2_ASAP7_75t_L", f"{prefix}_taken", {"A": request_high, "B": block.findNet(empty_name)})

# A word ends in 0x7E: bits 127 and 120 low, 126 to 121 high
ends = []
for word in range(2):
    high_a = cell("OR3x1_ASAP7_75t_L", f"{prefix}_word{word}_high_a",
                  {"A": word_low[(word, 126)], "B": word_low[(word, 125)], "C": word_low[(word, 124)]})
    high_b = cell("OR3x1_ASAP7_75t_L", f"{prefix}_word{word}_high_b",
                  {"A": word_low[(word, 123)], "B": word_low[(word, 122)], "C": word_low[(word, 121)]})
    high = cell("NOR2x1_ASAP7_75t_L", f"{prefix}_word{word}_high", {"A": high_a, "B": high_b})
    ends.append(cell("AND3x1_ASAP7_75t_L", f"{prefix}_word{word}_ends",
                     {"A": word_low[(word, 127)], "B": word_low[(word, 120)], "C": high}))

# A word holds 0x7E in some byte: bytes 0 to 14 compared here, byte 15 above
flags = []
for word in range(2):
    others = []
    for byte in range(15):
        low = [word_low[(word, 8 * byte + bit)] for bit in range(8)]
        high_a = cell("NOR3xp33_ASAP7_75t_L", f"{prefix}_word{word}_byte{byte}_high_a",
                      {"A": low[6], "B": low[5], "C": low[4]})
        high_b = cell("NOR3xp33_ASAP7_75t_L", f"{prefix}_word{word}_byte{byte}_high_b",
                      {"A": low[3], "B": low[2], "C": low[1]})
        others.append(cell("NAND4xp25_ASAP7_75t_L", f"{prefix}_word{word}_byte{byte}_other",
                           {"A": low[7], "B": low[0], "C": high_a, "D": high_b}))
    groups = []
    for group in range(3):
        groups.append(cell("AND4x1_ASAP7_75t_L", f"{prefix}_word{word}_group{group}",
                           {"A": others[4 * group], "B": others[4 * group + 1],
                            "C": others[4 * group + 2], "D": others[4 * group + 3]}))
    groups.append(cell("AND3x1_ASAP7_75t_L", f"{prefix}_word{word}_group3",
                       {"A": others[12], "B": others[13], "C": others[14]}))
    early = cell("NAND4xp25_ASAP7_75t_L", f"{prefix}_word{word}_early_flag",
                 {"A": groups[0], "B": groups[1], "C": groups[2], "D": groups[3]})
    flags.append(cell("OR2x2_ASAP7_75t_L", f"{prefix}_word{word}_flag", {"A": early, "B": ends[word]}))

# Ends bits of the two newest words
# A count of 3 never occurs; it takes the priority of the RTL, as two words
count_bit0 = cell("INVx1_ASAP7_75t_L", f"{prefix}_count0", {"A": count_low[0]})
count_one = cell("AND2x2_ASAP7_75t_L", f"{prefix}_count_one", {"A": count_bit0, "B": count_low[1]})
count_two = cell("INVx1_ASAP7_75t_L", f"{prefix}_count1", {"A": count_low[1]})
count_none = cell("AND2x2_ASAP7_75t_L", f"{prefix}_count_none", {"A": count_low[0], "B": count_low[1]})
newest = cell("INVx1_ASAP7_75t_L", f"{prefix}_newest", {"A": newest_low})
second = cell("INVx1_ASAP7_75t_L", f"{prefix}_second", {"A": second_low})
newest_next = cell("AO222x2_ASAP7_75t_L", f"{prefix}_newest_next",
                   {"A1": count_two, "A2": ends[1], "B1": count_one, "B2": ends[0], "C1": count_none, "C2": newest})
second_next = cell("AO222x2_ASAP7_75t_L", f"{prefix}_second_next",
                   {"A1": count_two, "A2": ends[0], "B1": count_one, "B2": newest, "C1": count_none, "C2": second})
newest_d = cell("AND2x2_ASAP7_75t_L", f"{prefix}_newest_d", {"A": newest_next, "B": reset_low})
second_d = cell("AND2x2_ASAP7_75t_L", f"{prefix}_second_d", {"A": second_next, "B": reset_low})
newest_flag = cell("INVx1_ASAP7_75t_L", f"{prefix}_newest_flag", {"A": flag_low})
flag_next = cell("AO222x2_ASAP7_75t_L", f"{prefix}_flag_next",
                 {"A1": count_two, "A2": flags[1], "B1": count_one, "B2": flags[0], "C1": count_none, "C2": newest_flag})
flag_d = cell("AND2x2_ASAP7_75t_L", f"{prefix}_flag_d", {"A": flag_next, "B": reset_low})

# After-flag: set by reset, updated on each take
taken_word_ends = cell("AO22x1_ASAP7_75t_L", f"{prefix}_taken_ends",
                       {"A1": fill_one, "A2": newest, "B1": fill_two, "B2": second})
not_taken = cell("INVx1_ASAP7_75t_L", f"{prefix}_not_taken", {"A": taken})
after_next_low = cell("AOI22x1_ASAP7_75t_L", f"{prefix}_after_next",
                      {"A1": taken, "A2": taken_word_ends, "B1": not_taken, "B2": after_flag})
after_d = cell("NAND2x1_ASAP7_75t_L", f"{prefix}_after_d", {"A": after_next_low, "B": reset_low})

# A watermark below 4 acts as 4: the low flag also rises below a fill of 4
low_flop = register(r"u_elastic_store\.es_below_low\$\w+")
low_data = low_flop.findITerm("D").getNet()
low_flop.findITerm("D").disconnect()
below_four = cell("OR2x2_ASAP7_75t_L", f"{prefix}_below_low", {"A": low_data, "B": upper})
low_flop.findITerm("D").connect(below_four)

# Registers, named as synthesis of the changed RTL names them, so that the
# equivalence check pairs them
synth_text = open(os.environ["ECO_SYNTH"]).read()


def synthesised_name(register_name):
    names = set(re.findall(rf"\\(u_elastic_store\.{register_name}\$\S+)", synth_text))
    if len(names) != 1:
        fail(f"{len(names)} registers {register_name} in {os.environ['ECO_SYNTH']}")
    return names.pop()


neighbour = fill_flops[0]
clock_net = neighbour.findITerm("CLK").getNet()
enable_net = neighbour.findITerm("SE").getNet()
registers = []
for name, data, output in (("newest_ends", newest_d, newest_low), ("second_ends", second_d, second_low),
                           ("newest_flag", flag_d, flag_low), ("after_flag", after_d, after_low)):
    flop = gate(FLOP, synthesised_name(name),
                {"CLK": clock_net, "D": data, "SE": enable_net, "QN": output})
    registers.append(flop)

# ============================================================================
# Self-check of the new logic against the rule
# ============================================================================
# The nets that the new cells read are set at random, and every new net is
# compared with the rule's equation, so that a wrong pin or polarity stops the
# stage before any placement.
# A word has no flag, a flag in one byte, or random bytes near 0x7E
def random_word(generator):
    near = [0x7D, 0x3E, 0xFE, 0x7F, 0x5E, 0x7C, 0x6E, 0xFF, 0x00]
    bytes_of_word = [generator.choice(near + [generator.randrange(256)]) for _ in range(16)]
    bytes_of_word = [0x7D if value == 0x7E else value for value in bytes_of_word]
    mode = generator.randrange(4)
    if mode == 1:
        bytes_of_word[generator.randrange(16)] = 0x7E
    elif mode == 2:
        bytes_of_word[15] = 0x7E
    elif mode == 3:
        bytes_of_word = [generator.choice([0x7E] + near) for _ in range(16)]
    return sum(value << (8 * index) for index, value in enumerate(bytes_of_word))


def word_leaves(words):
    return {word_low[(word, bit)].getName(): not (words[word] >> bit) & 1 for word in range(2) for bit in range(128)}


def word_bytes(value):
    return [(value >> (8 * index)) & 0xFF for index in range(16)]


generator = random.Random(1)
for trial in range(4000):
    fill = generator.choice([0, 1, 2, 3, generator.randrange(512)])
    count = generator.choice([0, 1, 2, 3])
    words = [random_word(generator) for _ in range(2)]
    low_before = generator.random() < 0.5
    state = {"newest": generator.random() < 0.5, "second": generator.random() < 0.5,
             "flag": generator.random() < 0.5, "after": generator.random() < 0.5,
             "data": generator.random() < 0.5, "reset": generator.random() < 0.1}
    leaves = {name: not (fill >> bit) & 1 for bit, name in enumerate(fill_names)}
    leaves.update({count_low[bit].getName(): not (count >> bit) & 1 for bit in range(2)})
    leaves.update(word_leaves(words))
    leaves.update({newest_low.getName(): not state["newest"], second_low.getName(): not state["second"],
                   flag_low.getName(): not state["flag"], after_low.getName(): not state["after"],
                   data_low.getName(): not state["data"], reset_root.getName(): not state["reset"],
                   low_data.getName(): low_before})
    memo = {}
    held = state["after"] and fill == 1 and not state["flag"]
    empty = fill == 0 or held
    taken_expected = state["data"] and not empty
    word_ends = [word_bytes(word)[15] == 0x7E for word in words]
    word_flags = [0x7E in word_bytes(word) for word in words]
    if count & 2:
        newest_expected, second_expected = word_ends[1], word_ends[0]
        flag_expected = word_flags[1]
    elif count == 1:
        newest_expected, second_expected = word_ends[0], state["newest"]
        flag_expected = word_flags[0]
    else:
        newest_expected, second_expected = state["newest"], state["second"]
        flag_expected = state["flag"]
    if taken_expected:
        after_expected = (fill == 1 and state["newest"]) or (fill == 2 and state["second"])
    else:
        after_expected = state["after"]
    expected = {
        hold.getName(): held,
        taken.getName(): taken_expected,
        newest_d.getName(): newest_expected and not state["reset"],
        second_d.getName(): second_expected and not state["reset"],
        flag_d.getName(): flag_expected and not state["reset"],
        after_d.getName(): after_expected or state["reset"],
        below_four.getName(): low_before or fill < 4,
    }
    for name, (kind, net) in changed_empty.items():
        expected[net.getName()] = empty if kind == "empty" else not empty
    for name, value in expected.items():
        if net_value(block.findNet(name), leaves, memo) != value:
            fail(f"net {name} disagrees with the rule for fill {fill}, count {count}, "
                 f"words {words[0]:032x} {words[1]:032x}, {state}")
note(f"self-check: {len(created_insts)} new cells agree with the rule in 4000 random states")

note(f"moved loads: {len(moved_loads)}")
for entry in moved_loads:
    note("  moved %s/%s from %s to %s" % entry)

# Every register that reads the take or the empty flag is simulated from
# random states of the registers it reads, and its next state compared with
# the RTL's equation
def register_bits(pattern, count):
    return [register(pattern.format(bit=bit)) for bit in range(count)]


pointer_flops = register_bits(r"u_elastic_store\.read_pointer\[{bit}\]\$\w+", 8)
free_flops = register_bits(r"u_elastic_store\.es_free_words\[{bit}\]\$\w+", 9)
bank_flops = register_bits(r"u_elastic_store\.read_bank_enable\[{bit}\]\$\w+", 2)
watermark_flops = register_bits(r"u_registers\.low_watermark\[{bit}\]\$\w+", 9)
empty_flop = register(r"u_mapper\.empty_3\$\w+")


def data_net(flop):
    return flop.findITerm("D").getNet()


def set_bits(leaves, flops, value):
    for bit, flop in enumerate(flops):
        leaves[flop.findITerm("QN").getNet().getName()] = not (value >> bit) & 1


def read_bits(flops, memo, leaves):
    return sum(net_value(data_net(flop), leaves, memo) << bit for bit, flop in enumerate(flops))


for trial in range(3000):
    choose = random.Random(10000 + trial)
    fill = choose.choice([0, 1, 2, 3, 4, choose.randrange(512)])
    count = choose.randrange(4)
    free = choose.choice([256 - fill, choose.randrange(512)]) % 512
    pointer = choose.randrange(256)
    watermark = choose.choice([0, 1, 2, 3, 4, 5, 32, choose.randrange(512)])
    state = {name: choose.random() < 0.5 for name in ("newest", "second", "flag", "after", "data", "bank0", "bank1")}
    state["reset"] = choose.random() < 0.1
    words = [random_word(choose) for _ in range(2)]
    leaves = {}
    set_bits(leaves, fill_flops, fill)
    set_bits(leaves, free_flops, free)
    set_bits(leaves, pointer_flops, pointer)
    set_bits(leaves, watermark_flops, watermark)
    leaves.update({count_low[bit].getName(): not (count >> bit) & 1 for bit in range(2)})
    leaves.update(word_leaves(words))
    leaves.update({newest_low.getName(): not state["newest"], second_low.getName(): not state["second"],
                   flag_low.getName(): not state["flag"], after_low.getName(): not state["after"],
                   data_low.getName(): not state["data"], reset_root.getName(): not state["reset"]})
    memo = {}
    try:
        held = state["after"] and fill == 1 and not state["flag"]
        empty = fill == 0 or held
        take = state["data"] and not empty
        written = count
        expected = {
            "fill": 0 if state["reset"] else (fill + written - take) % 512,
            "free": 256 if state["reset"] else (free - written + take) % 512,
            "pointer": 0 if state["reset"] else (pointer + take) % 256,
            "bank": 0 if state["reset"] else (take and pointer & 1) << 1 | (take and not pointer & 1),
            "empty": (not state["reset"]) and state["data"] and empty,
        }
        found = {
            "fill": read_bits(fill_flops, memo, leaves),
            "free": read_bits(free_flops, memo, leaves),
            "pointer": read_bits(pointer_flops, memo, leaves),
            "bank": read_bits(bank_flops, memo, leaves),
            "empty": net_value(data_net(empty_flop), leaves, memo),
        }
    except LookupError as error:
        fail(f"a reader of the take depends on {error}, which the check does not set")
    for name in expected:
        if bool(expected[name]) != bool(found[name]) or (name != "empty" and expected[name] != found[name]):
            fail(f"{name} next state {found[name]} against {expected[name]} for fill {fill}, free {free}, "
                 f"pointer {pointer}, count {count}, {state}")
note("self-check: the next states of the fill, free count, read pointer, bank enables and the mapper's "
     "empty flag agree with the RTL in 3000 random states")

# ============================================================================
# Scan: the new registers join the chain after es_fill[0]
# ============================================================================
# Four flops in the chain invert the pattern four more times; the scan
# flush traces the chain and counts them.
chain_net = neighbour.findITerm("QN").getNet()
successors = [iterm for iterm in chain_net.getITerms() if iterm.getMTerm().getName() == "SI"]
if len(successors) != 1:
    fail(f"es_fill[0] has {len(successors)} scan successors")
successor = successors[0]
previous = chain_net
for flop in registers:
    flop.findITerm("SI").connect(previous)
    previous = flop.findITerm("QN").getNet()
successor.disconnect()
successor.connect(previous)
note(f"scan: {', '.join(flop.getName() for flop in registers)} inserted between "
     f"{neighbour.getName()} and {successor.getInst().getName()}")

# ============================================================================
# Room for the final revision
# ============================================================================
# Buffers that repair sized for slew or setup, and hold delay cells, which
# the routed timing no longer needs at their size, go down one size. A buffer
# qualifies with 50 ps of setup slack and an output slew under 90 ps, so that
# its smaller drive keeps the slew limit; a delay cell with 12 ps of hold
# slack beyond the margin at its output, which the smaller cell's lower delay
# cannot use up. Cells with most slack go first, until the room is reached.
def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def pin_property(inst, pin, name):
    value = tcl(f"get_property [get_pins {{{inst.getName()}/{pin}}}] {name}")
    return float(value) if value not in ("", "INF", "-INF") else math.inf


core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
used = sum(cell_area(inst) for inst in block.getInsts() if not FILL.match(inst.getMaster().getName()))
limit = float(os.environ["UTILISATION_LIMIT_PCT"]) / 100.0 * core_area
added_area = sum(cell_area(inst) for inst in created_insts)
note(f"new cells: {len(created_insts)}, {added_area:.3f} um2; utilisation {100 * used / core_area:.4f}%, "
     f"limit {limit:.3f} um2, used {used:.3f} um2")

STEP_DOWN = {"BUFx16f": "BUFx12f", "BUFx12f": "BUFx8", "BUFx10": "BUFx8", "BUFx8": "BUFx6f",
             "BUFx6f": "BUFx4f", "HB4xp67": "HB3xp67", "HB3xp67": "HB2xp67", "HB2xp67": "HB1xp67"}
resized = []
if room_um2 > 0 and used > limit - room_um2:
    hold_margin = float(os.environ["HOLD_MARGIN"])
    entries = []
    for inst in block.getInsts():
        match = re.match(r"^(\w+?)_ASAP7_75t_(S?L)$", inst.getMaster().getName())
        if not match or match.group(1) not in STEP_DOWN or inst in created_insts:
            continue
        output = inst.findITerm("Y").getNet()
        if output is None or output.getSigType() == "CLOCK":
            continue
        target = db.findMaster(f"{STEP_DOWN[match.group(1)]}_ASAP7_75t_{match.group(2)}")
        setup = pin_property(inst, "Y", "slack_max")
        if match.group(1).startswith("HB"):
            hold = pin_property(inst, "Y", "slack_min")
            if hold < hold_margin + 12 or setup < 30:
                continue
        else:
            slew = pin_property(inst, "Y", "slew_max")
            if setup < 50 or slew > 90:
                continue
        saving = cell_area(inst) - target.getWidth() * target.getHeight() / dbu / dbu
        entries.append((setup, saving, inst, target))
    note(f"cells that can go down one size: {len(entries)}, "
         f"{sum(entry[1] for entry in entries):.3f} um2 in all")
    for setup, saving, inst, target in sorted(entries, key=lambda entry: (-entry[1], -entry[0])):
        if used <= limit - room_um2:
            break
        old_master = inst.getMaster().getName()
        inst.swapMaster(target)
        used -= saving
        resized.append((inst.getName(), old_master, target.getName(), setup))
    note(f"cells sized down for room: {len(resized)}, utilisation {100 * used / core_area:.4f}%, "
         f"room left {limit - used:.3f} um2")
    for name, old, new, setup in resized:
        note(f"  resized {name} {old} -> {new} (setup slack {setup:.1f} ps)")
if used > limit:
    fail(f"utilisation {100 * used / core_area:.4f}% over the limit")

# ============================================================================
# Placement of the new cells only
# ============================================================================
# Each new cell starts at the centre of its drivers and loads, new ones
# included, found by rounds of averaging, then the detailed placer
# legalises it with every other cell locked.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


position = {inst.getName(): centre(neighbour) for inst in created_insts}
for round_index in range(20):
    for inst in created_insts:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            # An input is drawn to its driver, an output to its loads
            others = loads(net) if iterm.isOutputSignal() else [driver(net)]
            for other in others:
                if other is None or other.getInst() == inst:
                    continue
                name = other.getInst().getName()
                points.append(position[name] if name in position else centre(other.getInst()))
        if points:
            position[inst.getName()] = (sum(point[0] for point in points) // len(points),
                                        sum(point[1] for point in points) // len(points))
for inst in created_insts:
    inst.setLocation(*position[inst.getName()])
    inst.setPlacementStatus("PLACED")
# Cells placed in the gaps that the new cells need are not moved: every
# instance of release 1.0 is locked
locked = []
for inst in block.getInsts():
    if inst in created_insts:
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
for inst in created_insts:
    x, y = inst.getLocation()
    note(f"  placed {inst.getName()} {inst.getMaster().getName()} at ({x / dbu:.3f}, {y / dbu:.3f})")
tcl("check_placement")

# ============================================================================
# Incremental routing of the touched nets
# ============================================================================
touched = set()
for inst in created_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
for inst_name, pin, old, new in moved_loads:
    touched.update((old, new))
touched.add(successor.getNet().getName())
touched.add(low_data.getName())
for name, old, new, slack in resized:
    for iterm in block.findInst(name).getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
for name in sorted(touched):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
note(f"nets rerouted: {len(touched)}")
for name in sorted(touched):
    note(f"  rerouted {name}")

tcl(f"global_route -end_incremental -congestion_report_file {build}/reports/7_1_fix_congestion.rpt")
tcl(f"detailed_route -output_drc {build}/reports/7_1_fix_drc.rpt -droute_end_iter 64 -verbose 1")
tcl("filler_placement $::env(FILL_CELLS)")
tcl("global_connect")
tcl("check_placement")
design.writeDb(output_db)

# Extraction drops the router's patches, so the database is written first
tcl("define_process_corner -ext_model_index 0 X")
tcl("extract_parasitics -ext_model_file $::env(RCX_RULES)")
tcl(f"write_spef {build}/7_1_fix.spef")
tcl(f"read_spef -corner ss {build}/7_1_fix.spef")
tcl(f"read_spef -corner ff {build}/7_1_fix.spef")
tcl("source flow/report_figures.tcl")

with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
