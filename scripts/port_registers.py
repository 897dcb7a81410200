"""Compares how far the boundary registers of every signal port sit from its pin in revisions A and B.

    openroad -python scripts/port_registers.py REVA.odb REVB.odb
    openroad -python scripts/port_registers.py --self-test REVA.odb
"""
import argparse
import os
import re
import statistics
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "port_registers")

GROWTH_LIMIT = 100.0
# the rows lost under revision B's fixed pins are on these edges; the south edge is reported
FIXED_EDGES = ("west", "east")
# scan ends are placed by chain order, not by the pin
REPORTED_ONLY = re.compile(r"^scan_(in|out)\[")
# the tx_ tone and line decode runs 17 cells deep before its first register
DEPTH_LIMIT = 24
CLOCK_PORTS = ("clk_core", "clk_ctrl", "clk_adc")
EDGE_ORDER = ("west", "north", "south", "east")
SEQUENTIAL = re.compile(r"dfrbp|sdfrbp|dllrq|lgcp|slgcp|^sg13g2_\w*df|^sg13g2_dl[lh]")
SELF_TEST_SHIFT = 400.0


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, box):
    return (microns(block, box.xMin() + box.xMax()) / 2, microns(block, box.yMin() + box.yMax()) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if not any(p.getBoxes() for p in bterm.getBPins()):
        return None
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def sequential_masters(block):
    """Masters that end a walk, and those whose name and clock pin disagree."""
    by_name = {}
    disagree = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name in by_name or master.isBlock():
            continue
        named = bool(SEQUENTIAL.search(name))
        clocked = any(m.getSigType() == "CLOCK" for m in master.getMTerms())
        by_name[name] = named or clocked
        if named != clocked:
            disagree.append(name)
    return {name for name, ends in by_name.items() if ends}, disagree


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            yield iterm


def walk(block, bterm, sequential):
    """Registers and SRAM pins reached from a port through combinational cells."""
    forward = bterm.getIoType() == "INPUT"
    origin = centre(block, bterm.getBBox())
    found = {"registers": {}, "sram": {}, "cut": 0, "depth": 0}
    seen = set()
    frontier = [bterm.getNet()]
    depth = 0
    while frontier:
        depth += 1
        following = []
        for net in frontier:
            reached = [i for i in net.getITerms() if (i.isInputSignal() if forward else i.isOutputSignal())]
            for iterm in reached:
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    found["sram"][label] = manhattan(origin, centre(block, iterm.getBBox()))
                    found["depth"] = depth
                    continue
                if master.getName() in sequential:
                    found["registers"][inst.getName()] = manhattan(origin, centre(block, inst.getBBox()))
                    found["depth"] = depth
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                onward = [i.getNet() for i in signal_iterms(inst, forward)]
                if onward and depth >= DEPTH_LIMIT:
                    found["cut"] += 1
                else:
                    following.extend(onward)
        frontier = following
    return found


def survey(path):
    """Boundary registers of every signal port of one database."""
    database, block = load(path)
    sequential, disagree = sequential_masters(block)
    ports = {}
    problems = [f"{name} has a clock pin or a register name, not both" for name in disagree]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name in CLOCK_PORTS:
            continue
        edge = pin_edge(block, bterm)
        if edge is None or bterm.getNet() is None:
            problems.append(f"{name} has no {'pin' if edge is None else 'net'}")
            continue
        result = walk(block, bterm, sequential)
        result["edge"] = edge
        result["direction"] = bterm.getIoType()
        ports[name] = result
    if not ports:
        problems.append("no signal ports")
    return database, block, ports, problems


def farthest(distances):
    return max(distances.values()) if distances else None


def nearest(distances):
    return min(distances.values()) if distances else None


def compare(reva, revb):
    """One row per port, and every port that fails."""
    failures = []
    rows = []
    for name in sorted(set(reva) | set(revb)):
        if name not in reva or name not in revb:
            failures.append(f"{name} only in revision {'B' if name not in reva else 'A'}")
            continue
        a, b = reva[name], revb[name]
        if a["edge"] != b["edge"] or a["direction"] != b["direction"]:
            failures.append(f"{name} on the {a['edge']} edge in A and the {b['edge']} edge in B")
            continue
        far_a, far_b = farthest(a["registers"]), farthest(b["registers"])
        near_a, near_b = nearest(a["registers"]), nearest(b["registers"])
        increase = near_b - near_a if near_a is not None and near_b is not None else None
        rows.append({"port": name, "edge": a["edge"], "a": a, "b": b, "far_a": far_a, "far_b": far_b,
                     "increase": increase})
        if a["cut"] or b["cut"]:
            failures.append(f"{name} walk cut at {DEPTH_LIMIT} cells, {a['cut']} cells left in A and {b['cut']} in B")
        if (far_a is None) != (far_b is None):
            failures.append(f"{name} has {len(a['registers'])} boundary registers in A and {len(b['registers'])} in B")
        if bool(a["sram"]) != bool(b["sram"]):
            failures.append(f"{name} reaches {len(a['sram'])} SRAM pins in A and {len(b['sram'])} in B")
        if (a["edge"] in FIXED_EDGES and not REPORTED_ONLY.match(name) and increase is not None
                and increase > GROWTH_LIMIT):
            failures.append(f"{name} ({a['edge']}) nearest register {near_a:.1f} um in A, {near_b:.1f} um in B, "
                            f"{increase:.1f} um farther")
    return rows, failures


def spread(values):
    if not values:
        return "-", "-"
    return f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def print_tables(rows):
    print(f"boundary registers by edge, distances in um from the pin centre, limit {GROWTH_LIMIT:.0f} um "
          f"on the {', '.join(FIXED_EDGES)} edges")
    print()
    header = (f"{'edge':<6} {'ports':>5} {'regs A':>7} {'regs B':>7} {'med A':>7} {'max A':>7} "
              f"{'med B':>7} {'max B':>7} {'cut A':>6} {'cut B':>6}  largest increase")
    print(header)
    for edge in EDGE_ORDER:
        group = [r for r in rows if r["edge"] == edge]
        if not group:
            continue
        values_a = [d for r in group for d in r["a"]["registers"].values()]
        values_b = [d for r in group for d in r["b"]["registers"].values()]
        growing = [r for r in group if r["increase"] is not None]
        worst = max(growing, key=lambda r: r["increase"]) if growing else None
        worst_text = f"{worst['port']} {worst['increase']:+.1f}" if worst else "-"
        print(f"{edge:<6} {len(group):>5} {len(values_a):>7} {len(values_b):>7} "
              f"{spread(values_a)[0]:>7} {spread(values_a)[1]:>7} {spread(values_b)[0]:>7} {spread(values_b)[1]:>7} "
              f"{sum(r['a']['cut'] for r in group):>6} {sum(r['b']['cut'] for r in group):>6}  {worst_text}")
    print()

    print("SRAM pins reached from ports, by edge")
    print()
    if not any(r["a"]["sram"] or r["b"]["sram"] for r in rows):
        print("no port reaches an SRAM pin before a register")
    else:
        print(f"{'edge':<6} {'ports':>5} {'pins A':>7} {'pins B':>7} {'med A':>7} {'max A':>7} {'med B':>7} {'max B':>7}")
    for edge in EDGE_ORDER:
        group = [r for r in rows if r["edge"] == edge and (r["a"]["sram"] or r["b"]["sram"])]
        if not group:
            continue
        values_a = [d for r in group for d in r["a"]["sram"].values()]
        values_b = [d for r in group for d in r["b"]["sram"].values()]
        print(f"{edge:<6} {len(group):>5} {len(values_a):>7} {len(values_b):>7} "
              f"{spread(values_a)[0]:>7} {spread(values_a)[1]:>7} {spread(values_b)[0]:>7} {spread(values_b)[1]:>7}")
    print()

    ranked = sorted((r for r in rows if r["increase"] is not None), key=lambda r: -r["increase"])
    print("ports whose nearest boundary register moved farthest from the pin")
    print()
    print(f"{'port':<18} {'edge':<6} {'regs A':>7} {'regs B':>7} {'min A':>7} {'min B':>7} "
          f"{'max A':>7} {'max B':>7} {'increase':>8}")
    for r in ranked[:10]:
        print(f"{r['port']:<18} {r['edge']:<6} {len(r['a']['registers']):>7} {len(r['b']['registers']):>7} "
              f"{min(r['a']['registers'].values()):>7.1f} {min(r['b']['registers'].values()):>7.1f} "
              f"{r['far_a']:>7.1f} {r['far_b']:>7.1f} {r['increase']:>+8.1f}")
    print()

    deepest = max(rows, key=lambda r: max(r["a"]["depth"], r["b"]["depth"]), default=None)
    if deepest:
        print(f"deepest walk {max(deepest['a']['depth'], deepest['b']['depth'])} cells, {deepest['port']}")
    empty = [r["port"] for r in rows if r["far_a"] is None and r["far_b"] is None]
    if empty:
        print(f"ports without boundary registers in either revision: {', '.join(empty)}")
    cut = [f"{r['port']} ({r['a']['cut']}/{r['b']['cut']})" for r in rows if r["a"]["cut"] or r["b"]["cut"]]
    if cut:
        print(f"walks cut at {DEPTH_LIMIT} cells (A/B cells left unexpanded): {', '.join(cut)}")


def check(reva, revb, problems):
    rows, failures = compare(reva, revb)
    print_tables(rows)
    failures = problems + failures
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(rows)} ports compared, {len(failures)} failed")
    return failures


