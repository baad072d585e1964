import math
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan import open_block, setting  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)
            and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]


def farthest(points, sites):
    """Index and Manhattan distance of the point farthest from its nearest site."""
    best = numpy.full(len(points), numpy.inf)
    for x, y in sites:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    index = int(numpy.argmax(best))
    return index, best[index]


def main():
    path = sys.argv[1]
    db, block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    masters = []
    for name in setting("SPARE_CELLS").split():
        master = db.findMaster(name)
        if master is None:
            sys.exit(f"spares: no master {name}")
        masters.append(master)
    tie_name, tie_pin = setting("SPARE_TIE").split()
    tie_master = db.findMaster(tie_name)
    if tie_master is None:
        sys.exit(f"spares: no master {tie_name}")
    supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}

    # FREE SPACE
    # Points on every SPARE_SAMPLE_ROWS-th row and as far apart along it, outside the macros and their
    # halos. Rows are cut into segments by the macros, and the narrow ones between banks count too.
    # Cells that repair and the clock tree add later land anywhere in this space, so it is what the
    # clusters must cover, not only the logic placed now.
    rows = block.getRows()
    row_height = rows[0].getSite().getHeight()
    site_width = rows[0].getSite().getWidth()
    step = int(setting("SPARE_SAMPLE_ROWS")) * row_height
    bottom_row = min(row.getBBox().yMin() for row in rows)
    halo = round(float(setting("MACRO_HALO")) * dbu)
    blocked = numpy.array([[box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo]
                           for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
                          or numpy.zeros((0, 4)), dtype=numpy.int64)
    samples = []
    for row in rows:
        box = row.getBBox()
        if (box.yMin() - bottom_row) % step != 0:
            continue
        for x in range(box.xMin() + step // 2, box.xMax(), step):
            samples.append((x, (box.yMin() + box.yMax()) // 2))
    points = numpy.array(samples, dtype=numpy.int64)
    for x0, y0, x1, y1 in blocked:
        points = points[~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))]
    if len(points) == 0:
        sys.exit("spares: no free space")

    # SITES
    # Tiles of SPARE_PITCH_UM over the core. A tile with free space gets a cluster at its free point
    # nearest the tile's centre. Free points that are still farther than the pitch from a cluster, in a
    # tile cut by a macro, get a cluster of their own. The pitch is under the plan's 30 um reach by the
    # distance that legalization may move a cluster and by half the sample step.
    core = block.getCoreArea()
    pitch = float(setting("SPARE_PITCH_UM")) * dbu
    tile_columns = math.ceil(core.dx() / pitch)
    tile_rows = math.ceil(core.dy() / pitch)
    tile_width = core.dx() / tile_columns
    tile_height = core.dy() / tile_rows
    sites = []
    for column in range(tile_columns):
        for row in range(tile_rows):
            x0 = core.xMin() + column * tile_width
            y0 = core.yMin() + row * tile_height
            inside = ((points[:, 0] >= x0) & (points[:, 0] < x0 + tile_width) &
                      (points[:, 1] >= y0) & (points[:, 1] < y0 + tile_height))
            if not inside.any():
                continue
            candidates = points[inside]
            middle = numpy.array([x0 + tile_width / 2, y0 + tile_height / 2])
            nearest = numpy.argmin(numpy.abs(candidates - middle).sum(axis=1))
            sites.append(tuple(int(value) for value in candidates[nearest]))
    while True:
        index, distance = farthest(points, sites)
        if distance <= pitch:
            break
        sites.append(tuple(int(value) for value in points[index]))

    # CLUSTER CONTENTS
    # Every cluster holds the whole mix, then more of it in list order until it holds its part of the
    # area. The share is taken of the logic placed now. Repair and the clock tree add 10 to 20% later,
    # so SPARE_AREA_PCT stands above the plan's 1%.
    cells = logic_cells(block)
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    target = float(setting("SPARE_AREA_PCT")) / 100.0 * logic_area / len(sites)
    contents = list(masters)
    while sum(master.getWidth() * master.getHeight() for master in contents) < target:
        contents.append(masters[(len(contents) - len(masters)) % len(masters)])

    # CLUSTERS
    # Cells go in rows centred on the site, and detailed placement makes them legal. Every input is
    # tied low by the cluster's own tie cell, the flops' clocks too: on the clock, spare flops spread
    # over the whole die pulled the top's register tree 70 ps later. An ECO that uses a flop moves its
    # clock to the nearest leaf. Every spare is dont_touch, so that no repair or tie split reworks it.
    row_width = sum(master.getWidth() for master in masters)
    cluster_rows = math.ceil(sum(master.getWidth() for master in contents) / row_width)
    created = 0
    for number, (x, y) in enumerate(sites):
        tie = odb.dbInst_create(block, tie_master, f"spare_{number}_tie")
        tie_net = odb.dbNet_create(block, f"spare_{number}_low")
        tie.findITerm(tie_pin).connect(tie_net)
        placed = [tie]
        start = core.xMin() + (x - row_width // 2 - core.xMin()) // site_width * site_width
        left = start
        row = 0
        for index, master in enumerate(contents):
            if left + master.getWidth() > start + row_width:
                left = start
                row += 1
            bottom = core.yMin() + (y + (row - cluster_rows // 2) * row_height - core.yMin()) // row_height * row_height
            inst = odb.dbInst_create(block, master, f"spare_{number}_{index}")
            inst.setLocation(left, bottom)
            left += master.getWidth()
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "INPUT":
                    iterm.connect(tie_net)
            placed.append(inst)
            created += 1
        tie.setLocation(x, core.yMin() + (y - core.yMin()) // row_height * row_height)
        for inst in placed:
            inst.setPlacementStatus("PLACED")
            for iterm in inst.getITerms():
                supply = iterm.getMTerm().getSigType()
                if supply in supplies:
                    iterm.connect(supplies[supply])
            inst.setDoNotTouch(True)

    spare_area = sum(master.getWidth() * master.getHeight() for master in contents + [tie_master]) * len(sites)
    print(f"{len(sites)} spare clusters of {len(contents)} cells and a tie cell, {created} cells, "
          f"{spare_area / dbu / dbu:.1f} um2 ({100.0 * spare_area / logic_area:.2f}% of {logic_area / dbu / dbu:.1f} um2 of logic), "
          f"farthest free point {farthest(points, sites)[1] / dbu:.1f} um from a cluster")
    odb.write_db(db, path)


if __name__ == "__main__":
    main()
