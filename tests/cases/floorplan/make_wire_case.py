"""Writes routed_wires.def from bad_floorplan.def.

    openroad -python tests/cases/floorplan/make_wire_case.py
"""
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from check_floorplan import case_lefs, load  # noqa: E402

block = load(case_lefs() + [os.path.join(HERE, "bad_floorplan.def")])
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def route(net_name, layer_name, points):
    wire = odb.dbWire.create(block.findNet(net_name))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    for x, y in points:
        encoder.addPoint(round(x * dbu), round(y * dbu))
    encoder.end()


def strap(net_name, layer_name, box):
    swire = odb.dbSWire.create(block.findNet(net_name), "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer(layer_name), *(round(v * dbu) for v in box), "STRIPE")


# allowed, and must not be reported
route("rx_im[1]", "Metal4", [(2710.06, 149.52), (2600.0, 149.52)])
strap("VSS", "TopMetal1", (1300.0, 10.0, 1303.0, 1680.0))

# faults
route("rx_im[0]", "TopMetal1", [(2710.06, 147.84), (2600.0, 147.84)])
route("smp_data[0]", "Metal2", [(10.0, 579.6), (10.0, 300.0)])
strap("VDD", "TopMetal2", (1000.0, 800.0, 2000.0, 804.0))

odb.write_def(block, os.path.join(HERE, "routed_wires.def"))
