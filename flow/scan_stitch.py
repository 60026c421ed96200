# ============================================================================
# scan_stitch.py : scan chains stitched by placement
# ============================================================================

import os
import re
import sys

import odb
import openroad

CORE_CHAINS = 7
CONFIG_CHAIN = 7
CORE_CLOCK = "clk_core"
CONFIG_CLOCK = "clk_cfg"
BUFFER_MASTER = "BUFx2_ASAP7_75t_L"
BAND_UM = 1.08

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FALLING = re.compile(r"^SDFL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")

input_db = os.environ["SCAN_INPUT"]
output_db = os.environ["SCAN_OUTPUT"]
chain_report = os.environ["SCAN_REPORT"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(input_db)
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '8')}")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# ============================================================================
# Clock domain and active edge of each flop
# ============================================================================
def clock_gate(iterm):
    net = iterm.getNet()
    driver = None if net is None else driver_of(net)
    if driver is not None and CLOCK_GATE.match(master_name(driver.getInst())):
        return driver.getInst().getName()
    return ""


def clock_source(iterm):
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None, inverted
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        driver = driver_of(net)
        if driver is None:
            return None, inverted
        inst = driver.getInst()
        name = master_name(inst)
        if CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(name) or INVERTER.match(name):
            inverted ^= bool(INVERTER.match(name))
            net = input_iterm(inst).getNet()
        else:
            return None, inverted
    return None, inverted


# Flops with an asynchronous set or reset are the reset synchronizers' and
# have no scan twin, so they stay out of the chains
flops = []
asynchronous = []
unscanned = []
for inst in block.getInsts():
    name = master_name(inst)
    if not SEQUENTIAL.match(name) or CLOCK_GATE.match(name):
        continue
    if inst.findITerm("RESETN") is not None or inst.findITerm("SETN") is not None:
        asynchronous.append(inst.getName())
    elif SCAN_FLOP.match(name):
        flops.append(inst)
    else:
        unscanned.append(inst.getName())

print(f"[INFO] scan flops {len(flops)}, left out {sorted(asynchronous)}")
if unscanned:
    print(f"[ERROR] {len(unscanned)} flops without scan, first {unscanned[:5]}")
    sys.exit(1)

domain = {}
falling = {}
gate = {}
for inst in flops:
    source, inverted = clock_source(inst.findITerm("CLK"))
    if source not in (CORE_CLOCK, CONFIG_CLOCK):
        print(f"[ERROR] {inst.getName()} is clocked from {source}")
        sys.exit(1)
    domain[inst.getName()] = source
    falling[inst.getName()] = bool(FALLING.match(master_name(inst))) ^ inverted
    gate[inst.getName()] = clock_gate(inst.findITerm("CLK"))

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A flop whose data cone starts at a register of the other clock is a
# synchronizer's first stage. It is chained straight into the flop that it
# feeds, so that its output reaches nothing but the second stage.
bits = {CORE_CLOCK: 1, CONFIG_CLOCK: 2}
mask = {}
pending = []
for inst in block.getInsts():
    name = master_name(inst)
    source_bit = 0
    if inst.getMaster().isBlock():
        source_bit = bits[CORE_CLOCK]
    elif SEQUENTIAL.match(name) and not CLOCK_GATE.match(name):
        clock, _ = clock_source(inst.findITerm("CLK"))
        source_bit = bits.get(clock, 0)
    if source_bit:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                mask[net.getId()] = mask.get(net.getId(), 0) | source_bit
                pending.append(net)

while pending:
    net = pending.pop()
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        name = master_name(inst)
        if SEQUENTIAL.match(name) or inst.getMaster().isBlock():
            continue
        for out in inst.getITerms():
            out_net = out.getNet()
            if not out.isOutputSignal() or out_net is None:
                continue
            before = mask.get(out_net.getId(), 0)
            after = before | mask[net.getId()]
            if after != before:
                mask[out_net.getId()] = after
                pending.append(out_net)


def data_mask(inst):
    net = inst.findITerm("D").getNet()
    return 0 if net is None else mask.get(net.getId(), 0)


