import math
import os
import re
import sys

import odb

OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"setting {name} is missing")
    return value


def snap_down(value, origin, step):
    return origin + (value - origin) // step * step


def pin_side(master):
    """Edge of the master, in orientation R0, that carries its signal pins."""
    width, height = master.getWidth(), master.getHeight()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        if box.xMin() == 0:
            sides.add("west")
        elif box.xMax() == width:
            sides.add("east")
        elif box.yMin() == 0:
            sides.add("south")
        elif box.yMax() == height:
            sides.add("north")
        else:
            sides.add("inside")
    if len(sides) != 1:
        sys.exit(f"{master.getName()}: signal pins on {sorted(sides)}, expected one edge")
    return sides.pop()


def orientation(pins, facing):
    if pins == facing:
        return "R0"
    if {pins, facing} == {"west", "east"}:
        return "MY"
    if {pins, facing} == {"south", "north"}:
        return "MX"
    sys.exit(f"no mirror turns pins on the {pins} edge to face {facing}")


def on_tracks(block, inst):
    """Whether the first signal pin of the macro sits on a track of its layer."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                box = iterm.getBBox()
                grid = block.findTrackGrid(layer)
                if layer.getDirection() == "HORIZONTAL":
                    return (box.yMin() + box.yMax()) // 2 in set(grid.getGridY())
                return (box.xMin() + box.xMax()) // 2 in set(grid.getGridX())
    return True


def settle(block, inst, x, y, step_y):
    """Move a macro by whole rows, nearest first, until its pins land on tracks inside the core."""
    core = block.getCoreArea()
    for shift in sorted(range(-24, 25), key=abs):
        inst.setLocation(x, y + shift * step_y)
        box = inst.getBBox()
        if box.yMin() < core.yMin() or box.yMax() > core.yMax():
            continue
        if on_tracks(block, inst):
            return
    sys.exit(f"{inst.getName()}: no row within 24 puts its pins on tracks")


def place_macros(block, dbu):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    halo = round(float(setting("MACRO_HALO")) * dbu)
    channel = round(float(setting("MACRO_PIN_CHANNEL")) * dbu)
    edge = setting("MACRO_EDGE")
    order = setting("MACRO_ORDER").split()
    names = set(setting("MACRO_NAMES").split())

    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in names]
    ranked = []
    for inst in macros:
        rank = [i for i, prefix in enumerate(order) if inst.getName().startswith(prefix + ".") or inst.getName() == prefix]
        if not rank:
            sys.exit(f"macro {inst.getName()} is not in MACRO_ORDER")
        ranked.append((rank[0], inst))
    ranked.sort(key=lambda item: item[0])
    if len(ranked) != len(order):
        sys.exit(f"found {len(ranked)} macros for MACRO_ORDER {order}")

    if edge not in ("west", "east"):
        sys.exit("MACRO_EDGE must be west or east")
    heights = [inst.getMaster().getHeight() for _, inst in ranked]
    arrangement = setting("MACRO_ARRANGEMENT")
    if arrangement == "stack":
        # one column, centred, halos touching so that no sliver rows remain between macros
        total = sum(heights) + 2 * halo * (len(heights) - 1)
        top = core.yMax() - (core.dy() - total) // 2
        tops = []
        for height in heights:
            tops.append(top)
            top -= height + 2 * halo
    elif arrangement == "corners":
        if len(ranked) != 2:
            sys.exit("the corners arrangement takes two macros")
        tops = [core.yMax(), core.yMin() + heights[1]]
    else:
        sys.exit(f"unknown MACRO_ARRANGEMENT {arrangement}")

    for (_, inst), top in zip(ranked, tops):
        master = inst.getMaster()
        orient = orientation(pin_side(master), OPPOSITE[edge])
        y = snap_down(top - master.getHeight(), core.yMin(), row_height)
        if edge == "west":
            x = core.xMin()
        else:
            x = snap_down(core.xMax() - master.getWidth(), core.xMin(), site_width)
        inst.setOrient(orient)
        settle(block, inst, x, y, row_height)
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, halo, halo, halo, halo)
        box = inst.getBBox()

        # soft keep-out in front of the pins, left for the buffers that hold repair puts there
        if edge == "west":
            odb.dbBlockage_create(block, box.xMax() + halo, box.yMin(), box.xMax() + halo + channel, box.yMax()).setSoft()
        else:
            odb.dbBlockage_create(block, box.xMin() - halo - channel, box.yMin(), box.xMin() - halo, box.yMax()).setSoft()
        print(f"macro {inst.getName()} {master.getName()} {orient} at "
              f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
    return [inst for _, inst in ranked]


def align_block(block, inst):
    """Shift a hardened partition by less than a pitch so that its pins meet the top's tracks."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        geometry = iterm.getMTerm().getMPins()[0].getGeometry()[0]
        layer = geometry.getTechLayer()
        box = iterm.getBBox()
        grid = block.findTrackGrid(layer)
        x, y = inst.getLocation()
        if layer.getDirection() == "HORIZONTAL":
            centre = (box.yMin() + box.yMax()) // 2
            track = min(grid.getGridY(), key=lambda t: abs(t - centre))
            inst.setLocation(x, y + track - centre)
        else:
            centre = (box.xMin() + box.xMax()) // 2
            track = min(grid.getGridX(), key=lambda t: abs(t - centre))
            inst.setLocation(x + track - centre, y)
        return


