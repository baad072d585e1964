import os
import sys

import odb


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"setting {name} is missing")
    return value


def is_buffer(iterm):
    return iterm.getInst().getMaster().getName().startswith("BUF")


def add_buffer(block, master, bterm, name):
    """Put a port buffer between a scan port and the cells on its net."""
    net = bterm.getNet()
    inst = odb.dbInst_create(block, master, name)
    inner = odb.dbNet_create(block, name + "_net")
    box = bterm.getBBox()
    inst.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        supply = iterm.getMTerm().getSigType()
        if supply in supplies:
            iterm.connect(supplies[supply])
    for iterm in list(net.getITerms()):
        if iterm.getInst() == inst:
            continue
        iterm.disconnect()
        iterm.connect(inner)
    if bterm.getIoType() == "INPUT":
        inst.findITerm(input_pin).connect(net)
        inst.findITerm(output_pin).connect(inner)
    else:
        inst.findITerm(input_pin).connect(inner)
        inst.findITerm(output_pin).connect(net)

# SCAN PORT BUFFERS
# The placement stage buffers every port before the chains exist, so a scan input that was unloaded
# then reaches its first scan flop directly once the chains are stitched.
path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
master_name, input_pin, output_pin = setting("PORT_BUFFER").split()
supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
master = db.findMaster(master_name)
if master is None:
    sys.exit(f"no master {master_name}")

added = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if not name.startswith(("scan_in[", "scan_out[")):
        continue
    net = bterm.getNet()
    if net is None:
        sys.exit(f"scan port {name} has no net")
    iterms = list(net.getITerms())
    if not iterms:
        sys.exit(f"scan port {name} reaches no cell")
    if bterm.getIoType() == "INPUT":
        buffered = all(is_buffer(iterm) for iterm in iterms)
    else:
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        buffered = len(drivers) == 1 and is_buffer(drivers[0])
    if buffered:
        continue
    buffer_name = "scan_port_" + name.replace("[", "_").replace("]", "")
    add_buffer(block, master, bterm, buffer_name)
    print(f"{name}: port buffer {buffer_name}")
    added += 1

print(f"{added} scan ports buffered")
odb.write_db(db, path)
