"""Standard-cell area in square bins of a placed or routed database (runs/revb-route-2.rst).

    openroad -python scripts/cell_density.py DB X0 Y0 X1 Y1 [BIN] [--mean MX0 MY0 MX1 MY1]

Coordinates in um. Each cell's area is clipped to the bins it covers; memories, fill and
decap cells are left out. Prints one row per bin row, north first, as a percentage of the
bin's area, then the mean over the --mean box (whole bins only) if given.
"""
import os
import sys

import odb


def main(argv):
    mean_box = None
    if "--mean" in argv:
        at = argv.index("--mean")
        mean_box = [float(v) for v in argv[at + 1:at + 5]]
        if len(mean_box) != 4:
            sys.exit("cell_density: --mean needs four coordinates")
        argv = argv[:at] + argv[at + 5:]
    if len(argv) not in (5, 6):
        sys.exit(__doc__)
    if not os.path.isfile(argv[0]):
        sys.exit(f"cell_density: no database {argv[0]}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, argv[0]) is None:
        sys.exit(f"cell_density: cannot read {argv[0]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (round(float(v) * dbu) for v in argv[1:5])
    size = round(float(argv[5] if len(argv) == 6 else 20) * dbu)
    if x1 <= x0 or y1 <= y0 or size <= 0:
        sys.exit("cell_density: empty box or bin")
    columns, rows = (x1 - x0) // size, (y1 - y0) // size
    area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or "fill" in name or "decap" in name:
            continue
        box = inst.getBBox()
        if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= y0 or box.yMin() >= y1:
            continue
        for column in range(max(0, (box.xMin() - x0) // size), min(columns, (box.xMax() - x0) // size + 1)):
            for row in range(max(0, (box.yMin() - y0) // size), min(rows, (box.yMax() - y0) // size + 1)):
                width = min(box.xMax(), x0 + (column + 1) * size) - max(box.xMin(), x0 + column * size)
                height = min(box.yMax(), y0 + (row + 1) * size) - max(box.yMin(), y0 + row * size)
                if width > 0 and height > 0:
                    area[column, row] = area.get((column, row), 0) + width * height
    print("y\\x  " + " ".join(f"{(x0 + column * size) / dbu:6.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        cells = " ".join(f"{100 * area.get((column, row), 0) / size ** 2:6.1f}" for column in range(columns))
        print(f"{(y0 + row * size) / dbu:5.0f} {cells}")
    if mean_box:
        chosen = [(column, row) for column in range(columns) for row in range(rows)
                  if x0 + column * size >= mean_box[0] * dbu and x0 + (column + 1) * size <= mean_box[2] * dbu
                  and y0 + row * size >= mean_box[1] * dbu and y0 + (row + 1) * size <= mean_box[3] * dbu]
        if not chosen:
            sys.exit("cell_density: no whole bin inside the --mean box")
        mean = 100 * sum(area.get(key, 0) for key in chosen) / (len(chosen) * size ** 2)
        print(f"mean over {len(chosen)} bins in {mean_box}: {mean:.1f}%")


main(sys.argv[1:])
