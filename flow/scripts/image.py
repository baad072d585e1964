import struct
import sys
import zlib

import odb

COLOURS = {
    "die": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (120, 150, 200),
    "flop": (214, 120, 60),
    "tap": (170, 170, 170),
    "macro": (60, 130, 70),
    "partition": (150, 110, 190),
    "pin": (200, 30, 30),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (size - 1) / max(die.dx(), die.dy())
    width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(box, colour, minimum=0):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + minimum, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + minimum, int((box.yMax() - die.yMin()) * scale))
        row = bytes(colour) * (min(x1, width - 1) - x0 + 1)
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            start = ((height - 1 - y) * width + x0) * 3
            pixels[start:start + len(row)] = row

    fill(block.getCoreArea(), COLOURS["core"])
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            kind = "partition" if master.getName().startswith("smc_") else "macro"
        elif master.getName().startswith("TAPCELL"):
            kind = "tap"
        elif master.isSequential():
            kind = "flop"
        else:
            kind = "cell"
        fill(inst.getBBox(), COLOURS[kind])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, COLOURS["pin"], 1)
    write_png(target, width, height, pixels)


if __name__ == "__main__":
    main()
