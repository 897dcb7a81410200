import argparse
import bisect
import collections
import csv
import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
EDGES = {"^": "rise", "v": "fall"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty text at {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, quoted, mark, word = match.groups()
        if comment:
            continue
        if quoted is not None:
            yield quoted[1:-1]
        elif mark:
            yield mark
        elif word:
            yield word


def parse(text):
    stream = list(tokens(text))
    top = Group("top", [])
    stack = [top]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1]
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[word] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            close = stream.index(")", index)
            arguments = [value for value in stream[index + 2:close] if value != ","]
            if close + 1 < len(stream) and stream[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = close + 1 + (stream[close + 1] == ";" if close + 1 < len(stream) else 0)
        else:
            raise ValueError(f"unexpected Liberty token {word!r} before {following!r}")
    return top


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (member for member in group.groups if member.kind == "pin")


def table_value(group, load):
    values = numbers(group.attributes["values"][0][0])
    if "index_1" not in group.attributes:
        return values[0]
    axis = numbers(group.attributes["index_1"][0][0])
    at = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - x0) / (x1 - x0)


def output_load(path):
    found = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", pathlib.Path(path).read_text(), re.M)
    if not found:
        raise ValueError(f"{path}: no set_load on all outputs")
    return float(found.group(1))


def model_terms(path, load):
    library = parse(pathlib.Path(path).read_text())
    cells = [group for group in library.groups[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    terms = {}
    for pin in pins(cells[0]):
        name = pin.names[0]
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            for table in timing.groups:
                if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                    check, edge = kind.split("_")
                    data = table.kind.split("_")[0]
                    terms[(f"{check}_{data}", name, clock, "rise" if edge == "rising" else "fall")] = table_value(table, 0.0)
                elif kind in ("rising_edge", "falling_edge") and table.kind in ("cell_rise", "cell_fall"):
                    output = table.kind.split("_")[1]
                    mark = "rise" if kind == "rising_edge" else "fall"
                    terms[(f"clock_to_output_{output}", name, clock, mark)] = table_value(table, capacitance + load)
    return terms


def block_terms(path):
    terms = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            value = float(row["value"])
            kind = row["kind"].replace("_^", "_rise").replace("_v", "_fall")
            edge = EDGES.get(row["edge"], row["edge"])
            key = (kind, row["port"], row["clock"], edge)
            terms[key] = max(terms.get(key, value), value)
    return terms


def flow_slacks(path):
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if not row["kind"].startswith("slack_"):
                raise ValueError(f"{path}: unexpected row {row}")
            slacks[(row["kind"], row["port"])] = float(row["value"])
    return slacks


def port_group(port):
    return re.split(r"[_\[]", port)[0]


def signoff_slacks(path, ports):
    found = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ValueError(f"{path}: cannot read the slack line {line.strip()!r}")
            side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            for port in (end, start):
                if port in ports:
                    key = (f"slack_{side}", port)
                    found[key] = min(found.get(key, slack), slack)
    return found


def model_against_block(model, block, tolerance, rows):
    only_model = sorted(set(model) - set(block))
    only_block = sorted(set(block) - set(model))
    both = sorted(set(model) & set(block))
    differences = sorted(((model[key] - block[key], key) for key in both), key=lambda item: -abs(item[0]))
    by_kind = collections.defaultdict(list)
    for difference, key in differences:
        by_kind[key[0].rsplit("_", 1)[0]].append(abs(difference))
    print(f"terms in the model {len(model)}, in the block {len(block)}, in both {len(both)}, "
          f"only in the model {len(only_model)}, only in the block {len(only_block)}")
    for kind, values in sorted(by_kind.items()):
        print(f"{kind:16} {len(values):5} terms, largest difference {max(values):.4f} ns, "
              f"{sum(value > tolerance for value in values)} over {tolerance * 1000:.1f} ps")

    # latest clock-to-output of each port group
    groups = collections.defaultdict(list)
    for key in both:
        if key[0].startswith("clock_to_output"):
            groups[port_group(key[1])].append(key)
    for group, keys in sorted(groups.items()):
        latest = max(keys, key=lambda key: block[key])
        largest = max(abs(model[key] - block[key]) for key in keys)
        print(f"clock_to_output  {group:6} {len(keys):4} terms, latest {latest[1]} {latest[0].rsplit('_', 1)[1]} "
              f"model {model[latest]:.4f} block {block[latest]:.4f} ns, largest difference {largest:.4f} ns")

    print(f"{'term':22} {'port':24} {'clock':9} {'edge':4} {'model':>8} {'block':>8} {'diff':>8}")
    for difference, key in differences[:rows]:
        print(f"{key[0]:22} {key[1]:24} {key[2]:9} {key[3]:4} {model[key]:8.4f} {block[key]:8.4f} {difference:8.4f}")
    for key in only_model[:rows]:
        print(f"only in the model: {' '.join(key)} {model[key]:.4f}")
    for key in only_block[:rows]:
        print(f"only in the block: {' '.join(key)} {block[key]:.4f}")
    misses = [key for key in only_model + only_block]
    misses += [key for difference, key in differences if abs(difference) > tolerance]
    return misses


def self_test(build, load, tolerance):
    corner = CORNERS[0]
    library = build / f"unukalhai_{corner}.lib"
    model = model_terms(library, load)
    block = block_terms(build / f"boundary_{corner}.tsv")
    setup = next(key for key in sorted(model) if key[0].startswith("setup") and key in block)
    hold = next(key for key in sorted(model) if key[0].startswith("hold") and key in block)
    clean = set(model_against_block(model, block, tolerance, 0))
    outputs = [key for key in model if key[0].startswith("clock_to_output") and key in block and key not in clean]
    caught = []
    print(f"== self-test on {corner}: {' '.join(setup)} moved by 10 ps")
    shifted = dict(model)
    shifted[setup] += 0.010
    caught.append(setup in model_against_block(shifted, block, tolerance, 0))
    print(f"== self-test on {corner}: {' '.join(hold)} left out of the block")
    short = {key: value for key, value in block.items() if key != hold}
    caught.append(hold in model_against_block(model, short, tolerance, 0))
    print(f"== self-test on {corner}: the output load counted twice in the {len(outputs)} "
          f"clock-to-output terms that pass undamaged")
    twice = model_terms(library, 2 * load)
    flagged = set(model_against_block(twice, block, tolerance, 0))
    caught.append(bool(outputs) and all(key in flagged for key in outputs))
    caught.append(setup not in clean and hold not in clean)
    print(f"self-test: moved term {'caught' if caught[0] else 'missed'}, "
          f"missing term {'caught' if caught[1] else 'missed'}, "
          f"doubled load {'caught' if caught[2] else 'missed'}, "
          f"undamaged terms {'clean' if caught[3] else 'flagged'}")
    return all(caught)


def main():
    parser = argparse.ArgumentParser(description="timing models of the block beside its boundary paths")
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", help="sign-off timing folder of the function mode")
    parser.add_argument("--boundary", default="constraints/boundary.sdc", help="the SDC that sets the output load")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns")
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    load = output_load(arguments.boundary)
    if arguments.self_test:
        sys.exit(0 if self_test(build, load, arguments.tolerance) else 1)
    failed = []

    for corner in CORNERS:
        model = model_terms(build / f"unukalhai_{corner}.lib", load)
        block = block_terms(build / f"boundary_{corner}.tsv")
        print(f"== {corner}")
        misses = model_against_block(model, block, arguments.tolerance, arguments.rows)
        if misses:
            failed.append(f"{corner}: {len(misses)} model terms off the block")

        # sign-off times the sign-off mode on its own extraction, so its slacks are shown, not bounded
        signoff = pathlib.Path(arguments.signoff or "") / corner / "sta.tsv"
        if not arguments.signoff:
            print("sign-off slacks: not compared, no folder given")
            continue
        if not signoff.is_file():
            failed.append(f"{corner}: {signoff} is missing")
            continue
        slacks = flow_slacks(build / f"slack_{corner}.tsv")
        ports = {port for _, port in slacks}
        theirs = signoff_slacks(signoff, ports)
        shared = sorted(set(theirs) & set(slacks))
        gaps = sorted(((slacks[key] - theirs[key], key) for key in shared), key=lambda item: -abs(item[0]))
        print(f"sign-off slacks beside the flow's on {len(shared)} port slacks "
              f"({len(slacks)} in the flow, {len(theirs)} in sign-off)")
        for side in ("slack_max", "slack_min"):
            side_gaps = [gap for gap, key in gaps if key[0] == side]
            if side_gaps:
                print(f"{side}: largest difference {max(map(abs, side_gaps)):.4f} ns over {len(side_gaps)} ports")
        for gap, key in gaps[:arguments.rows]:
            print(f"{key[0]:10} {key[1]:24} flow {slacks[key]:8.4f} sign-off {theirs[key]:8.4f} diff {gap:8.4f}")
    for line in failed:
        print(f"FAIL {line}")
    print("FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
