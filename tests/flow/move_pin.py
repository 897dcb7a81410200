"""Writes a copy of a database with one signal pin moved, for the pin comparison's failing case.

    openroad -python tests/flow/move_pin.py IN.odb OUT.odb PORT [DX_UM]

Moves every shape of PORT's pins DX_UM (default 0.48, one Metal2 track) east. Used in
runs/revb-pins-3.rst: revision B's final database with axi_wdata[0] moved, checked by
scripts/check_floorplan.py against revision A's floorplan, fails on that pin alone.
"""
import os
import sys

import odb


def main(argv):
    if len(argv) not in (3, 4):
        sys.exit(__doc__)
    source, target, port = argv[:3]
    shift = float(argv[3]) if len(argv) == 4 else 0.48
    if not os.path.isfile(source):
        sys.exit(f"move_pin: no database {source}")
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    term = block.findBTerm(port)
    if term is None:
        sys.exit(f"move_pin: no port {port}")
    dx = round(shift * block.getDbUnitsPerMicron())
    moved = 0
    for pin in term.getBPins():
        for box in list(pin.getBoxes()):
            layer = box.getTechLayer()
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            odb.dbBox.destroy(box)
            odb.dbBox_create(pin, layer, x0 + dx, y0, x1 + dx, y1)
            print(f"{port}: {layer.getName()} ({x0 / 1000:.3f}, {y0 / 1000:.3f}) moved {shift:.3f} um east")
            moved += 1
    if moved == 0:
        sys.exit(f"move_pin: {port} has no pin shape")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1:])
