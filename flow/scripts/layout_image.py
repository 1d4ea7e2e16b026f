import argparse
import struct
import zlib

import odb

# openroad's save_image fails without a display here, and klayout draws every standard cell's
# name over the die, so the picture is drawn from the database directly.
WIDTH = 960
COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (150, 150, 150),
    "keepout": (250, 220, 160),
    "table": (40, 120, 40),
    "snapshot": (30, 80, 170),
    "band": (120, 150, 230),
    "strap": (200, 50, 50),
    "pin": (0, 0, 0),
    "marked": (230, 0, 160),
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Small picture of a placed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--mark", help="file of instance names to draw in the marked colour, one a line")
    args = parser.parse_args()
    marked = set()
    if args.mark:
        marked = {line.strip() for line in open(args.mark) if line.strip()}

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(COLOURS["background"] * (WIDTH * height))

    def fill(box, colour, blend=1.0, minimum=1):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + minimum, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + minimum, int((box.yMax() - die.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * WIDTH
            for x in range(max(0, x0), min(WIDTH, x1)):
                at = (row + x) * 3
                for k in range(3):
                    pixels[at + k] = int(pixels[at + k] * (1 - blend) + colour[k] * blend)

    fill(block.getCoreArea(), COLOURS["core"])
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["keepout"])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            name = "table" if "64x28" in master.getName() else "snapshot"
            fill(inst.getBBox(), COLOURS[name])
        elif inst.isPlaced() and master.getType() == "CORE":
            fill(inst.getBBox(), COLOURS["cell"], 0.35)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M7":
            fill(box, COLOURS["band"], 0.45)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    fill(box, COLOURS["strap"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, COLOURS["pin"], 1.0, 3)

    # Marked cells are drawn last and larger than they are, so that single cells show.
    for name in sorted(marked):
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"layout_image: no instance {name}")
        box = inst.getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        half = int(0.8 / scale)
        fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), COLOURS["marked"])
    write_png(args.png, pixels, WIDTH, height)


if __name__ == "__main__":
    main()
