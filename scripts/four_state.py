#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/four_state_tb.sv"
ICG_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"
RTL_GROUPS = ["rtl/smc_pkg.sv", "rtl/lib/*.sv", "rtl/models/*.sv", "rtl/engine/*.sv",
              "rtl/expander/*.sv", "rtl/top/*.sv"]
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ["R", "L", "SL"]
TIMEOUT_S = 300


def fail(message):
    print(f"FOUR_STATE FAIL {message}")
    sys.exit(1)


def rtl_files():
    files = []
    for group in RTL_GROUPS:
        matches = sorted(glob.glob(os.path.join(ROOT, group)))
        if not matches:
            fail(f"no RTL matches {group}")
        files += matches
    return files


def defined_modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", handle.read(), re.M))


def reachable(files, roots, extra_texts):
    """RTL files of the modules that the roots or the given texts reach by name."""
    by_module = {os.path.splitext(os.path.basename(path))[0]: path for path in files}
    texts = {name: open(path).read() for name, path in by_module.items()}
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in by_module) + r")\b")
    wanted = set(roots)
    for text in extra_texts:
        wanted |= set(pattern.findall(text))
    pending = list(wanted)
    while pending:
        name = pending.pop()
        if name not in texts:
            continue
        for used in set(pattern.findall(texts[name])) - wanted:
            wanted.add(used)
            pending.append(used)
    return [path for name, path in by_module.items() if name in wanted]


def cell_models(cell_dir, out_dir):
    """The kit's RVT models, with copies renamed for the other flavours."""
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    if not sources:
        fail(f"no cell models in {cell_dir}")
    sources.append(os.path.join(cell_dir, "empty.v"))
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing cell model {source}")
    text = "".join(open(source).read() + "\n" for source in sources)
    target = os.path.join(out_dir, "asap7_cells.v")
    with open(target, "w") as handle:
        for flavour in FLAVOURS:
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
    return target


def run(command, log, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {TIMEOUT_S} s")
        handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of smc_top in Icarus.")
    parser.add_argument("--netlist", nargs="+", default=[], metavar="FILE",
                        help="netlists whose modules replace the RTL of the same names, simulated with the kit's cell models")
    parser.add_argument("--cells", default=CELL_DIR, metavar="DIR",
                        help="the kit's Verilog cell models, used with --netlist")
    parser.add_argument("--wrapper", metavar="FILE",
                        help="a module around smc_top that the bench drives instead (file name = module name)")
    parser.add_argument("--name", help="run folder under build/checks/four_state (default from the options)")
    args = parser.parse_args()

    name = args.name
    if name is None:
        name = "rtl"
        if args.netlist:
            name = "netlist"
        if args.wrapper:
            name = os.path.splitext(os.path.basename(args.wrapper))[0]
    out_dir = os.path.join(ROOT, "build", "checks", "four_state", name)
    os.makedirs(out_dir, exist_ok=True)

    # SOURCES
    files = rtl_files()
    replaced = set()
    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        modules = defined_modules(path)
        if not modules:
            fail(f"no module in {path}")
        replaced |= modules
    if args.netlist:
        files = [path for path in files if os.path.splitext(os.path.basename(path))[0] not in replaced]
        roots = [] if "smc_top" in replaced else ["smc_top"]
        files = reachable(files, roots + ["smc_pkg"], [open(path).read() for path in args.netlist])
        files += [os.path.abspath(path) for path in args.netlist]
        files.append(cell_models(args.cells, out_dir))
        print(f"netlist modules: {' '.join(sorted(replaced))}")
    else:
        files.append(os.path.join(ROOT, ICG_MODEL))

    defines = []
    if args.wrapper:
        if not os.path.isfile(args.wrapper):
            fail(f"missing wrapper {args.wrapper}")
        files.append(os.path.abspath(args.wrapper))
        dut = os.path.splitext(os.path.basename(args.wrapper))[0]
        defines.append(f"-DFOUR_STATE_DUT={dut}")
    files.append(os.path.join(ROOT, BENCH))
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # COMPILE
    image = os.path.join(out_dir, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_log = os.path.join(out_dir, "compile.log")
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + defines + files
    result = run(command, compile_log, ROOT)
    errors = [line for line in result.stdout.splitlines()
              if ("error" in line.lower() or "sorry" in line.lower()) and "edge-sensitive path" not in line]
    if result.returncode != 0 or not os.path.isfile(image):
        print("\n".join(errors[:20]))
        fail(f"iverilog stopped (exit {result.returncode}), see {os.path.relpath(compile_log, ROOT)}")

    # SIMULATE
    sim_log = os.path.join(out_dir, "sim.log")
    result = run(["vvp", "-n", image], sim_log, ROOT)
    lines = result.stdout.splitlines()
    for line in lines:
        if re.match(r"^\S+\s+[01xzXZ]+\s+unknown samples", line) or line.startswith("FOUR_STATE"):
            print(line)
    passed = result.returncode == 0 and lines and any(line == "FOUR_STATE PASS" for line in lines)
    if not passed:
        if not any(line.startswith("FOUR_STATE FAIL") for line in lines):
            print("\n".join(lines[-10:]))
            fail(f"simulation ended without a verdict (exit {result.returncode}), see {os.path.relpath(sim_log, ROOT)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
