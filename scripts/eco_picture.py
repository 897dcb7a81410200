"""Draws release 1.1's ECO on a routed database as a PNG: the window round the patch's cells,
release 1.0's cells grey, the registers that the patch reads or feeds blue, the patch's gates at
D pins red and its other cells orange, and memories light blue.

Run as: openroad -python scripts/eco_picture.py DATABASE.odb PICTURE.png [WIDTH]
"""
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from floorplan_picture import write_png  # noqa: E402

COLOURS = {
    "background": (255, 255, 255),
    "row": (240, 240, 240),
    "cell": (175, 175, 175),
    "macro": (200, 215, 245),
    "register": (40, 80, 200),
    "final": (210, 30, 30),
    "patch": (245, 150, 20),
}
REGISTERS = re.compile(r"u_front\.u_(round_counter\.(round_count|next_q|g_sync|fresh_q)|intake\.round_(q|gray))")
MARGIN_UM = 20


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    # the patch's gates that drive a D pin, by their output nets
    patch = [inst for inst in block.getInsts() if inst.getName().startswith("eco_core_reset_")]
    if not patch:
        raise SystemExit(f"{sys.argv[1]}: no cell of the patch")
    finals = set()
    for inst in patch:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                for load in net.getITerms():
                    if load.getMTerm().getName() == "D" and not load.getInst().getName().startswith("eco_"):
                        finals.add(inst.getName())

    boxes = [inst.getBBox() for inst in patch]
    x0 = min(box.xMin() for box in boxes) - MARGIN_UM * dbu
    y0 = min(box.yMin() for box in boxes) - MARGIN_UM * dbu
    x1 = max(box.xMax() for box in boxes) + MARGIN_UM * dbu
    y1 = max(box.yMax() for box in boxes) + MARGIN_UM * dbu
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour):
        left = max(0, int((box.xMin() - x0) * scale))
        right = min(width - 1, int((box.xMax() - x0) * scale))
        top = max(0, int((y1 - box.yMax()) * scale))
        bottom = min(height - 1, int((y1 - box.yMin()) * scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for row in block.getRows():
        box = row.getBBox()
        if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
            fill(box, COLOURS["row"])
    counts = {"register": 0, "final": 0, "patch": 0}
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
            continue
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            kind = "macro"
        elif master.getType() == "CORE_SPACER":
            continue
        elif name in finals:
            kind = "final"
        elif name.startswith("eco_core_reset_"):
            kind = "patch"
        elif REGISTERS.match(name):
            kind = "register"
        else:
            kind = "cell"
        if kind in counts:
            counts[kind] += 1
        fill(box, COLOURS[kind])
    write_png(sys.argv[2], pixels, width, height)
    print(f"{sys.argv[2]}: window ({x0 / dbu:.1f}, {y0 / dbu:.1f}) to ({x1 / dbu:.1f}, {y1 / dbu:.1f}) um, "
          f"{counts['final']} gates at D pins, {counts['patch']} other cells of the patch, {counts['register']} registers")


if __name__ == "__main__":
    main()
