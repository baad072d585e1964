import argparse
import fnmatch
import os
import re
import sys

import odb

# PLAN
# Outline, pin, macro and scan targets of each level. Utilization is in percent of the core.
PLAN = {
    "smc_engine": {
        "utilization": 54,
        "chains": ["clk"] * 4,
        "top_layer": "M6",
        "sides": {"east": ["*"]},
    },
    "smc_expander": {
        "utilization": 52,
        "chains": ["clk"] * 4,
        "top_layer": "M6",
        "sides": {"west": ["rpt_*"], "east": ["wr_*"]},
    },
    "smc_top": {
        "utilization": None,
        "chains": ["clk"] * 4 + ["pclk"],
        "top_layer": "M7",
        "sides": {"west": ["rpt_*", "apb_*", "irq", "pclk"], "east": ["prec_*"], "south": ["clk", "scan_*"]},
    },
}

UTILIZATION_TOLERANCE = 3.0  # points
SQUARE_TOLERANCE_UM = 1.0
INSET_UM = 10.0
INSET_TOLERANCE_UM = 0.5
CHANNEL_MAX_UM = 12.0
CLOCK_PIN_TOLERANCE_UM = 10.0
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

# Partitions at the top: orientation and the die edges that each stands in from.
PARTITIONS = {
    "u_engine0": ("R0", ["west", "north"]),
    "u_engine1": ("MY", ["east", "north"]),
    "u_engine2": ("MX", ["west", "south"]),
    "u_engine3": ("R180", ["east", "south"]),
    "u_expander": ("R0", ["west"]),
}
CHANNELS = [("u_engine0", "u_expander"), ("u_expander", "u_engine2")]

# Spare cells: reach from any logic cell to a cluster, least share of the logic area, and the kinds
# that every cluster holds (AO22 stands for the MUX2 that the kit lacks).
SPARE_PREFIX = "spare_"
SPARE_REACH_UM = 30.0
SPARE_AREA_PCT = 1.0
SPARE_KINDS = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "XNOR2", "AO22", "SDFH", "ICG"]

# Stages in order, and the words of database names that belong to each. Chains are stitched after global placement.
STAGES = ["floorplan", "place", "cts", "route", "final"]
STAGE_WORDS = {"floorplan": ["floorplan", "outline", "macros", "scan", "pdn"], "place": ["place", "stitched"],
               "cts": ["cts"], "route": ["route", "grt"], "final": ["final"]}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")

results = []


def report(status, check, text):
    results.append((status, check, text))


def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL settings: {path} does not exist")
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match[1]] = match[2].strip()
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.isfile(args.odb):
            sys.exit(f"FAIL database: {args.odb} does not exist")
        odb.read_db(db, args.odb)
    else:
        if not os.path.isfile(args.def_file):
            sys.exit(f"FAIL database: {args.def_file} does not exist")
        lef_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
        names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeregfile_64x64.lef"]
        for name in names:
            odb.read_lef(db, os.path.join(lef_dir, name))
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit("FAIL database: no block in the input")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def nearest_side(box, inner):
    """The edge of box nearest to the centre of inner."""
    x = (inner.xMin() + inner.xMax()) / 2
    y = (inner.yMin() + inner.yMax()) / 2
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def pin_box(pins):
    boxes = [pin.getBBox() for pin in pins]
    return odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                    max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def box_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(box, other, margin=0):
    """Whether other reaches into box grown by margin."""
    return (other.xMax() > box.xMin() - margin and other.xMin() < box.xMax() + margin and
            other.yMax() > box.yMin() - margin and other.yMin() < box.yMax() + margin)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def placed(inst):
    return inst.getPlacementStatus() not in ("NONE", "UNPLACED")


# SETTINGS
def check_settings(level, settings):
    plan = PLAN[level]
    if plan["utilization"] is not None:
        value = settings.get("CORE_UTILIZATION")
        report("PASS" if value and float(value) == plan["utilization"] else "FAIL", "settings",
               f"CORE_UTILIZATION = {value} (plan {plan['utilization']})")
    value = settings.get("MAX_ROUTING_LAYER")
    report("PASS" if value == plan["top_layer"] else "FAIL", "settings", f"MAX_ROUTING_LAYER = {value} (plan {plan['top_layer']})")
    value = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    report("PASS" if value == plan["chains"] else "FAIL", "settings",
           f"SCAN_CHAIN_CLOCKS = {' '.join(value)} (plan {' '.join(plan['chains'])})")
    halo = settings.get("MACRO_HALO")
    report("PASS" if halo and float(halo) > 0 else "FAIL", "settings", f"MACRO_HALO = {halo} um")
    for side in ("north", "south", "east", "west"):
        for pattern in settings.get(f"PIN_SIDE_{side.upper()}", "").split():
            for planned, wanted in plan["sides"].items():
                if planned == side:
                    continue
                clash = [name for name in wanted if fnmatch.fnmatch(pattern, name) or fnmatch.fnmatch(name, pattern)]
                if clash:
                    report("FAIL", "settings", f"PIN_SIDE_{side.upper()} holds {pattern}, which the plan puts {planned}")


