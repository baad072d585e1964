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


# RESET STATE
# Flops are simulated in three values with every reset held, then released, with other inputs unknown.
UNKNOWN = 2
LIBERTY_ITEM = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)|^\s*function\s*:\s*"([^"]*)"', re.M)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])")


def value_not(a):
    return UNKNOWN if a == UNKNOWN else 1 - a


def value_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else UNKNOWN


def value_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else UNKNOWN


def value_xor(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else a ^ b


def compile_function(text):
    """Liberty function as a Python function of a dict of pin values."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"value_not({operand()})"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return token
        return f"pins[{token!r}]"

    def term():
        result = operand()
        while peek() is not None and peek() not in ("+", ")", "^"):
            if peek() == "*":
                take()
            result = f"value_and({result}, {operand()})"
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result = f"value_xor({result}, {term()})"
        return result

    def expression():
        result = exclusive()
        while peek() == "+":
            take()
            result = f"value_or({result}, {exclusive()})"
        return result
    return eval(f"lambda pins: {expression()}")


def cell_functions(masters):
    functions = {}
    for path in setting("SS_LIBS").split():
        with open(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            kind, name, function = match.groups()
            if kind == "cell":
                cell = name
            elif kind == "pin":
                pin = name
            elif cell in masters and function and not function.startswith("I"):
                functions[(cell, pin)] = compile_function(function)
    return functions


def reset_states(block):
    """Names of the flops known under reset, and of those that stay known after its release."""
    resets = setting("SCAN_RESET_PORTS", "rst_n presetn").split()
    held_low = resets + setting("SCAN_TEST_PORTS", "scan_en scan_mode").split()
    insts = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    functions = cell_functions({inst.getMaster().getName() for inst in insts})
    flops, gates = [], []
    for inst in insts:
        master = inst.getMaster()
        if master.getName().startswith(setting("SCAN_FLOP_PREFIX", "SDFH")) or master.isSequential():
            flops.append(inst)
        elif any((master.getName(), iterm.getMTerm().getName()) in functions for iterm in inst.getITerms()):
            gates.append(inst)

    # Gates in order of evaluation
    driven_by = {}
    for inst in gates:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                driven_by[iterm.getNet().getName()] = inst
    order, state = [], {}

    def visit(inst):
        pending = [(inst, False)]
        while pending:
            current, done = pending.pop()
            name = current.getName()
            if done:
                state[name] = 2
                order.append(current)
                continue
            if state.get(name):
                continue
            state[name] = 1
            pending.append((current, True))
            for iterm in current.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    source = driven_by.get(iterm.getNet().getName())
                    if source is not None and not state.get(source.getName()):
                        pending.append((source, False))
    for inst in gates:
        visit(inst)
    plan = []
    for inst in order:
        master = inst.getMaster().getName()
        inputs = [(iterm.getMTerm().getName(), iterm.getNet().getName()) for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        outputs = [(functions[(master, iterm.getMTerm().getName())], iterm.getNet().getName())
                   for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None and (master, iterm.getMTerm().getName()) in functions]
        plan.append((inputs, outputs))

    def pin_net(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else None

    def clock_enable(inst):
        """Enable and test enable nets of the clock gate ahead of a flop, through buffers."""
        iterm = inst.findITerm("CLK")
        net = iterm.getNet() if iterm is not None else None
        for _ in range(16):
            source = driver(net) if net is not None else None
            if source is None:
                return None
            gate = source.getInst()
            if gate.getMaster().getName().startswith("ICG"):
                return pin_net(gate, "ENA"), pin_net(gate, "SE")
            upstream = single_input(gate)
            if upstream is None:
                return None
            net = upstream.getNet()
        return None
    registers = [(inst.getName(), pin_net(inst, "D"), pin_net(inst, "SE"), pin_net(inst, "SI"), pin_net(inst, "RESETN"),
                  pin_net(inst, "SETN"), pin_net(inst, "QN"), pin_net(inst, "Q"), clock_enable(inst)) for inst in flops]
    state = {}
    ports = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}

    def run(values, cycles):
        known = None
        for _ in range(cycles):
            for inputs, outputs in plan:
                pins = {pin: values.get(net, UNKNOWN) for pin, net in inputs}
                for function, net in outputs:
                    values[net] = function(pins)
            updates = {}
            for name, d, se, si, resetn, setn, qn, q, gate in registers:
                data = values.get(d, UNKNOWN) if d else UNKNOWN
                select = values.get(se, 0) if se else 0
                if select == 1:
                    data = values.get(si, UNKNOWN) if si else UNKNOWN
                elif select == UNKNOWN and data != values.get(si, UNKNOWN):
                    data = UNKNOWN
                # A gated clock that stays closed keeps the flop, and one that may open leaves it unknown.
                if gate is not None:
                    enable = value_or(values.get(gate[0], UNKNOWN), values.get(gate[1], UNKNOWN))
                    held = state.get(name, UNKNOWN)
                    if enable == 0:
                        data = held
                    elif enable == UNKNOWN and data != held:
                        data = UNKNOWN
                if resetn and values.get(resetn, UNKNOWN) == 0:
                    data = 0
                elif setn and values.get(setn, UNKNOWN) == 0:
                    data = 1
                updates[name] = (data, qn, q)
            now = set()
            for name, (data, qn, q) in updates.items():
                state[name] = data
                if qn:
                    values[qn] = value_not(data)
                if q:
                    values[q] = data
                if data != UNKNOWN:
                    now.add(name)
            known = now if known is None else known & now
        return now, known

    values = {}
    for name in held_low:
        if name in ports:
            values[ports[name]] = 0
    under_reset, _ = run(values, int(setting("SCAN_RESET_CYCLES", "16")))
    for name in resets:
        if name in ports:
            values[ports[name]] = 1
    _, after_release = run(values, int(setting("SCAN_RESET_CYCLES", "16")))
    return under_reset, after_release & under_reset


def end_chain(chain, candidates, position):
    """Move the candidate flop nearest to the chain's last flop to the end."""
    if not candidates:
        return False
    along, depth = position(chain[-1])
    best = min(candidates, key=lambda inst: abs(position(inst)[0] - along) + abs(position(inst)[1] - depth))
    chain.remove(best)
    chain.append(best)
    return True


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

    under_reset, steady = reset_states(block)
    print(f"{len(under_reset)} flops known under reset, {len(steady)} of them also after release")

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
        built = {}
        for part, index in enumerate(chains):
            start = len(flops) * part // len(chains)
            stop = len(flops) * (part + 1) // len(chains)
            built[index] = loop(flops[start:stop], position, band)

        # A chain ends on a flop that reset sets and that stays known after release, so that scan_out
        # is known from reset on, and never on a synchronizer's first stage. A chain without such a
        # flop borrows the nearest one from another chain of its clock.
        def may_end(inst):
            return inst.getName() in steady and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in no_end)
        ends = set()
        for index in sorted(built, key=lambda index: not any(may_end(inst) for inst in built[index])):
            chain = built[index]
            own = [inst for inst in chain if may_end(inst)]
            if not own:
                borrowed = [inst for other in built.values() if other is not chain
                            for inst in other if may_end(inst) and inst.getName() not in ends]
                if not borrowed:
                    sys.exit(f"no flop that reset sets is left for chain {index}")
                along, depth = position(chain[-1])
                own = [min(borrowed, key=lambda inst: abs(position(inst)[0] - along) + abs(position(inst)[1] - depth))]
                for other in built.values():
                    if own[0] in other:
                        other.remove(own[0])
                chain.append(own[0])
            end_chain(chain, own, position)
            ends.add(chain[-1].getName())

        for index, chain in built.items():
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