def read_pair(path_a, path_b):
    database_a, _, reva, problems_a = survey(path_a)
    database_b, block_b, revb, problems_b = survey(path_b)
    problems = [f"revision A: {p}" for p in problems_a] + [f"revision B: {p}" for p in problems_b]
    return database_a, reva, database_b, block_b, revb, problems


def self_test(path):
    """Revision A against itself passes; against a copy with one west register moved it fails."""
    os.makedirs(WORK, exist_ok=True)
    _, reference, database, block, same, problems = read_pair(path, path)
    missed = []

    print(f"case {path} against itself")
    if check(reference, same, problems):
        missed.append("the database failed against itself")

    west = [(name, r) for name, r in same.items()
            if r["edge"] == "west" and r["registers"] and not REPORTED_ONLY.match(name)]
    if not west:
        print("MISS no west port with boundary registers to move")
        return False
    port, result = min(west, key=lambda item: nearest(item[1]["registers"]))
    shift = int(round(SELF_TEST_SHIFT * block.getDbUnitsPerMicron()))
    for register in result["registers"]:
        inst = block.findInst(register)
        x, y = inst.getLocation()
        inst.setLocation(x + shift, y)
    moved = os.path.join(WORK, "moved_register.odb")
    odb.write_db(database, moved)
    print()
    print(f"case {moved}: the registers of {port} moved {SELF_TEST_SHIFT:.0f} um east")
    _, _, moved_ports, problems_moved = survey(moved)
    failures = check(reference, moved_ports, [f"revision B: {p}" for p in problems_moved])
    if not any(f.startswith(f"{port} (west) nearest register") for f in failures):
        missed.append(f"the moved registers of {port} were not reported")

    print()
    for miss in missed:
        print(f"MISS {miss}")
    print("self-test " + ("passed" if not missed else f"missed {len(missed)}"))
    return not missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("reva")
    parser.add_argument("revb", nargs="?")
    args = parser.parse_args()
    try:
        if args.self_test:
            passed = self_test(args.reva)
        elif args.revb is None:
            parser.error("two databases are needed")
        else:
            _, reva, _, _, revb, problems = read_pair(args.reva, args.revb)
            passed = not check(reva, revb, problems)
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        passed = False
    sys.stdout.flush()
    os._exit(0 if passed else 1)


if __name__ == "__main__":
    main()