# OUTLINE AND UTILIZATION
def check_outline(level, block, settings, stage):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    if level != "smc_top":
        square = abs(width - height) <= SQUARE_TOLERANCE_UM
        report("PASS" if square else "FAIL", "outline", f"{width:.2f} x {height:.2f} um (square within {SQUARE_TOLERANCE_UM} um)")
    target = PLAN[level]["utilization"]
    core = block.getCoreArea()
    if core.dx() * core.dy() == 0:
        report("FAIL", "utilization", "the database has no core area")
        return
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getType().startswith("CORE_SPACER"))
    utilization = 100.0 * area / (core.dx() * core.dy())
    if target is None:
        report("NOTE", "utilization", f"{utilization:.1f}% of the core (no target at this level)")
        return
    growth = float(settings.get("GROWTH_ALLOWANCE", "1"))
    if stage in ("route", "final"):
        low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    elif stage == "floorplan":
        low, high = 0.0, target + UTILIZATION_TOLERANCE
    else:
        low, high = target / growth - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    report("PASS" if low <= utilization <= high else "FAIL", "utilization",
           f"{utilization:.1f}% of the core at {stage} (between {low:.1f} and {high:.1f}, target {target})")


# PARTITIONS AT THE TOP
def check_partitions(block):
    die = block.getDieArea()
    boxes = {}
    for name, (orientation, edges) in PARTITIONS.items():
        inst = block.findInst(name)
        if inst is None or not placed(inst):
            report("FAIL", "partitions", f"{name} is missing or not placed")
            continue
        box = box_of(inst)
        boxes[name] = box
        found = inst.getOrient()
        report("PASS" if found == orientation else "FAIL", "partitions", f"{name} is {found} (plan {orientation})")
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        for edge in edges:
            inset = um(block, gaps[edge])
            report("PASS" if abs(inset - INSET_UM) <= INSET_TOLERANCE_UM else "FAIL", "partitions",
                   f"{name} stands {inset:.2f} um in from the {edge} edge (plan {INSET_UM})")
    for upper, lower in CHANNELS:
        if upper in boxes and lower in boxes:
            channel = um(block, boxes[upper].yMin() - boxes[lower].yMax())
            report("PASS" if 0 <= channel <= CHANNEL_MAX_UM else "FAIL", "channels",
                   f"{upper} to {lower}: {channel:.2f} um (at most {CHANNEL_MAX_UM})")


# PINS
def check_pins(level, block):
    die = block.getDieArea()
    rules = PLAN[level]["sides"]
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in rules.items() if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        if not wanted:
            continue
        count += 1
        box = pin_box(bterm.getBPins())
        side = nearest_side(die, box)
        if side != wanted[0]:
            wrong.append(f"{name} on {side}, planned {wanted[0]}")
    report("PASS" if count and not wrong else "FAIL", "pins",
           f"{count} planned ports" + (f", {len(wrong)} on the wrong edge: " + "; ".join(wrong[:5]) if wrong else " on their edges"))
    if level == "smc_top":
        clock = block.findBTerm("clk")
        if clock is None or not clock.getBPins():
            report("FAIL", "pins", "clk has no placed pin")
        else:
            box = pin_box(clock.getBPins())
            offset = um(block, abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
            report("PASS" if offset <= CLOCK_PIN_TOLERANCE_UM else "FAIL", "pins",
                   f"clk is {offset:.2f} um from the middle of the south edge (at most {CLOCK_PIN_TOLERANCE_UM})")


# MACROS
def check_macros(level, block, settings):
    found = [inst for inst in macros(block) if inst.getName() not in PARTITIONS]
    if not found:
        report("FAIL", "macros", "no macro in the database")
        return
    die = block.getDieArea()
    for inst in found:
        name = inst.getName()
        if not placed(inst):
            report("FAIL", "macros", f"{name} is not placed")
            continue
        orientation = inst.getOrient()
        box = box_of(inst)
        inside = die.xMin() <= box.xMin() and die.yMin() <= box.yMin() and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()
        report("PASS" if orientation in LEGAL_ORIENTATIONS and inside else "FAIL", "macros",
               f"{name} {orientation}" + ("" if inside else ", outside the die"))
        pins = nearest_side(box, pin_box(signal_iterms(inst)))
        match = re.match(r"u_bank(\d)\b(.*)", name)
        if match:
            partner = block.findInst(f"u_bank{int(match[1]) ^ 1}{match[2]}")
            facing = nearest_side(box, box_of(partner)) if partner else None
        else:
            opposite = {"west": "east", "east": "west", "north": "south", "south": "north"}
            facing = opposite.get(settings.get("MACRO_EDGE", "").lower())
        report("PASS" if pins == facing else "FAIL", "macros", f"{name} has its pins {pins} (plan {facing})")


# KEEP-OUTS
def check_keepouts(block, settings, stage):
    halo = round(float(settings.get("MACRO_HALO", "0")) * block.getDbUnitsPerMicron())
    cells = [inst for inst in block.getInsts() if placed(inst) and not inst.getMaster().isBlock()
             and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)]
    for inst in macros(block):
        kept = inst.getHalo()
        if kept is not None and min(kept.xMin(), kept.yMin(), kept.xMax(), kept.yMax()) < halo:
            report("FAIL", "keepouts", f"{inst.getName()} has a halo under MACRO_HALO")
        if not cells:
            continue
        box = box_of(inst)
        inside = [cell.getName() for cell in cells if overlap(box, box_of(cell), halo)]
        report("PASS" if not inside else "FAIL", "keepouts",
               f"{inst.getName()}: {len(inside)} cells within {um(block, halo):g} um" + (f" ({', '.join(inside[:3])})" if inside else ""))
    if not cells:
        report("NOTE", "keepouts", f"no cell is placed yet at {stage}, so only the halos were read")