def sole_follower(inst):
    # The flop that the output reaches through single-load gates (the
    # synchronous reset among them), when it reaches nothing else
    net = inst.findITerm("QN").getNet()
    for _ in range(4):
        if net is None:
            return None
        loads = [load for load in net.getITerms() if load.isInputSignal()]
        if len(loads) != 1 or net.getBTerms():
            return None
        other = loads[0].getInst()
        if loads[0].getMTerm().getName() == "D" and other.getName() in domain:
            return other
        if SEQUENTIAL.match(master_name(other)) or other.getMaster().isBlock():
            return None
        net = output_iterm(other).getNet()
    return None


# Held data from the other clock (qualified by a synchronized level) reaches
# more than one flop or a port, and is chained as any other flop
first_stages = {}
held_data = 0
for inst in flops:
    own = bits[domain[inst.getName()]]
    if data_mask(inst) & ~own:
        second = sole_follower(inst)
        if second is not None and domain[second.getName()] == domain[inst.getName()]:
            first_stages[inst.getName()] = second
        else:
            held_data += 1

print(f"[INFO] synchronizer first stages {sorted(first_stages)}, held data flops {held_data}")

# ============================================================================
# Units and ordering
# ============================================================================
# A unit is one flop, or a first stage with its second stage behind it
seconds = {second.getName() for second in first_stages.values()}
units = []
for inst in flops:
    name = inst.getName()
    if name in seconds and name not in first_stages:
        continue
    members = [inst]
    while members[-1].getName() in first_stages:
        members.append(first_stages[members[-1].getName()])
    units.append(members)


def serpentine(group, from_top):
    def key(unit):
        x, y = centre(unit[0])
        band = int(y / BAND_UM)
        if from_top:
            band = -band
        return (band, x if band % 2 == 0 else -x)
    return sorted(group, key=key)


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        bterm = block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    return bterm


