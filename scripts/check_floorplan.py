"""Holds a placed database and the flow settings to the floorplan and scan targets.

    openroad -python scripts/check_floorplan.py --variant reva build/reva
    openroad -python scripts/check_floorplan.py --self-test

Every item that fails is printed, and the exit code is 1 if any did.
"""
import argparse
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
WORK = os.path.join(ROOT, "build", "checks", "floorplan")

UTILIZATION = {"reva": 50.0, "revb": 55.0}
UTILIZATION_TOLERANCE = 1.0
PENDING = os.path.join(ROOT, "signoff", "pending")
PIN_HEIGHT_SHARE = 0.85
MIN_CHANNEL = 80.0
SCAN_CHAINS = 8
SCAN_CELL = "sg13g2_sdfrbp_1"
FIRST_STAGE = re.compile(r"(^|[./])(meta|release_meta|hold_meta)([.$\[]|$)")
CHAIN_CLOCK = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
               4: "clk_core", 5: "clk_core", 6: "clk_ctrl", 7: "clk_adc"}

# orientation of every macro, from the floorplan table
PLAN = [
    (r"u_ring_0[./]", "R0"), (r"u_ring_1[./]", "R0"), (r"u_ring_2[./]", "MX"),
    (r"u_ring_3[./]", "MX"), (r"u_ring_4[./]", "R0"), (r"u_ring_5[./]", "R0"),
    (r"u_tap_0[./]", "MX"), (r"u_tap_1[./]", "MX"),
    (r"u_fftbuf_0[./]", "MX"), (r"u_fftbuf_1[./]", "MX"),
    (r"u_weight_0[./]", "R90"), (r"u_prev_0[./]", "R90"),
    (r"u_weight_1[./]", "R270"), (r"u_prev_1[./]", "R270"),
    (r"u_weight_2[./]", "R270"), (r"u_prev_2[./]", "R270"),
]

EDGES = {
    "west": ["clk_adc", "rst_adc_n", "smp_"],
    "north": ["tx_"],
    "east": ["rx_"],
    "south": ["clk_core", "clk_ctrl", "rst_core_n", "rst_ctrl_n", "axi_", "irq", "test_mode", "scan_"],
}

SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
EMPTY_LAYER = "TopMetal2"


class Check:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed.append(f"{name}: {detail}")
            print(f"FAIL {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def load(paths):
    database = odb.dbDatabase.create()
    if paths[0].endswith(".odb"):
        odb.read_db(database, paths[0])
    else:
        lefs, def_file = paths[:-1], paths[-1]
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), def_file)
    return database.getChip().getBlock()


def keepout_of(block, check, die_height_a):
    prop = odb.dbDoubleProperty.find(block, "keepout_um")
    if prop is not None:
        side = prop.getValue()
    else:
        # a DEF keeps no properties: the hard blockage at the die origin is the keep-out
        corner = [box_um(block, b.getBBox()) for b in block.getBlockages()
                  if not b.isSoft() and b.getBBox().xMin() == 0 and b.getBBox().yMin() == 0]
        check.item(bool(corner), "keep-out", "no blockage at the southwest corner")
        side = corner[0][2] if corner else die_height_a / 4
    check.item(abs(side - die_height_a / 4) < 0.5, "keep-out size",
               f"{side:.2f} um against a quarter of {die_height_a:.2f} um")
    return (0.0, 0.0, side, side)