# SCAN CHAINS
def loads(net):
    found = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return found, [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def next_link(net, seen):
    """The first scan input or scan_out port behind a net, through buffers and inverters only."""
    queue = [net]
    while queue:
        net = queue.pop(0)
        sinks, ports = loads(net)
        if any(port.getName().startswith("scan_out") for port in ports):
            return next(port for port in ports if port.getName().startswith("scan_out"))
        for sink in sinks:
            if sink.getMTerm().getName() == "SI":
                return sink
        # A flop's output can feed its logic and the next scan input through separate buffers.
        for sink in sinks:
            inst = sink.getInst()
            if inst.getName() in seen or not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                continue
            seen.add(inst.getName())
            queue += [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
    return None


def follow(iterm, prefix, seen):
    """The scan_out port that a chain reaches from this scan input, and the flops on the way."""
    length = 0
    while True:
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in seen:
            return None, length
        seen.add(inst.getName())
        if master.startswith(prefix):
            length += 1
        outputs = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
        if not outputs:
            return None, length
        link = next_link(outputs[0].getNet(), seen)
        if link is None:
            return None, length
        if isinstance(link, odb.dbBTerm):
            return link.getName(), length
        iterm = link


def check_chains(level, block, settings, stage):
    prefix = settings.get("SCAN_FLOP_PREFIX", "SDFH")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(prefix) and not inst.getName().startswith(SPARE_PREFIX)]
    required = STAGES.index(stage) >= STAGES.index("place") if stage in STAGES else True
    if not flops:
        report("FAIL" if required else "NOTE", "chains", f"no {prefix} flop at {stage}, so the chains are not stitched yet")
        return
    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        sinks, _ = loads(bterm.getNet())
        for sink in sinks:
            if sink.getInst().getMaster().isBlock():
                continue
            end, length = follow(sink, prefix, set())
            if end and length:
                chains.append((bterm.getName(), end, length))
    unstitched = [flop.getName() for flop in flops if flop.findITerm("SI").getNet() is None]
    text = f"{len(chains)} chains ({', '.join(f'{start} to {end}: {length}' for start, end, length in chains)})"
    ok = len(chains) == len(PLAN[level]["chains"]) and not unstitched
    report("PASS" if ok else ("FAIL" if required else "NOTE"), "chains",
           f"{text}, plan {len(PLAN[level]['chains'])}" + (f"; {len(unstitched)} scan flops off every chain" if unstitched else ""))


# SPARE CELLS
def check_spares(block, stage):
    required = STAGES.index(stage) >= STAGES.index("place")
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)]
    if not spares:
        report("FAIL" if required else "NOTE", "spares", f"no {SPARE_PREFIX}* cell at {stage}")
        return
    clusters = {}
    for inst in spares:
        clusters.setdefault(inst.getName().split("_")[1], []).append(inst)
    logic = [inst for inst in block.getInsts() if placed(inst) and not inst.getMaster().isBlock()
             and not inst.getMaster().getType().startswith(PHYSICAL_TYPES) and not inst.getName().startswith(SPARE_PREFIX)]
    if not logic:
        report("FAIL", "spares", "no placed logic cell to measure the spares against")
        return

    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic)
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares)
    share = 100.0 * spare_area / logic_area
    report("PASS" if share >= SPARE_AREA_PCT else "FAIL", "spares",
           f"{len(spares)} cells in {len(clusters)} clusters, {um(block, um(block, spare_area)):.1f} um2, "
           f"{share:.2f}% of the logic area (at least {SPARE_AREA_PCT}%)")

    centres = []
    for members in clusters.values():
        points = [box_of(inst) for inst in members]
        centres.append((sum(box.xMin() + box.xMax() for box in points) / 2 / len(points),
                        sum(box.yMin() + box.yMax() for box in points) / 2 / len(points)))
    worst, worst_name = 0.0, ""
    for inst in logic:
        box = box_of(inst)
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_name = distance, inst.getName()
    report("PASS" if um(block, worst) <= SPARE_REACH_UM else "FAIL", "spares",
           f"reach: farthest logic cell {worst_name} is {um(block, worst):.1f} um from a cluster (at most {SPARE_REACH_UM}, Manhattan)")

    short = [name for name, members in clusters.items()
             if any(not any(inst.getMaster().getName().startswith(kind) for inst in members) for kind in SPARE_KINDS)]
    report("PASS" if not short else "FAIL", "spares",
           f"every cluster holds {', '.join(SPARE_KINDS)}" if not short else f"{len(short)} clusters miss a kind, first spare_{short[0]}")

    # Inputs on a tie cell, clocks too, and outputs open, so on no scan chain.
    wrong = []
    for inst in spares:
        if inst.getMaster().getName().startswith("TIE"):
            continue
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                if net is not None and (net.getBTerms() or any(other.isInputSignal() for other in net.getITerms())):
                    wrong.append(f"{pin} drives a load")
            elif net is None:
                wrong.append(f"{pin} is open")
            else:
                drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
                drivers += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                if len(drivers) != 1 or not drivers[0].startswith("TIE"):
                    wrong.append(f"{pin} is not tied")
    report("PASS" if not wrong else "FAIL", "spares",
           "inputs tied, outputs open" if not wrong else f"{len(wrong)} pins wrong: " + "; ".join(wrong[:3]))