def pin_location(name):
    box = port(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def order_chain(group, port):
    # Falling-edge flops lead the chain. Each of them hands its bit to the
    # next stage half a cycle later, so every flop stays one shift stage.
    # The flops behind one clock gate follow each other, which keeps the
    # shift paths off the skew between gated and free branches.
    _, port_y = pin_location(port)
    ys = [centre(unit[0])[1] for unit in group] or [0]
    from_top = abs(port_y - max(ys)) < abs(port_y - min(ys))
    ordered = []
    for edge in (True, False):
        same_edge = [unit for unit in group if falling[unit[0].getName()] == edge]
        for name in sorted({gate[unit[0].getName()] for unit in same_edge}):
            ordered += serpentine([unit for unit in same_edge if gate[unit[0].getName()] == name], from_top)
    return ordered


def flatten(ordered):
    return [inst for unit in ordered for inst in unit]


core_units = [unit for unit in units if domain[unit[0].getName()] == CORE_CLOCK]
config_units = [unit for unit in units if domain[unit[0].getName()] == CONFIG_CLOCK]
core_total = sum(len(unit) for unit in core_units)

stripes = [[] for _ in range(CORE_CHAINS)]
count = 0
for unit in sorted(core_units, key=lambda unit: centre(unit[0])[0]):
    index = min(CORE_CHAINS - 1, count * CORE_CHAINS // core_total)
    stripes[index].append(unit)
    count += len(unit)

chain_order = sorted(range(CORE_CHAINS), key=lambda k: pin_location(f"scan_in[{k}]")[0])
chains = {}
for stripe, chain in zip(stripes, chain_order):
    chains[chain] = flatten(order_chain(stripe, f"scan_in[{chain}]"))
chains[CONFIG_CHAIN] = flatten(order_chain(config_units, f"scan_in[{CONFIG_CHAIN}]"))

# ============================================================================
# Netlist edits
# ============================================================================
buffer_master = db.findMaster(BUFFER_MASTER)


def new_buffer(name, near):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(int(near[0] * dbu), int(near[1] * dbu))
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


def scan_enable_nets():
    port_net = port("scan_en").getNet()
    nets = [port_net]
    for net in nets:
        for load in net.getITerms():
            inst = load.getInst()
            if load.isInputSignal() and BUFFER.match(master_name(inst)):
                nets.append(output_iterm(inst).getNet())
    return nets


enable_nets = scan_enable_nets()
enable_ids = {net.getId() for net in enable_nets}
# The widest stage of the port's buffer tree carries the enable on
enable_net = enable_nets[-1] if len(enable_nets) > 1 else enable_nets[0]
ties = set()

for chain, members in chains.items():
    scan_in = port(f"scan_in[{chain}]")
    head_net = scan_in.getNet()
    if head_net is None:
        head_net = new_net(scan_in.getName())
        scan_in.connect(head_net)
    buffered = [load for load in head_net.getITerms()
                if load.isInputSignal() and BUFFER.match(master_name(load.getInst()))]
    if buffered:
        previous = output_iterm(buffered[0].getInst()).getNet()
    else:
        buffer = new_buffer(f"scan_in_buffer_{chain}", pin_location(f"scan_in[{chain}]"))
        input_iterm(buffer).connect(head_net)
        previous = new_net(f"scan_in_{chain}_buffered")
        output_iterm(buffer).connect(previous)

    for inst in members:
        scan_data = inst.findITerm("SI")
        old = scan_data.getNet()
        if old is not None:
            tie = driver_of(old)
            if tie is not None and master_name(tie.getInst()).startswith("TIE"):
                ties.add(tie.getInst().getName())
            scan_data.disconnect()
        scan_data.connect(previous)
        scan_enable = inst.findITerm("SE")
        if scan_enable.getNet() is None or scan_enable.getNet().getId() not in enable_ids:
            old = scan_enable.getNet()
            if old is not None:
                tie = driver_of(old)
                if tie is not None and master_name(tie.getInst()).startswith("TIE"):
                    ties.add(tie.getInst().getName())
                scan_enable.disconnect()
            scan_enable.connect(enable_net)
        previous = inst.findITerm("QN").getNet()

    # The port gets its own buffer and net, since the RTL's constant net may
    # still hold other ports and loads
    scan_out = port(f"scan_out[{chain}]")
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        if old.getName() == scan_out.getName():
            old.rename(f"scan_out_{chain}_constant")
        tie = driver_of(old)
        if tie is not None and master_name(tie.getInst()).startswith("TIE"):
            ties.add(tie.getInst().getName())
    port_net = new_net(scan_out.getName())
    scan_out.connect(port_net)
    buffer = new_buffer(f"scan_out_buffer_{chain}", pin_location(scan_out.getName()))
    input_iterm(buffer).connect(previous)
    output_iterm(buffer).connect(port_net)

# Ties and nets left without loads go
for name in sorted(ties):
    inst = block.findInst(name)
    net = output_iterm(inst).getNet()
    if net is None or (len(net.getITerms()) == 1 and len(net.getBTerms()) == 0):
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)

# ============================================================================
# Report, repair and legalisation
# ============================================================================
with open(chain_report, "w") as report:
    report.write("# chain clock length falling first last\n")
    for chain in sorted(chains):
        members = chains[chain]
        report.write(f"{chain} {domain[members[0].getName()]} {len(members)} "
                     f"{sum(falling[inst.getName()] for inst in members)} "
                     f"{members[0].getName()} {members[-1].getName()}\n")
    for chain in sorted(chains):
        for position, inst in enumerate(chains[chain]):
            report.write(f"chain {chain} {position} {inst.getName()}\n")

lengths = [len(chains[chain]) for chain in range(CORE_CHAINS)]
print(f"[INFO] chain lengths {[len(chains[k]) for k in sorted(chains)]}")
if max(lengths) - min(lengths) > 2:
    print("[ERROR] core chains are not balanced")
    sys.exit(1)

# The functional constraints hold the scan enable at 0, and repair leaves a
# constant net unbuffered, so the case is lifted for the enable's tree
design.evalTclString("source flow/libs.tcl")
design.evalTclString("source flow/constraints.tcl")
design.evalTclString("unset_case_analysis [get_ports scan_en]")

# Once the enables are stitched, the tie cells drive only true constants (the
# reset synchronizers' tied pins among them): one cell beside each pin, so
# that no weak tie net crosses the block
for tie in (os.environ["TIE_HIGH"], os.environ["TIE_LOW"]):
    design.evalTclString(f"repair_tie_fanout -separation 1 {'/'.join(tie.split())}")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString("repair_design")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.writeDb(output_db)