def wire_shapes(wire):
    """Every shape of a routed net as (dbShape, layer), path by path."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape, shape.shape.getTechLayer() or shape.layer

def check_keepout(block, check, keepout):
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout):
            check.item(False, "keep-out cells", f"{inst.getName()} lies in the keep-out")
            break
    else:
        check.item(True, "keep-out cells")
    inside = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_um(block, sbox), keepout):
                    inside.append(net.getName())
                    break
        wire = net.getWire()
        if wire is not None:
            for shape, layer in wire_shapes(wire):
                if overlaps(box_um(block, shape.getBox()), keepout):
                    inside.append(net.getName())
                    break
    check.item(not inside, "keep-out wires", f"{len(inside)} nets have wires in the keep-out, first {inside[:3]}")
    pins = [b.getName() for b in block.getBTerms() for p in b.getBPins() for bx in p.getBoxes()
            if overlaps(box_um(block, bx), keepout)]
    check.item(not pins, "keep-out pins", f"{pins[:5]}")


def pin_edge(block, bterm, die):
    boxes = [box_um(block, bx) for p in bterm.getBPins() for bx in p.getBoxes()]
    if not boxes:
        return None, None
    x0, y0, x1, y1 = boxes[0]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get), boxes[0]


def check_pins(block, check, die, keepout):
    wrong = []
    high = []
    outside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [edge for edge, prefixes in EDGES.items() if any(name.startswith(p) for p in prefixes)]
        edge, box = pin_edge(block, bterm, die)
        if edge is None:
            wrong.append(f"{name} unplaced")
            continue
        if edge not in wanted:
            wrong.append(f"{name} on the {edge} edge")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            outside.append(name)
        if edge in ("west", "east") and box[3] > PIN_HEIGHT_SHARE * die[3]:
            high.append(name)
        if edge == "west" and box[1] < keepout[3]:
            wrong.append(f"{name} beside the keep-out")
        if edge == "south" and box[0] < keepout[2]:
            wrong.append(f"{name} under the keep-out")
    check.item(not wrong, "pin edges", f"{len(wrong)}: {wrong[:5]}")
    check.item(not outside, "pins inside the die", f"{len(outside)} pins reach past the die edge: {outside[:5]}")
    check.item(not high, "pin height", f"{len(high)} west or east pins above 85% of the height: {high[:5]}")


def check_macros(block, check, die):
    core = box_um(block, block.getCoreArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    check.item(len(macros) == 16, "macro count", f"{len(macros)} macros")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        check.item(inst.isPlaced(), f"macro {name} placed", "unplaced")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check.item(inside, f"macro {name} in the core", f"{box}")
        x, y = inst.getLocation()
        check.item(x % 5 == 0 and y % 5 == 0, f"macro {name} on the grid", f"{x} {y}")
        planned = [o for pattern, o in PLAN if o and re.search(pattern, name)]
        check.item(planned and planned[-1] == inst.getOrient(), f"macro {name} orientation",
                   f"{inst.getOrient()} against {planned[-1] if planned else 'no plan'}")
        boxes.append((name, box, inst.getOrient()))
    for i, (name, box, _) in enumerate(boxes):
        for other, other_box, _ in boxes[i + 1:]:
            check.item(not overlaps(box, other_box), f"macro {name} overlap", f"overlaps {other}")
    # the pin edge of each macro faces at least the minimum channel
    for name, box, orient in boxes:
        reach = MIN_CHANNEL
        front = {"R0": (box[0], box[1] - reach, box[2], box[1]), "MX": (box[0], box[3], box[2], box[3] + reach),
                 "R90": (box[2], box[1], box[2] + reach, box[3]), "R270": (box[0] - reach, box[1], box[0], box[3])}
        if orient not in front:
            continue
        blocked = [other for other, other_box, _ in boxes if other != name and overlaps(front[orient], other_box)]
        edge = front[orient]
        outside = edge[0] < core[0] - 0.01 or edge[1] < core[1] - 0.01 or edge[2] > core[2] + 0.01 or edge[3] > core[3] + 0.01
        check.item(not blocked and not outside, f"macro {name} pin channel",
                   f"less than {MIN_CHANNEL} um in front of its pins ({blocked or 'core edge'})")


def utilization_ok(utilization, target):
    return abs(utilization - target) <= UTILIZATION_TOLERANCE


def check_utilization(block, check, variant, keepout):
    core = box_um(block, block.getCoreArea())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += size
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") and not master.getName().startswith("sg13g2_fill"):
            cells += size
    blocked = max(0.0, keepout[2] - core[0]) * max(0.0, keepout[3] - core[1])
    free = area(core) - macros - blocked
    utilization = 100.0 * cells / free if free > 0 else 0.0
    target = UTILIZATION[variant]
    check.item(utilization_ok(utilization, target), "utilization",
               f"{utilization:.2f}% against {target:.0f}% (cells {cells:.0f} um2, free {free:.0f} um2)")
    return utilization, cells


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return "none"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        # delay cells stand in the tree where the closure ECO gives registers a later clock
        if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate4sd[123])_", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp_", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return "none"
    return "none"


def check_scan(block, check):
    flops = [i for i in block.getInsts() if re.match(r"sg13g2_s?dfr", i.getMaster().getName())]
    plain = [i.getName() for i in flops if i.getMaster().getName() != SCAN_CELL]
    check.item(not plain, "scan flops", f"{len(plain)} flops are not {SCAN_CELL}: {plain[:3]}")
    stitched = set()
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_out[{chain}]")
        if bterm is None or bterm.getNet() is None:
            check.item(False, f"scan chain {chain}", "scan_out is missing")
            continue
        net = bterm.getNet()
        members = []
        seen = set()
        while True:
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master == SCAN_CELL:
                if inst.getName() in seen:
                    break
                seen.add(inst.getName())
                members.append(inst)
                net = inst.findITerm("SCD").getNet()
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                net = inst.findITerm("A").getNet()
            else:
                break
            if net is None:
                break
        reaches_in = net is not None and any(b.getName() == f"scan_in[{chain}]" for b in net.getBTerms())
        check.item(members and reaches_in, f"scan chain {chain} stitched",
                   f"{len(members)} flops, {'reaches' if reaches_in else 'does not reach'} scan_in")
        if not members:
            continue
        domains = {clock_root(m.findITerm("CLK")) for m in members}
        check.item(domains == {CHAIN_CLOCK[chain]}, f"scan chain {chain} domain",
                   f"clocked from {sorted(domains)}, planned {CHAIN_CLOCK[chain]}")
        check.item(not FIRST_STAGE.search(members[0].getName()), f"scan chain {chain} end",
                   f"ends on {members[0].getName()}")
        stitched.update(m.getName() for m in members)
    loose = [i.getName() for i in flops if i.getName() not in stitched]
    check.item(not loose, "scan coverage", f"{len(loose)} flops on no chain: {loose[:3]}")


def pin_shapes(block, bterm):
    return sorted((bx.getTechLayer().getName(),) + box_um(block, bx) for p in bterm.getBPins() for bx in p.getBoxes())


def compare_signal_pins(block, other, die, other_die):
    """Differences of every signal pin by edge, the north ones expected lower by the change in height."""
    shift = die[3] - other_die[3]
    mine = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    theirs = {b.getName(): b for b in other.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    groups = {edge: {"compared": 0, "differing": [], "worst": 0.0} for edge in ("west", "south", "east", "north")}
    north_expected = []
    north_found = []
    for name in sorted(set(mine) | set(theirs)):
        edge, _ = pin_edge(other, theirs[name], other_die) if name in theirs else (None, None)
        my_edge, _ = pin_edge(block, mine[name], die) if name in mine else (None, None)
        group = groups[edge or my_edge or "south"]
        group["compared"] += 1
        if edge is None or my_edge is None:
            group["differing"].append(f"{name} {'missing' if my_edge is None else 'new'}")
            continue
        if my_edge != edge:
            group["differing"].append(f"{name} on the {my_edge} edge")
            continue
        expected = pin_shapes(other, theirs[name])
        found = pin_shapes(block, mine[name])
        if edge == "north":
            expected = [(layer, x0, y0 + shift, x1, y1 + shift) for layer, x0, y0, x1, y1 in expected]
            north_expected.append((expected[0][1], name))
            north_found.append((found[0][1], name))
        if [s[0] for s in found] != [s[0] for s in expected]:
            group["differing"].append(f"{name} on {[s[0] for s in found]}")
            continue
        difference = max(abs(a - b) for e, f in zip(expected, found) for a, b in zip(e[1:], f[1:]))
        group["worst"] = max(group["worst"], difference)
        if difference > 0.0005:
            group["differing"].append(f"{name} {difference:.3f} um off")
    if [n for _, n in sorted(north_expected)] != [n for _, n in sorted(north_found)]:
        groups["north"]["differing"].append("order")
    return groups


def compare_supply_pins(block, other):
    """Supply pin shapes by net, compared by layer, x and width, since their length follows the height."""
    group = {"compared": 0, "differing": [], "worst": 0.0}

    def straps(database):
        shapes = {}
        for bterm in database.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                shapes[bterm.getName()] = sorted((x0, layer, x1 - x0) for layer, x0, _, x1, _ in pin_shapes(database, bterm))
        return shapes

    mine = straps(block)
    theirs = straps(other)
    for name in sorted(set(mine) | set(theirs)):
        found = mine.get(name, [])
        expected = theirs.get(name, [])
        group["compared"] += max(len(found), len(expected))
        if len(found) != len(expected):
            group["differing"].append(f"{name} has {len(found)} shapes against {len(expected)}")
        if {s[1] for s in found} != {s[1] for s in expected}:
            group["differing"].append(f"{name} on {sorted({s[1] for s in found})}")
        for (x, layer, width), (other_x, other_layer, other_width) in zip(found, expected):
            difference = max(abs(x - other_x), abs(width - other_width))
            group["worst"] = max(group["worst"], difference)
            if layer != other_layer or difference > 0.0005:
                group["differing"].append(f"{name} at x {other_x:.3f} um: {layer} {width:.3f} um wide at {x:.3f} um")
    return group


def check_pins_against(block, check, reference, table):
    """Revision B keeps every pin of revision A, the north ones moved down with the edge."""
    other = load(reference)
    die = box_um(block, block.getDieArea())
    other_die = box_um(other, other.getDieArea())
    groups = compare_signal_pins(block, other, die, other_die)
    groups["supply"] = compare_supply_pins(block, other)
    shown = os.path.relpath(reference[-1], ROOT)
    lines = [f"pins against {reference[-1] if shown.startswith('..') else shown}", "",
             f"{'group':<8} {'compared':>8} {'differing':>9} {'worst um':>9}  first difference"]
    for name, group in groups.items():
        first = group["differing"][0] if group["differing"] else ""
        lines.append(f"{name:<8} {group['compared']:>8} {len(group['differing']):>9} {group['worst']:>9.3f}  {first}")
        check.item(not group["differing"], f"pins against revision A, {name}",
                   f"{len(group['differing'])} differ: {group['differing'][:5]}")
    if table:
        os.makedirs(os.path.dirname(table), exist_ok=True)
        with open(table, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def check_layers(block, check, config):
    settings = {}
    with open(config) as stream:
        for line in stream:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    check.item((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == SIGNAL_LAYERS,
               "routing layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    tech = block.getTech()
    low = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    outside = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape, layer in wire_shapes(net.getWire()):
            if layer is not None and layer.getType() == "ROUTING" and not low - 1 <= layer.getRoutingLevel() <= top:
                outside.add(net.getName())
                break
    check.item(not outside, "signal layers", f"{len(outside)} nets leave Metal1 to Metal5: {sorted(outside)[:3]}")
    supply = [(n.getName(), sb.getTechLayer().getName()) for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")
              for sw in n.getSWires() for sb in sw.getWires() if not sb.isVia() and sb.getTechLayer().getName() == EMPTY_LAYER]
    check.item(not supply, "TopMetal2 empty", f"{len(supply)} shapes")
    pins = {bx.getTechLayer().getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
            for p in b.getBPins() for bx in p.getBoxes()}
    check.item(pins == {SUPPLY_PIN_LAYER}, "supply pins", f"on {sorted(pins)}")


def run(variant, paths, die_height_a, config, scan, sized=None, reference=None, table=None):
    check = Check()
    block = load(paths)
    keepout = keepout_of(block, check, die_height_a)
    die = box_um(block, block.getDieArea())
    check.item(abs(die[2] / (die_height_a) - 1.6) < 0.01, "aspect ratio",
               f"width {die[2]:.2f} um against 1.6 times {die_height_a:.2f} um")
    check_keepout(block, check, keepout)
    check_pins(block, check, die, keepout)
    check_macros(block, check, die)
    # utilization counts the netlist before timing repair
    utilization, cells = check_utilization(load(sized) if sized else block, check, variant, keepout)
    if scan:
        check_scan(block, check)
    check_layers(block, check, config)
    if reference:
        check_pins_against(block, check, reference, table)
    print(f"{check.passed} passed, {len(check.failed)} failed; die {die[2]:.2f} x {die[3]:.2f} um, "
          f"cells {cells:.0f} um2, utilization {utilization:.2f}%")
    return check.failed


def pending_rows(path, variant):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            name, _, item = fields[0].partition(":")
            if name in ("floorplan", f"floorplan-{variant}") and item:
                rows[item] = fields[1].strip() if len(fields) > 1 else ""
    return rows


# a failure listed in signoff/pending leaves the check open; a row with nothing failing under it fails
def judge(failed, rows):
    names = [entry.split(":", 1)[0] for entry in failed]
    unlisted = [entry for entry, name in zip(failed, names) if name not in rows]
    listed = [entry for entry, name in zip(failed, names) if name in rows]
    stale = [item for item in rows if item not in names]
    return unlisted, listed, stale


def verdict(failed, rows):
    unlisted, listed, stale = judge(failed, rows)
    for entry in listed:
        print(f"LISTED {entry} (signoff/pending: {rows[entry.split(':', 1)[0]]})")
    for item in stale:
        print(f"FAIL pending row floorplan:{item}: nothing under it fails, so the row must go")
    if unlisted or stale:
        print(f"FLOORPLAN FAIL: {len(unlisted)} unlisted failures, {len(stale)} stale pending rows")
        return False
    print(f"FLOORPLAN OPEN: {len(listed)} failures, each listed in signoff/pending" if listed else "FLOORPLAN PASS")
    return True


def case_lefs():
    pdk = os.environ["PDK_ROOT"]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{m}.lef")
                   for m in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                             "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                             "RM_IHPSG13_1P_512x32_c2_bm_bist"))
    return lefs


def self_test():
    with open(os.path.join(CASES, "expected.json")) as stream:
        cases = json.load(stream)
    lefs = case_lefs()
    missed = 0
    for case in cases:
        print(f"case {case['def']}")
        reference = lefs + [os.path.join(CASES, case["reference"])] if "reference" in case else None
        failed = run(case["variant"], lefs + [os.path.join(CASES, case["def"])], case["die_height_a_um"],
                     os.path.join(ROOT, "flow", "config.mk"), scan=False, reference=reference,
                     table=os.path.join(WORK, case["def"].replace(".def", "_pin_compare.txt")))
        for expected in case["fails"]:
            if not any(f.startswith(expected) for f in failed):
                print(f"MISS {case['def']}: the check did not report '{expected}'")
                missed += 1
        for kept in case.get("passes", []):
            if any(f.startswith(kept) for f in failed):
                print(f"MISS {case['def']}: the check reported '{kept}' on a copy that keeps it")
                missed += 1
    for utilization, target, expected in ((48.91, 50.0, False), (53.87, 55.0, False), (50.04, 50.0, True),
                                          (55.11, 55.0, True), (56.2, 55.0, False)):
        if utilization_ok(utilization, target) != expected:
            print(f"MISS utilization {utilization}% against {target}%: expected {'pass' if expected else 'fail'}")
            missed += 1
    verdicts = [
        (["utilization: 48.91% against 50%"], {}, False),
        (["utilization: 48.91% against 50%"], {"utilization": "reason"}, True),
        (["utilization: 48.91% against 50%", "aspect ratio: x"], {"utilization": "reason"}, False),
        ([], {"utilization": "reason"}, False),
        ([], {}, True),
    ]
    for failed, rows, expected in verdicts:
        if verdict(failed, rows) != expected:
            print(f"MISS pending rows {rows} with failures {failed}: expected {'open or pass' if expected else 'fail'}")
            missed += 1
    print("self-test " + ("passed" if not missed else f"missed {missed}"))
    return missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="reva", choices=sorted(UTILIZATION))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("work", nargs="?")
    args = parser.parse_args()
    if args.self_test:
        passed = self_test()
        sys.stdout.flush()
        os._exit(0 if passed else 1)
    results = os.path.join(args.work, "results")
    with open(os.path.join(args.work, "reports", "outline.json")) as stream:
        outline = json.load(stream)
    global_placed = os.path.join(results, "3_3_place_gp.odb")
    # the newest stage database, since an earlier run may have left later stages behind
    stages = [os.path.join(results, name) for name in ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb")]
    latest = max((path for path in stages if os.path.exists(path)), key=os.path.getmtime)
    print(f"checking {latest}, utilization from {global_placed}")
    reference = None
    if args.variant == "revb":
        reference = [os.path.join(os.path.dirname(os.path.abspath(args.work)), "reva", "results", "2_floorplan.odb")]
        if not os.path.exists(reference[0]):
            print(f"FAIL pins against revision A: {reference[0]} is missing")
            sys.stdout.flush()
            os._exit(1)
    failed = run(args.variant, [latest], outline["die_height_a_um"], os.path.join(ROOT, "flow", "config.mk"),
                 scan=True, sized=[global_placed], reference=reference,
                 table=os.path.join(args.work, "reports", "pin_compare.txt"))
    passed = verdict(failed, pending_rows(PENDING, args.variant))
    sys.stdout.flush()
    os._exit(0 if passed else 1)


if __name__ == "__main__":
    main()