# ROUTING LAYERS
def check_layers(level, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(PLAN[level]["top_layer"]).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(bterm.getName())
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            if path.layer.getRoutingLevel() > top:
                above.add(net.getName())
                break
    report("PASS" if not above else "FAIL", "layers",
           f"{routed} routed signal nets and the ports stay on {PLAN[level]['top_layer']} or below"
           if not above else f"above {PLAN[level]['top_layer']}: {', '.join(sorted(above)[:5])}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of one level.")
    parser.add_argument("level", choices=sorted(PLAN))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened partitions, for a DEF")
    parser.add_argument("--settings", action="append", help="flow settings files (default flow/config.mk and flow/LEVEL.cfg)")
    parser.add_argument("--stage", choices=STAGES, help="default: from the database's file name")
    parser.add_argument("--only", help="checks, with commas between them")
    args = parser.parse_args()

    settings = read_settings(args.settings or ["flow/config.mk", f"flow/{args.level}.cfg"])
    block = load(args)
    name = os.path.basename(args.odb or args.def_file)
    stage = args.stage or next((one for one in STAGES if any(word in name for word in STAGE_WORDS[one])), None)
    if stage is None:
        sys.exit(f"FAIL arguments: the stage of {name} is unknown; give --stage")

    checks = {
        "settings": lambda: check_settings(args.level, settings),
        "outline": lambda: check_outline(args.level, block, settings, stage),
        "partitions": lambda: check_partitions(block) if args.level == "smc_top" else None,
        "pins": lambda: check_pins(args.level, block),
        "macros": lambda: check_macros(args.level, block, settings),
        "keepouts": lambda: check_keepouts(block, settings, stage),
        "chains": lambda: check_chains(args.level, block, settings, stage),
        "spares": lambda: check_spares(block, stage),
        "layers": lambda: check_layers(args.level, block),
    }
    chosen = args.only.split(",") if args.only else list(checks)
    unknown = [one for one in chosen if one not in checks]
    if unknown:
        sys.exit(f"FAIL arguments: unknown checks {', '.join(unknown)}")
    for one in chosen:
        checks[one]()

    for status, check, text in results:
        print(f"{status:4}  {check:11} {text}")
    failed = [row for row in results if row[0] == "FAIL"]
    print(f"{'FAIL' if failed or not results else 'PASS'} {args.level} at {stage}: {len(failed)} of {len(results)} items failed")
    sys.exit(1 if failed or not results else 0)


main()