def place_top(block, dbu):
    """Engines at the corners, the expander at the west edge, banks in two rows around the strip."""
    die = block.getDieArea()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    inset = round(float(setting("PARTITION_INSET")) * dbu)
    engine_gap = round(float(setting("ENGINE_GAP")) * dbu)
    pair_channel = round(float(setting("BANK_PAIR_CHANNEL")) * dbu)
    back_gap = round(float(setting("BANK_BACK_GAP")) * dbu)
    halo = round(float(setting("MACRO_HALO")) * dbu)

    def instances(master):
        return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                      key=lambda inst: natural_key(inst.getName()))

    engines = instances(setting("ENGINE_MASTER"))
    expanders = instances(setting("EXPANDER_MASTER"))
    banks = instances(setting("BANK_MASTER"))
    if len(engines) != 4 or len(expanders) != 1 or len(banks) != 8:
        sys.exit(f"found {len(engines)} engines, {len(expanders)} expanders and {len(banks)} banks")
    placed = []

    # The engine's ports are on its east edge, so each copy is mirrored to face the banks.
    engine = engines[0].getMaster()
    corners = [
        ("R0", die.xMin() + inset, die.yMax() - inset - engine.getHeight()),
        ("MY", die.xMax() - inset - engine.getWidth(), die.yMax() - inset - engine.getHeight()),
        ("MX", die.xMin() + inset, die.yMin() + inset),
        ("R180", die.xMax() - inset - engine.getWidth(), die.yMin() + inset),
    ]
    for inst, (orient, x, y) in zip(engines, corners):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        align_block(block, inst)
        placed.append(inst)

    expander = expanders[0]
    expander.setOrient("R0")
    expander.setLocation(die.xMin() + inset, die.yMin() + (die.dy() - expander.getMaster().getHeight()) // 2)
    align_block(block, expander)
    placed.append(expander)

    # Banks 2p and 2p+1 face each other across a pin channel that opens onto the strip.
    bank = banks[0].getMaster()
    pins = pin_side(bank)
    # The bank row is centred, so both gaps to the engines are equal.
    row_width = 4 * bank.getWidth() + 2 * pair_channel + back_gap
    row_x = die.xMin() + (die.dx() - row_width) // 2
    if row_x - (die.xMin() + inset + engine.getWidth()) < engine_gap:
        sys.exit("the bank row does not fit between the engines")
    offsets = [0, bank.getWidth() + pair_channel]
    offsets += [offsets[1] + bank.getWidth() + back_gap, 0]
    offsets[3] = offsets[2] + bank.getWidth() + pair_channel
    # The north row is also mirrored top to bottom, so that every bank's clock pin faces the strip.
    rows = [die.yMax() - inset - bank.getHeight(), die.yMin() + inset]
    flipped = {"R0": "MX", "MY": "R180"}
    for index, inst in enumerate(banks):
        column = index % 4
        facing = "east" if column % 2 == 0 else "west"
        orient = orientation(pins, facing)
        inst.setOrient(flipped[orient] if index // 4 == 0 else orient)
        x = snap_down(row_x + offsets[column], core.xMin(), site_width)
        y = snap_down(rows[index // 4], core.yMin(), row_height)
        settle(block, inst, x, y, row_height)
        placed.append(inst)
        if column % 2 == 0:
            box = inst.getBBox()
            odb.dbBlockage_create(block, box.xMax() + halo, box.yMin(), box.xMax() + pair_channel - halo, box.yMax()).setSoft()

    for inst in placed:
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, halo, halo, halo, halo)
        box = inst.getBBox()
        print(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} at "
              f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
    return placed


def matches(name, pattern):
    """Glob match in which brackets are literal, as in bus bits."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def free_tracks(block, tech, side, macros, dbu):
    """Track positions along one die edge, away from macros standing at that edge."""
    die = block.getDieArea()
    vertical_edge = side in ("west", "east")
    layer = tech.findLayer(setting("PIN_LAYER_HORIZONTAL" if vertical_edge else "PIN_LAYER_VERTICAL"))
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if vertical_edge else grid.getGridX()
    margin = round(float(setting("CORE_MARGIN")) * dbu) + 2 * layer.getPitch()
    low, high = (die.yMin(), die.yMax()) if vertical_edge else (die.xMin(), die.xMax())
    span = setting(f"PIN_SPAN_{side.upper()}", "")
    if span:
        middle, half = (low + high) // 2, round(float(span) * dbu / 2)
        low, high = middle - half, middle + half
    blocked = []
    reach = round(float(setting("MACRO_HALO")) * dbu) + round(float(setting("CORE_MARGIN")) * dbu)
    for inst in macros:
        box = inst.getBBox()
        near = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }[side]
        if near <= reach:
            span = (box.yMin(), box.yMax()) if vertical_edge else (box.xMin(), box.xMax())
            blocked.append((span[0] - reach, span[1] + reach))
    free = [t for t in tracks
            if low + margin <= t <= high - margin and not any(a <= t <= b for a, b in blocked)]
    return layer, free


def place_pins(block, tech, macros, dbu):
    die = block.getDieArea()
    sides = ["south", "east", "north", "west"]
    patterns = {side: setting(f"PIN_SIDE_{side.upper()}", "").split() for side in sides}
    assigned = {side: [] for side in sides}
    signal = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    names = {bterm.getName(): bterm for bterm in signal}
    taken = set()
    for side in sides:
        for pattern in patterns[side]:
            group = sorted((n for n in names if matches(n, pattern) and n not in taken), key=natural_key)
            if not group:
                sys.exit(f"pin pattern {pattern} on the {side} edge matches no port")
            taken.update(group)
            assigned[side].extend(group)
    missing = sorted(set(names) - taken, key=natural_key)
    if missing:
        sys.exit(f"ports without an edge: {' '.join(missing[:20])}")

    for side in sides:
        pins = assigned[side]
        if not pins:
            continue
        layer, tracks = free_tracks(block, tech, side, macros, dbu)
        if len(tracks) < 2 * len(pins):
            sys.exit(f"{side} edge: {len(pins)} pins need {2 * len(pins)} tracks on {layer.getName()}, {len(tracks)} free")
        step = len(tracks) / len(pins)
        half_width = layer.getWidth() // 2
        depth = max(layer.getWidth(), math.ceil(layer.getArea() * dbu * dbu / layer.getWidth()) if layer.getArea() else 0)
        depth = max(depth, round(0.192 * dbu))
        for index, name in enumerate(pins):
            track = tracks[int((index + 0.5) * step)]
            bpin = odb.dbBPin_create(names[name])
            if side == "west":
                box = (die.xMin(), track - half_width, die.xMin() + depth, track + half_width)
            elif side == "east":
                box = (die.xMax() - depth, track - half_width, die.xMax(), track + half_width)
            elif side == "south":
                box = (track - half_width, die.yMin(), track + half_width, die.yMin() + depth)
            else:
                box = (track - half_width, die.yMax() - depth, track + half_width, die.yMax())
            odb.dbBox_create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
        print(f"{side} edge: {len(pins)} pins on {layer.getName()}, every {step:.1f} tracks")


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    if setting("MACRO_ARRANGEMENT") == "top":
        macros = place_top(block, dbu)
    else:
        macros = place_macros(block, dbu)
    place_pins(block, tech, macros, dbu)

    odb.write_db(db, target)


if __name__ == "__main__":
    main()
