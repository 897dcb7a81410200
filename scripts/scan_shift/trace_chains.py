#!/usr/bin/env python3
"""usage: trace_chains.py NETLIST CHAINS_FILE MODEL.v [MODEL.v ...]

CHAINS_FILE.flops gets the flops of every chain in shift order."""

import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w+)_")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)"
)


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("sym", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def read_models(paths):
    """Pin directions and widths of every cell and macro model."""
    models = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);",
                module.group(2),
            ):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = (direction, width, int(msb) if msb else 0, int(lsb) if lsb else 0)
            models[module.group(1)] = pins
    return models


class Netlist:
    def __init__(self, path, models):
        self.models = models
        self.alias = {}
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.masters = {}
        self.unknown = set()
        self.constants = set()
        assigns = []
        depth = 0
        for statement in statements(open(path).read()):
            if not statement:
                continue
            kind, word = statement[0]
            if word == "module":
                depth += 1
                if depth > 1:
                    raise SystemExit("trace: more than one module in the netlist")
                continue
            if word == "endmodule":
                statement = statement[1:]
                if not statement:
                    continue
                kind, word = statement[0]
            if word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                assigns.append(statement)
            elif kind == "id" and len(statement) > 2:
                self.instance(statement)
        for statement in assigns:
            self.assign(statement)
        self.connect()

    # declarations
    def declare(self, statement):
        direction = statement[0][1]
        rest = statement[1:]
        width = None
        if rest and rest[0] == ("sym", "["):
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            width = (msb, lsb)
            rest = rest[5:]
        for kind, name in rest:
            if kind != "id":
                continue
            if width:
                self.buses[name] = width
            if direction != "wire":
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

    # one connection expression as a list of single-bit nets, most significant first
    def bits(self, expression):
        items = []
        index = 0
        while index < len(expression):
            kind, value = expression[index]
            if kind == "id":
                if index + 1 < len(expression) and expression[index + 1] == ("sym", "["):
                    items.append(f"{value}[{expression[index + 2][1]}]")
                    index += 4
                    continue
                if value in self.buses:
                    msb, lsb = self.buses[value]
                    step = -1 if msb >= lsb else 1
                    items.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    items.append(value)
            elif kind == "const":
                width, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
                digits = digits[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    items.extend(["1'bx"] * int(width))
                else:
                    number = int(digits, base)
                    for bit in range(int(width) - 1, -1, -1):
                        items.append(f"1'b{(number >> bit) & 1}")
            index += 1
        return items

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        body = statement[2:]
        if not body or body[0] != ("sym", "("):
            return
        body = body[1:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ("sym", "."):
                pin = body[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while end < len(body):
                    if body[end] == ("sym", "("):
                        depth += 1
                    elif body[end] == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(body[start:end])
                index = end + 1
            else:
                index += 1
        if master not in self.models:
            self.unknown.add(master)
        self.instances[name] = pins
        self.masters[name] = master

    def assign(self, statement):
        equal = statement.index(("sym", "="))
        left = self.bits(statement[1:equal])
        right = self.bits(statement[equal + 1:])
        for target, source in zip(left, right):
            self.alias[self.find(target)] = self.find(source)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # drivers and loads of every net
    def connect(self):
        self.driver = {}
        self.loads = {}
        self.conflicts = []
        for name, direction in self.ports.items():
            net = self.find(name)
            if direction == "input":
                self.add_driver(net, ("port", name))
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, pins in self.instances.items():
            model = self.models.get(self.masters[name], {})
            for pin, nets in pins.items():
                direction, width, msb, lsb = model.get(pin, ("inout", len(nets), len(nets) - 1, 0))
                for offset, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{msb - offset if msb >= lsb else msb + offset}]"
                    net = self.find(net)
                    if direction == "output":
                        self.add_driver(net, (name, key))
                    else:
                        self.loads.setdefault(net, []).append((name, key))

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            self.conflicts.append((net, self.driver[net], driver))
        self.driver[net] = driver

    def net_of(self, instance, pin):
        nets = self.instances[instance].get(pin)
        if not nets:
            return None
        return self.find(nets[0])


def clock_root(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return f"tied {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "port":
            return pin
        master = netlist.masters[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net_of(name, "A")
        elif CLOCK_GATE.match(master):
            net = netlist.net_of(name, "CLK")
        else:
            return f"{master} {name}"
    return "loop"


def scan_sinks(netlist, net, inverted):
    """Scan inputs reached from a net through buffers and inverters."""
    sinks = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    sinks.append((name, pin, inverted))
                continue
            master = netlist.masters[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                sinks.append((name, pin, inverted))
            elif LATCH.match(master) and pin == "D":
                sinks.append((name, pin, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((netlist.net_of(name, "X"), inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((netlist.net_of(name, "Y"), not inverted))
    return sinks


def trace(netlist, chain):
    start = netlist.find(f"scan_in[{chain}]")
    if f"scan_in[{chain}]" not in netlist.ports:
        return None, f"no port scan_in[{chain}]"
    flops = []
    elements = []
    clocks = []
    net = start
    inverted = False
    previous_clock = None
    after_latch = False
    while True:
        if net.startswith("1'b"):
            return None, f"tied to {net} after {len(flops)} flops"
        sinks = scan_sinks(netlist, net, inverted)
        if not sinks:
            where = elements[-1] if elements else f"scan_in[{chain}]"
            return None, f"stops after {len(flops)} flops, at {where}"
        if len(sinks) > 1:
            names = ", ".join(f"{name}.{pin}" if name != "port" else pin for name, pin, _ in sinks[:3])
            return None, f"branches after {len(flops)} flops, to {names}"
        name, pin, inverted = sinks[0]
        if name == "port":
            if pin != f"scan_out[{chain}]":
                return None, f"ends on {pin} after {len(flops)} flops"
            break
        if name in elements:
            return None, f"loops back to {name} after {len(flops)} flops"
        elements.append(name)
        master = netlist.masters[name]
        clock_pin = "CLK" if SCAN_FLOP.match(master) else "GATE_N" if "dll" in master else "GATE"
        clock = clock_root(netlist, netlist.net_of(name, clock_pin))
        if SCAN_FLOP.match(master):
            if previous_clock is not None and clock != previous_clock and not after_latch:
                return None, f"changes from {previous_clock} to {clock} at {name} without a lockup latch"
            flops.append(name)
            if clock not in clocks:
                clocks.append(clock)
            previous_clock = clock
            after_latch = False
            sinks_q = scan_sinks(netlist, netlist.net_of(name, "Q"), inverted)
            sinks_qn = scan_sinks(netlist, netlist.net_of(name, "Q_N"), not inverted)
            if sinks_qn and not sinks_q:
                net = netlist.net_of(name, "Q_N")
                inverted = not inverted
            else:
                net = netlist.net_of(name, "Q")
        else:
            after_latch = True
            net = netlist.net_of(name, "Q")
        if net is None:
            return None, f"{name} has no output net"
    return {"flops": flops, "elements": elements, "clocks": clocks, "inverted": inverted}, ""


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    netlist_path, chains_path = sys.argv[1], sys.argv[2]
    models = read_models(sys.argv[3:])
    netlist = Netlist(netlist_path, models)
    failed = False

    if netlist.unknown:
        print(f"trace: no model for {', '.join(sorted(netlist.unknown))}")
        failed = True
    if netlist.conflicts:
        net, first, second = netlist.conflicts[0]
        print(f"trace: {len(netlist.conflicts)} nets with two drivers, first {net}")
        failed = True

    chains = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
    outputs = sorted(int(port[9:-1]) for port in netlist.ports if port.startswith("scan_out["))
    if not chains or chains != outputs:
        print(f"trace: scan_in ports {chains} and scan_out ports {outputs} do not pair up")
        failed = True

    placed = {}
    lines = []
    order = []
    for chain in chains:
        result, reason = trace(netlist, chain)
        if result is None:
            lines.append(f"{chain} - -1 0 FAIL {reason}")
            failed = True
            continue
        for flop in result["flops"]:
            placed.setdefault(flop, []).append(chain)
            order.append(f"{chain} {flop}")
        clock = "+".join(result["clocks"]) or "none"
        status = "OK"
        reason = f"{len(result['elements']) - len(result['flops'])} latches"
        if len(result["clocks"]) != 1 or result["clocks"][0] not in netlist.ports:
            status = "FAIL"
            reason = f"clocked from {clock}"
            failed = True
        lines.append(f"{chain} {clock} {len(result['flops'])} {int(result['inverted'])} {status} {reason}")

    # every scan flop on exactly one chain, and no flop without scan
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, master in netlist.masters.items() if PLAIN_FLOP.match(master)]
    missing = [name for name in scan_flops if name not in placed]
    shared = [name for name, where in placed.items() if len(where) > 1]
    if missing and all(line.split()[4] == "OK" for line in lines):
        print(f"trace: {len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
        failed = True
    if shared:
        print(f"trace: {len(shared)} flops are on two chains, first {shared[0]}")
        failed = True
    if plain_flops:
        print(f"trace: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
        failed = True
    print(f"trace: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, {len(placed)} on chains")

    with open(chains_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(chains_path + ".flops", "w") as output:
        output.write("\n".join(order) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
