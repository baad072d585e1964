import fnmatch
import os
import re
import sys

import odb

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"setting {name} is missing")
    return value


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


def swap(db, block):
    """Replace each plain flop by its scan twin, keeping name, drive and flavour."""
    _, scan_enable = port_net(block, setting("SCAN_ENABLE_PORT", "scan_en"))
    count = 0
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if master is None:
            sys.exit(f"no scan twin for {inst.getMaster().getName()}")
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getMTerm().getSigType() in ("POWER", "GROUND")}
        odb.dbInst_destroy(inst)
        twin = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            twin.findITerm(pin).connect(net)
        twin.findITerm("SE").connect(scan_enable)
        count += 1
    print(f"swapped {count} flops to scan flops")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_source(iterm):
    """Port that clocks a register pin, through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        upstream = single_input(inst)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def scan_edge(block):
    """Die edge nearest to the scan input pins."""
    die = block.getDieArea()
    boxes = [bpin.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")
             for bpin in bterm.getBPins()]
    if not boxes:
        sys.exit("scan inputs have no placed pins")
    x = sum((box.xMin() + box.xMax()) // 2 for box in boxes) // len(boxes)
    y = sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def axes(block, edge):
    """Position of a flop along the scan edge and its depth away from it."""
    die = block.getDieArea()

    def along_and_depth(inst):
        x, y = inst.getLocation()
        return {
            "west": (y, x - die.xMin()),
            "east": (y, die.xMax() - x),
            "south": (x, y - die.yMin()),
            "north": (x, die.yMax() - y),
        }[edge]
    return along_and_depth


def loop(flops, position, band):
    """Order flops out from the scan edge and back, so both chain ends lie near the pins."""
    flops = sorted(flops, key=lambda inst: position(inst)[0])
    outward, inward = flops[:len(flops) // 2], flops[len(flops) // 2:]

    def serpentine(group, descending):
        def key(inst):
            along, depth = position(inst)
            row = depth // band
            return (-row if descending else row, along if row % 2 == 0 else -along)
        return sorted(group, key=key)
    return serpentine(outward, False) + serpentine(inward, True)


def reconnect_output(block, name, net):
    """Drive a scan output port from a chain's last flop instead of its tie."""
    bterm, port = port_net(block, name)
    stage = port
    last_buffer = None
    while True:
        source = driver(stage)
        if source is None:
            break
        inst = source.getInst()
        upstream = single_input(inst)
        if upstream is None or not inst.getMaster().getName().startswith("BUF"):
            break
        last_buffer = upstream
        stage = upstream.getNet()
    if last_buffer is None:
        bterm.connect(net)
        stage = port
    else:
        last_buffer.connect(net)
    tie = driver(stage) if stage is not None else None
    if tie is not None and tie.getInst().getMaster().getName().startswith("TIE") and len(stage.getITerms()) == 1 and not stage.getBTerms():
        odb.dbInst_destroy(tie.getInst())
        odb.dbNet_destroy(stage)


def stitch(block):
    dbu = block.getDbUnitsPerMicron()
    clocks = setting("SCAN_CHAIN_CLOCKS").split()
    no_end = setting("SCAN_NO_END", "*stage1*").split()
    band = round(float(setting("SCAN_BAND", "5.4")) * dbu)

    domains = {}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        source = clock_source(inst.findITerm("CLK"))
        if source is None:
            sys.exit(f"scan flop {inst.getName()} has no clock port")
        domains.setdefault(source, []).append(inst)
    extra = set(domains) - set(clocks)
    if extra:
        sys.exit(f"scan flops on clocks without a chain: {sorted(extra)}")

    edge = scan_edge(block)
    position = axes(block, edge)
    print(f"scan pins on the {edge} edge")
    report = []
    for clock in sorted(set(clocks)):
        chains = [index for index, name in enumerate(clocks) if name == clock]
        # Each chain takes a stripe across the scan edge and loops out and back within it.
        flops = sorted(domains.get(clock, []), key=lambda inst: position(inst)[0])
        if len(flops) < len(chains):
            sys.exit(f"clock {clock}: {len(flops)} flops for {len(chains)} chains")
        for part, index in enumerate(chains):
            start = len(flops) * part // len(chains)
            stop = len(flops) * (part + 1) // len(chains)
            chain = loop(flops[start:stop], position, band)
            # A chain never ends on a synchronizer's first stage.
            while any(fnmatch.fnmatchcase(chain[-1].getName(), pattern) for pattern in no_end):
                chain.insert(0, chain.pop())
            _, scan_in = port_net(block, f"scan_in[{index}]")
            previous = scan_in
            for inst in chain:
                inst.findITerm("SI").connect(previous)
                previous = inst.findITerm("QN").getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, inst.getName() + "_qn")
                    inst.findITerm("QN").connect(previous)
            reconnect_output(block, f"scan_out[{index}]", previous)
            report.append((index, clock, chain))
            print(f"chain {index} on {clock}: {len(chain)} flops, {chain[0].getName()} to {chain[-1].getName()}")
    with open(os.path.join(setting("STAGE_DIR"), "scan_chains.txt"), "w") as handle:
        for index, clock, chain in report:
            handle.write(f"chain {index} clock {clock} length {len(chain)} in scan_in[{index}] out scan_out[{index}]\n")
            for inst in chain:
                handle.write(f"  {inst.getName()}\n")


def main():
    command, source, target = sys.argv[1:4]
    db, block = open_block(source)
    if command == "swap":
        swap(db, block)
    elif command == "stitch":
        stitch(block)
    else:
        sys.exit(f"unknown command {command}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
