"""Puts the timing groups of each pin of a Liberty model in a fixed order, in place.

    python3 scripts/views/sort_lib.py FILE.lib [FILE.lib ...]
    python3 scripts/views/sort_lib.py --self-test

write_timing_model does not keep the order of a pin's timing groups from one session to
the next (revision B's slow model put scan_en's clk_adc and clk_ctrl groups in either
order, runs/views-revb-1.rst), and sign-off's rebuilt check compares the groups in order.
Each run of consecutive 'timing() { ... }' groups inside a pin is sorted by related pin,
timing type and text; every other line stays as it is. Fails on unbalanced braces.
"""
import re
import sys

OPEN = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")


def key(group):
    text = "".join(group)
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    return (related.group(1) if related else "", kind.group(1) if kind else "", text)


def sort_lines(lines, name):
    out = []
    pending = []
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if OPEN.match(line):
            group = [line]
            level = line.count("{") - line.count("}")
            index += 1
            while level > 0:
                if index >= len(lines):
                    raise ValueError(f"{name}: a timing group opened at line {len(out) + 1} does not close")
                group.append(lines[index])
                level += lines[index].count("{") - lines[index].count("}")
                index += 1
            pending.append(group)
            continue
        if pending:
            for group in sorted(pending, key=key):
                out.extend(group)
            pending = []
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ValueError(f"{name}: a brace closes at line {index + 1} with none open")
        out.append(line)
        index += 1
    if pending:
        raise ValueError(f"{name}: the file ends inside a pin's timing groups")
    if depth != 0:
        raise ValueError(f"{name}: {depth} braces left open")
    return out


def self_test():
    text = ['pin("a") {\n', '  timing() {\n', '    related_pin : "clk_b";\n', '  }\n',
            '  timing() {\n', '    related_pin : "clk_a";\n', '  }\n', '}\n']
    swapped = text[:1] + text[4:7] + text[1:4] + text[7:]
    failures = 0
    if sort_lines(text, "case") != sort_lines(swapped, "case"):
        print("FAIL two orders of the same groups give different files")
        failures += 1
    if sort_lines(text, "case")[2] != '    related_pin : "clk_a";\n':
        print("FAIL the groups are not sorted by related pin")
        failures += 1
    for damaged, label in ((text[:-1], "an unclosed pin"), (text[:3], "an unclosed timing group"),
                           (text + ["}\n"], "an extra closing brace")):
        try:
            sort_lines(damaged, "case")
            print(f"FAIL {label} was read")
            failures += 1
        except ValueError:
            pass
    print("sort_lib self-test " + ("passed" if failures == 0 else f"failed ({failures})"))
    return failures == 0


def main(argv):
    if argv == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    if not argv:
        sys.exit(__doc__)
    for path in argv:
        with open(path) as handle:
            lines = handle.readlines()
        try:
            result = sort_lines(lines, path)
        except ValueError as error:
            sys.exit(f"sort_lib: {error}")
        if sorted(result) != sorted(lines):
            sys.exit(f"sort_lib: {path}: sorting changed the lines themselves")
        with open(path, "w") as handle:
            handle.writelines(result)


if __name__ == "__main__":
    main(sys.argv[1:])
