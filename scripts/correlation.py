"""Global-route estimate against extraction for the nets that scripts/correlation.tcl lists."""
import argparse
import os
import sys

import odb


def spef_nets(path):
    """Total capacitance (pF) and summed resistance (kOhm) of each net in a SPEF file."""
    units = {"C": 1.0, "R": 1.0}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                units["C"] = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets.setdefault(name, [float(words[2]) * units["C"], 0.0])
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "res" and net is not None and len(words) == 4:
                net[1] += float(words[3]) * units["R"]
    return nets


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def find_net(block, name):
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def guide_length(block, name):
    net = find_net(block, name)
    if net is None:
        return None
    units = block.getDbUnitsPerMicron()
    return sum(max(g.getBox().dx(), g.getBox().dy()) for g in net.getGuides()) / units


def routed_length(block, name):
    net = find_net(block, name)
    if net is None or net.getWire() is None:
        return None
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    length = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                length += max(shape.shape.getDX(), shape.shape.getDY())
    return length / block.getDbUnitsPerMicron()


def figure(value, width, scale=1.0, digits=0):
    return f"{value * scale:{width}.{digits}f}" if value is not None else " " * (width - 1) + "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("global_db")
    parser.add_argument("routed_db")
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    args = parser.parse_args()
    estimate = spef_nets(args.estimate)
    extracted = spef_nets(args.extracted)
    global_block = load(args.global_db)
    routed_block = load(args.routed_db)
    print(f"{'kind':<12}{'rank':>5} {'slack':>8} {'guide um':>9} {'est C fF':>9} {'est R k':>8} "
          f"{'route um':>9} {'ext C fF':>9} {'ext R k':>8} {'C ratio':>8}  net (endpoint or pin)")
    unread = 0
    with open(args.nets) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"unread line: {line.rstrip()}", file=sys.stderr)
                unread += 1
                continue
            kind, rank, where, slack, name = fields
            name = name.replace("\\", "")
            est = estimate.get(name, (None, None))
            ext = extracted.get(name, (None, None))
            ratio = ext[0] / est[0] if est[0] and ext[0] is not None else None
            print(f"{kind:<12}{rank:>5} {float(slack):8.3f} {figure(guide_length(global_block, name), 9)} "
                  f"{figure(est[0], 9, 1000, 1)} {figure(est[1], 8, 1, 3)} {figure(routed_length(routed_block, name), 9)} "
                  f"{figure(ext[0], 9, 1000, 1)} {figure(ext[1], 8, 1, 3)} {figure(ratio, 8, 1, 2)}  {name} ({where})")
    sys.stdout.flush()
    return 1 if unread else 0


os._exit(main())
