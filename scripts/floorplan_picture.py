"""Draws a floorplan or placement as a PNG: macros, blockages, pins and cell density.

Run as: openroad -python scripts/floorplan_picture.py DATABASE.odb PICTURE.png [WIDTH]
"""
import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "keepout": (250, 200, 200),
    "soft": (210, 225, 250),
    "cell": (90, 150, 90),
    "macro": (120, 120, 200),
    "pins": (200, 60, 60),
    "pin": (0, 0, 0),
}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    scale = width / die.xMax()
    height = int(die.yMax() * scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour, outline=None):
        x0 = max(0, int(box[0] * scale))
        x1 = min(width - 1, int(box[2] * scale))
        y0 = max(0, int(box[1] * scale))
        y1 = min(height - 1, int(box[3] * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = outline and (x in (x0, x1) or y in (y0, y1))
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(outline if edge else colour)

    core = block.getCoreArea()
    fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), COLOURS["core"])
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), COLOURS["soft"] if blockage.isSoft() else COLOURS["keepout"])

    # cells as density on the pixel grid
    density = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        key = (int(x * scale), int(y * scale))
        density[key] = density.get(key, 0) + master.getWidth() * master.getHeight()
    pixel_area = (1 / scale) ** 2
    for (x, y), area in density.items():
        if 0 <= x < width and 0 <= y < height:
            share = min(1.0, area / pixel_area)
            base = COLOURS["core"]
            colour = tuple(int(b + (c - b) * share) for b, c in zip(base, COLOURS["cell"]))
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), COLOURS["macro"], COLOURS["pin"])
            # signal pin edge
            master = inst.getMaster()
            orient = inst.getOrient()
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            mark = 4 / scale
            edges = {"R0": (x0, y0, x1, y0 + mark), "MY": (x0, y0, x1, y0 + mark),
                     "MX": (x0, y1 - mark, x1, y1), "R180": (x0, y1 - mark, x1, y1),
                     "R90": (x1 - mark, y0, x1, y1), "MYR90": (x1 - mark, y0, x1, y1),
                     "R270": (x0, y0, x0 + mark, y1), "MXR90": (x0, y0, x0 + mark, y1)}
            fill(edges.get(orient, (x0, y0, x1, y1)), COLOURS["pins"])

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                size = 3 / scale
                fill((box.xMin() - size, box.yMin() - size, box.xMax() + size, box.yMax() + size), COLOURS["pin"])

    write_png(sys.argv[2], pixels, width, height)


if __name__ == "__main__":
    main()
