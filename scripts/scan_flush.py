#!/usr/bin/env python3

import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/scan_flush_tb.sv"
MACRO_MODELS = "rtl/models/*.sv"
PARTITIONS = ["smc_engine", "smc_expander"]
DATABASES = ["final.odb", "6_cts.odb", "5_place.odb", "4_2_stitched.odb", "4_gplace.odb"]
LIB_GROUPS = ["AO_{vt}_SS_nldm_211120", "INVBUF_{vt}_SS_nldm_220122", "OA_{vt}_SS_nldm_211120",
              "SEQ_{vt}_SS_nldm_220123", "SIMPLE_{vt}_SS_nldm_211120"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_PREFIX = "spare_"
SPARE_INPUTS = ("CLK", "D", "SI", "SE")
TIMEOUT_S = 600


def fail(message):
    print(f"SCAN_FLUSH FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT, timeout=TIMEOUT_S):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s, see {os.path.relpath(log, ROOT)}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        handle.write(result.stdout)
    return result


# NETLISTS FROM THE FLOW
def database(level):
    for name in DATABASES:
        path = os.path.join(ROOT, "build", "flow", level, name)
        if os.path.isfile(path):
            return path
    fail(f"no stitched database of {level} under build/flow/{level} ({', '.join(DATABASES)})")


def write_netlist(level, out_dir):
    source = database(level)
    target = os.path.join(out_dir, f"{level}.v")
    script = os.path.join(out_dir, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {source}\nwrite_verilog {target}\n")
    if os.path.exists(target):
        os.remove(target)
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                 os.path.join(out_dir, f"write_{level}.log"))
    if result.returncode != 0 or not os.path.isfile(target):
        fail(f"openroad could not write the netlist of {source}")
    print(f"netlist {os.path.relpath(target, ROOT)} from {os.path.relpath(source, ROOT)}")
    return target


def chain_list(level):
    """Chain lengths that the flow reported when it stitched the level."""
    path = os.path.join(ROOT, "build", "flow", level, "scan_chains.txt")
    if not os.path.isfile(path):
        return {}
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock \S+ length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.instances = {}    # name -> (master, {pin: [bit nets, msb first]})
        self.assigns = []      # (left bit, right bit)


def strip(name):
    return name[1:] if name.startswith("\\") else name


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = read_module(tokens, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def read_module(tokens, position):
    module = Module(strip(tokens[position]))
    while tokens[position] != ";":
        position += 1
    position += 1
    widths = {}
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while True:
                name = strip(tokens[position])
                if word != "wire":
                    module.ports[name] = (word, msb, lsb)
                widths[name] = (msb, lsb)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif word == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left = bits(tokens[position + 1:equal], widths)
            right = bits(tokens[equal + 1:end], widths)
            module.assigns += list(zip(left, right))
            position = end + 1
        else:
            master = strip(word)
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = strip(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = strip(tokens[position + 1])
                    start = position + 3
                    depth = 1
                    position = start
                    while depth:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                    pins[pin] = bits(tokens[start:position - 1], widths)
                    if tokens[position] == ",":
                        position += 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
            position += 2
    return module, position + 1


def bits(expression, widths):
    """Bit nets of a connection, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        parts = [[]]
        for token in expression[1:-1]:
            if token == ",":
                parts.append([])
            else:
                parts[-1].append(token)
        for part in parts:
            result += bits(part, widths)
        return result
    if "'" in expression[0]:
        size, value = expression[0].split("'")
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "d": 10, "h": 16}[value[0].lower()])
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
    name = strip(expression[0])
    if len(expression) >= 4 and expression[1] == "[":
        if expression[3] == ":":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [f"{name}[{expression[2]}]"]
    msb, lsb = widths.get(name, (None, None))
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# CHAIN TRACE
class Connectivity:
    def __init__(self, module):
        self.module = module
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, master, pin, index, len(nets)))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, "assign", left, 0, 1))
        self.outputs = set()
        for name, (direction, _, _) in module.ports.items():
            if direction == "output" and name.startswith("scan_out"):
                self.outputs |= set(port_bits(module, name))

    def pin_net(self, instance, pin):
        nets = self.module.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def trace(modules, connectivity, net, path_name):
    """Follow one chain from a net to a scan output port of the same module.

    Returns (flops, inversions, output bit, problem, flop names)."""
    flops = 0
    inversions = 0
    names = []
    seen = set()
    while True:
        if net in connectivity.outputs:
            return flops, inversions, net, None, names
        ends = []
        frontier = [(net, 0)]
        visited = {net}
        while frontier:
            current, parity = frontier.pop()
            if current in connectivity.outputs and current != net:
                ends.append(("port", current, parity, None))
                continue
            for instance, master, pin, index, width in connectivity.loads.get(current, []):
                if master == "assign":
                    if pin not in visited:
                        visited.add(pin)
                        frontier.append((pin, parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", instance, parity, None))
                elif master in modules and pin.startswith("scan_in"):
                    ends.append(("block", instance, parity, (pin, index, width)))
                elif re.match(r"^(BUF|HB\dx|INV)", master) and pin == "A":
                    output = connectivity.pin_net(instance, "Y")
                    if output and output not in visited:
                        visited.add(output)
                        frontier.append((output, parity ^ (1 if master.startswith("INV") else 0)))
        if not ends:
            return flops, inversions, None, f"{path_name} stops after {flops} flops at net {net}", names
        if len(ends) > 1:
            return flops, inversions, None, f"{path_name} forks after {flops} flops at net {net}", names
        kind, target, parity, detail = ends[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, target, None, names
        if target in seen:
            return flops, inversions, None, f"{path_name} loops at {target}", names
        seen.add(target)
        if kind == "flop":
            flops += 1
            inversions += 1
            names.append(target)
            net = connectivity.pin_net(target, "QN")
            if net is None:
                return flops, inversions, None, f"{path_name} ends at {target}, whose QN is open", names
            continue
        master, pins = connectivity.module.instances[target]
        pin, index, width = detail
        child = modules[master]
        # A block's bus pin may come as one escaped bit (.\scan_in[0] (net)).
        entry_bit = pin if "[" in pin else port_bits(child, pin)[index]
        child_flops, child_inversions, exit_bit, problem, child_names = trace(
            modules, Connectivity(child), entry_bit, f"{path_name}/{target}")
        flops += child_flops
        inversions += child_inversions
        names += [f"{target}/{name}" for name in child_names]
        if problem:
            return flops, inversions, None, problem, names
        if exit_bit in pins:
            net = pins[exit_bit][0]
            continue
        exit_port = re.match(r"^(\w+)", exit_bit).group(1)
        exit_nets = pins.get(exit_port, [])
        exit_position = port_bits(child, exit_port).index(exit_bit)
        if exit_position >= len(exit_nets):
            return flops, inversions, None, f"{path_name} leaves {target} at open pin {exit_bit}", names
        net = exit_nets[exit_position]


def count_cells(modules, name, pattern):
    total = 0
    for master, _ in modules[name].instances.values():
        if master in modules:
            total += count_cells(modules, master, pattern)
        elif pattern.match(master):
            total += 1
    return total


def spare_flops(modules, name, prefix=""):
    """Spare scan flops below a module, and those of them with an input that no tie cell drives."""
    module = modules[name]
    tied = {"1'b0", "1'b1"}
    for master, pins in module.instances.values():
        if master.startswith("TIE"):
            for nets in pins.values():
                tied.update(nets)
    spares = []
    loose = []
    for instance, (master, pins) in module.instances.items():
        if master in modules:
            child_spares, child_loose = spare_flops(modules, master, f"{prefix}{instance}/")
            spares += child_spares
            loose += child_loose
        elif SCAN_FLOP.match(master) and instance.startswith(SPARE_PREFIX):
            spares.append(prefix + instance)
            untied = [pin for pin in SPARE_INPUTS if len(pins.get(pin, [])) != 1 or pins[pin][0] not in tied]
            if untied:
                loose.append((prefix + instance, untied))
    return spares, loose


def used_cells(modules, name, found=None):
    """Kit cells below a module, and whether any instance connects a pin."""
    found = {} if found is None else found
    for master, pins in modules[name].instances.values():
        if master in modules:
            used_cells(modules, master, found)
        else:
            found[master] = found.get(master, False) or bool(pins)
    return found


# CELL MODELS
def liberty_cells(names, cache_dir):
    """Functional models of the used kit cells, from the slow corner's Liberty."""
    wanted = sorted(name for name in names if CELL.match(name) and not CLOCK_GATE.match(name))
    key = hashlib.sha1(" ".join(wanted).encode()).hexdigest()[:12]
    target = os.path.join(cache_dir, f"cells_{key}.v")
    if os.path.isfile(target):
        return target
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    pieces = []
    header = None
    missing = set(wanted)
    for flavour in sorted({CELL.match(name).group(1) for name in wanted}):
        for group in LIB_GROUPS:
            stem = "asap7sc7p5t_" + group.format(vt=FLAVOURS[flavour])
            candidates = [os.path.join(lib_dir, stem + ".lib.gz"), os.path.join(lib_dir, stem + ".lib")]
            path = next((candidate for candidate in candidates if os.path.isfile(candidate)), None)
            if path is None:
                fail(f"missing Liberty {stem}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in
                      re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
            if header is None and starts:
                header = text[:starts[0][0]]
            for start, name in starts:
                if name in missing:
                    pieces.append(text[start:group_end(text, start)])
                    missing.discard(name)
    if missing:
        fail(f"no Liberty cell for {' '.join(sorted(missing))}")
    # Flushes that run side by side share the cache, so each writes files of its own first.
    stem = os.path.join(cache_dir, f"cells_{key}_{os.getpid()}")
    liberty = stem + ".lib"
    with open(liberty, "w") as handle:
        handle.write(header + "\n".join(pieces) + "\n}\n")
    result = run(["yosys", "-q", "-p", f"read_liberty {liberty}; write_verilog -noattr {stem}.v"], stem + ".log")
    if result.returncode != 0:
        fail(f"yosys could not read {liberty}")
    os.replace(stem + ".v", target)
    return target


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    fail("unbalanced Liberty group")


def own_models(cells, out_dir):
    """The ICG, which read_liberty leaves out (latch open while CLK is low, ENA or SE), and empty taps and fillers."""
    target = os.path.join(out_dir, "own_cells.sv")
    names = [name for name, connected in cells.items() if connected]
    with open(target, "w") as handle:
        for name in sorted(name for name, connected in cells.items() if not connected):
            handle.write(f"module {name};\nendmodule\n\n")
        for name in sorted(name for name in names if CLOCK_GATE.match(name)):
            handle.write(f"module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                         "  logic enable_latch;\n"
                         "  always_latch begin\n"
                         "    if (!CLK) begin\n"
                         "      enable_latch = ENA | SE;\n"
                         "    end\n"
                         "  end\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n\n")
    return target


# DELIBERATE FAULTS
def apply_recipe(recipe, netlists, modules, top, chains, out_dir):
    """Edit a copy of the netlist as the recipe says and return the new file list."""
    texts = {path: open(path).read() for path in netlists}
    with open(recipe) as handle:
        steps = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for step in steps:
        action = step[0]
        fields = dict(field.split("=") for field in step[1:])
        chain = int(fields["chain"])
        position = int(fields["flop"])
        names = chains[chain][5]
        if position >= len(names) or "/" in names[position]:
            fail(f"recipe step {' '.join(step)} does not fit chain {chain}")
        flop = names[position]
        if action == "clock_spare":
            spares = sorted(name for name, (master, _) in modules[top].instances.items()
                            if SCAN_FLOP.match(master) and name.startswith(SPARE_PREFIX))
            if not spares:
                fail(f"recipe step {' '.join(step)} finds no spare flop in {top}")
            clock = escape(modules[top].instances[flop][1]["CLK"][0])
            texts = replace_pin(texts, spares[0], "CLK", clock)
            print(f"recipe: {action} {spares[0]} on the clock of chain {chain} flop {position} ({flop}), CLK from {clock}")
            continue
        if action == "cut":
            source = "1'b0"
        elif action == "bypass":
            source = None
        else:
            fail(f"unknown recipe action {action}")
        if source is None:
            previous = names[position - 1]
            source = escape(modules[top].instances[previous][1]["SI"][0])
        texts = replace_pin(texts, flop, "SI", source)
        print(f"recipe: {action} chain {chain} at flop {position} ({flop}), SI from {source}")
    edited = []
    for path, text in texts.items():
        target = os.path.join(out_dir, "edited_" + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        edited.append(target)
    return edited


def replace_pin(texts, instance, pin, source):
    """Connect one pin of an instance to another net, in the file that holds the instance."""
    for path, text in texts.items():
        head = re.search(r"\s" + re.escape(escape(instance)) + r"\s*\(", text)
        if head is None:
            continue
        tail = text.index(";", head.end())
        block = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({source})", text[head.end():tail])
        edited = dict(texts)
        edited[path] = text[:head.end()] + block + text[tail:]
        return edited
    fail(f"instance {instance} not found in the netlist")


def escape(name):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist, in Verilator.")
    parser.add_argument("--level", choices=PARTITIONS + ["smc_top"],
                        help="take the stitched database of this level (and of the partitions, for smc_top) from build/flow")
    parser.add_argument("--netlist", nargs="+", default=[], metavar="FILE", help="stitched netlists instead of --level")
    parser.add_argument("--top", help="module to flush (default: the level, or the netlist module no other instantiates)")
    parser.add_argument("--test", metavar="RECIPE", help="break the netlist as the recipe says before the flush")
    parser.add_argument("--name", help="run folder under build/checks/scan_flush")
    args = parser.parse_args()
    if bool(args.level) == bool(args.netlist):
        parser.error("give exactly one of --level and --netlist")

    name = args.name or args.level or os.path.splitext(os.path.basename(args.netlist[0]))[0]
    if args.test:
        name += "_" + os.path.splitext(os.path.basename(args.test))[0]
    out_dir = os.path.join(ROOT, "build", "checks", "scan_flush", name)
    cache_dir = os.path.join(ROOT, "build", "checks", "cells")
    os.makedirs(out_dir, exist_ok=True)
    os.makedirs(cache_dir, exist_ok=True)

    # NETLISTS
    if args.level:
        levels = [args.level] + (PARTITIONS if args.level == "smc_top" else [])
        netlists = [write_netlist(level, out_dir) for level in levels]
    else:
        netlists = []
        for path in args.netlist:
            if not os.path.isfile(path):
                fail(f"missing netlist {path}")
            netlists.append(os.path.abspath(path))
    modules = read_netlists(netlists)
    if not modules:
        fail("no module in the netlists")
    top = args.top or args.level
    if top is None:
        used = {master for module in modules.values() for master, _ in module.instances.values()}
        roots = [module for module in modules if module not in used]
        if len(roots) != 1:
            fail(f"name the top with --top (candidates {' '.join(roots)})")
        top = roots[0]
    if top not in modules:
        fail(f"no module {top} in the netlists")

    # TRACE
    def trace_all():
        design = modules[top]
        connectivity = Connectivity(design)
        found = []
        for index, bit in enumerate(reversed(port_bits(design, "scan_in"))):
            found.append((index,) + trace(modules, connectivity, bit, f"chain {index}"))
        return found

    chains = trace_all()
    if args.test:
        netlists = apply_recipe(args.test, netlists, modules, top, chains, out_dir)
        modules = read_netlists(netlists)
        chains = trace_all()

    problems = []
    expected = {}
    reported = chain_list(top) if args.level else {}
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9}  end")
    for index, flops, inversions, exit_bit, problem, names in chains:
        print(f"{index:>5} {flops:>6} {'yes' if inversions % 2 else 'no':>9}  {exit_bit or '-'}")
        if problem:
            problems.append(problem)
            if index in reported:
                expected[index] = (reported[index], reported[index] % 2)
            continue
        if exit_bit != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {exit_bit}")
        if index in reported and reported[index] != flops and not (top == "smc_top" and index >= 5):
            problems.append(f"chain {index} holds {flops} flops, the flow's chain list says {reported[index]}")
        expected[index] = (flops, inversions % 2)
    # Spare flops stay off the chains with every input on their cluster's tie cell.
    spares, loose_spares = spare_flops(modules, top)
    scan_flops = count_cells(modules, top, SCAN_FLOP) - len(spares)
    on_chains = sum(chain[1] for chain in chains)
    other_flops = count_cells(modules, top, re.compile(r"^(DFF|DHL|DLL|ASYNC)"))
    print(f"scan flops {scan_flops}, on chains {on_chains}, spare scan flops {len(spares)}, "
          f"other sequential cells {other_flops}")
    for spare, pins in loose_spares:
        problems.append(f"spare flop {spare} has {' '.join(pins)} off its tie cell")
    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} scan flops not reached from a scan input")

    # MODELS
    cells = used_cells(modules, top)
    models = [liberty_cells([name for name, connected in cells.items() if connected], cache_dir),
              own_models(cells, out_dir)]
    models += sorted(glob.glob(os.path.join(ROOT, MACRO_MODELS)))
    bench = os.path.join(ROOT, BENCH)
    for path in models + [bench]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # BUILD
    chain_count = len(chains)
    longest = max([flops for flops, _ in expected.values()] + [1])
    cycles = 2 * longest + 16
    build_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(build_dir, "Vscan_flush_tb")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_flush_tb", "-Mdir", build_dir, f"-GCHAINS={chain_count}",
               f"+define+SCAN_FLUSH_DUT={top}", "-CFLAGS", "-O1"]
    if top == "smc_top":
        command.append("+define+SCAN_FLUSH_PCLK")
    command += models + netlists + [bench]
    result = run(command, os.path.join(out_dir, "verilator.log"))
    if result.returncode != 0 or not os.path.isfile(binary):
        print("\n".join([line for line in result.stdout.splitlines() if "Error" in line][:20]))
        fail(f"verilator stopped (exit {result.returncode}), see {os.path.relpath(out_dir, ROOT)}/verilator.log")

    # SHIFT
    sim_log = os.path.join(out_dir, "sim.log")
    result = run([binary, f"+cycles={cycles}"], sim_log)
    rows = []
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)$", line)
        if match:
            rows.append((match.group(2)[::-1], match.group(3)[::-1]))
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout or len(rows) != cycles:
        fail(f"simulation ended early ({len(rows)} of {cycles} cycles, exit {result.returncode}), see {os.path.relpath(sim_log, ROOT)}")

    # COMPARE
    print(f"shifted {cycles} cycles at 10 ns through {chain_count} chains")
    print(f"{'chain':>5} {'length':>6} {'compared':>8} {'mismatches':>10}  seen delay")
    for index in range(chain_count):
        sent = [int(row[0][index]) for row in rows]
        received = [int(row[1][index]) for row in rows]
        seen = seen_delay(sent, received, longest)
        if index not in expected:
            print(f"{index:>5} {'-':>6} {'-':>8} {'-':>10}  {seen}")
            problems.append(f"chain {index} has no expected length")
            continue
        length, inverting = expected[index]
        compared = range(length, cycles)
        mismatches = sum(1 for cycle in compared if received[cycle] != sent[cycle - length] ^ inverting)
        print(f"{index:>5} {length:>6} {len(compared):>8} {mismatches:>10}  {seen}")
        if mismatches:
            problems.append(f"chain {index} scan_out differs from the pattern {length} cycles back in {mismatches} of {len(compared)} cycles")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("SCAN_FLUSH PASS")


def seen_delay(sent, received, longest):
    """Delay and polarity at which the output repeats the input, for the report."""
    for delay in range(0, min(len(sent), 2 * longest + 1)):
        window = range(delay, len(sent))
        if len(window) < 32:
            break
        for polarity in (0, 1):
            if all(received[cycle] == sent[cycle - delay] ^ polarity for cycle in window):
                return f"{delay}{' inverted' if polarity else ''}"
    return "none"


if __name__ == "__main__":
    main()
