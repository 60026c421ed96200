# ============================================================================
# scan_swap.py : replace every plain flop by its scan twin
# ============================================================================

import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
db = block.getDataBase()

# The scan enable port gets a buffer of its own, which buffer_ports leaves
# out on an input held by case analysis
port_net = block.findBTerm("scan_en").getNet()
scan_enable = odb.dbNet_create(block, "scan_en_buffered")
for iterm in list(port_net.getITerms()):
    iterm.disconnect()
    iterm.connect(scan_enable)
buffer = odb.dbInst_create(block, db.findMaster("BUFx2_ASAP7_75t_L"), "scan_en_port_buffer")
buffer.findITerm("A").connect(port_net)
buffer.findITerm("Y").connect(scan_enable)

# Every scan input is tied low until the chains are stitched by location
# after placement
tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "scan_in_tie")
scan_input = odb.dbNet_create(block, "scan_in_tied")
tie.findITerm("L").connect(scan_input)

swapped = {}
for inst in list(block.getInsts()):
    twin = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", inst.getMaster().getName())
    if not twin:
        continue
    master = db.findMaster(f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)

    scan = odb.dbInst_create(block, master, name)
    for pin in ("CLK", "D", "QN", "VDD", "VSS"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(scan_input)
    swapped[master.getName()] = swapped.get(master.getName(), 0) + 1

left = [i.getName() for i in block.getInsts() if re.match(r"DFF[HL]Q", i.getMaster().getName())]
if left:
    raise SystemExit(f"flops without a scan twin: {' '.join(left[:10])}")
for name, count in sorted(swapped.items()):
    print(f"scan twin    {name:28s} {count}")

design.writeDb(f"{build}/3_1_scan.odb")
