"""Writes revb_pins_kept.def, revb_north_pins.def and revb_supply_width.def from bad_floorplan.def.

    openroad -python tests/cases/floorplan/make_revb_pin_cases.py
"""
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from check_floorplan import case_lefs, load  # noqa: E402

# revision B's outline is this much lower than revision A's
SHORTER_UM = 83.16


def reshape(bterm, change):
    """Rebuilds the pin of a port with every shape passed through change."""
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    for index, (layer, *box) in enumerate(shapes):
        odb.dbBox.create(bpin, layer, *change(index, *box))
    bpin.setPlacementStatus("FIRM")


def shortened():
    block = load(case_lefs() + [os.path.join(HERE, "bad_floorplan.def")])
    dbu = block.getDbUnitsPerMicron()
    shift = round(SHORTER_UM * dbu)
    die = block.getDieArea()
    for inst in list(block.getInsts()):
        odb.dbInst.destroy(inst)
    for row in list(block.getRows()):
        odb.dbRow.destroy(row)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() - shift))
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        if bterm.getSigType() in ("POWER", "GROUND"):
            reshape(bterm, lambda index, x0, y0, x1, y1: (x0, y0, x1, y1 - shift))
        elif die.yMax() - box.yMax() < min(die.xMax() - box.xMax(), box.xMin() - die.xMin(), box.yMin() - die.yMin()):
            reshape(bterm, lambda index, x0, y0, x1, y1: (x0, y0 - shift, x1, y1 - shift))
    return block


def write(block, name):
    odb.write_def(block, os.path.join(HERE, name))


write(shortened(), "revb_pins_kept.def")

# two neighbouring transmit pins swapped
block = shortened()
first, second = block.findBTerm("tx_im[4]"), block.findBTerm("tx_im[5]")
step = second.getBBox().xMin() - first.getBBox().xMin()
reshape(first, lambda index, x0, y0, x1, y1: (x0 + step, y0, x1 + step, y1))
reshape(second, lambda index, x0, y0, x1, y1: (x0 - step, y0, x1 - step, y1))
write(block, "revb_north_pins.def")

# one supply strap a micron narrower
block = shortened()
micron = block.getDbUnitsPerMicron()
reshape(block.findBTerm("VDD"), lambda index, x0, y0, x1, y1: (x0, y0, x1 - (micron if index == 0 else 0), y1))
write(block, "revb_supply_width.def")
