#!/usr/bin/env python3
"""usage: break_chain.py NETLIST FLOPS_FILE CHAIN tie|enable OUTPUT

tie drives the scan input of the middle flop of CHAIN low, which the tracer sees.
enable holds the scan enable of a flop in the middle of CHAIN low, which only the
simulation sees, since the flop then captures its functional input."""

import re
import sys


def instance_span(text, name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"[^;]*;", text, re.M)
    if match is None:
        raise SystemExit(f"break: no instance {name}")
    return match.start(), match.end()


def pin(statement, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", statement)
    return match.group(1).strip() if match else None


def main():
    if len(sys.argv) != 6 or sys.argv[4] not in ("tie", "enable"):
        raise SystemExit(__doc__)
    netlist, flops_file, chain, mode, output = sys.argv[1:]
    text = open(netlist).read()
    flops = [line.split(None, 1)[1] for line in open(flops_file).read().splitlines() if line.split(None, 1)[0] == chain]
    if len(flops) < 3:
        raise SystemExit(f"break: chain {chain} has {len(flops)} flops")

    middle = len(flops) // 2
    if mode == "enable":
        # a flop whose functional input differs from its scan input, or the pattern could survive
        while middle < len(flops):
            start, end = instance_span(text, flops[middle])
            statement = text[start:end]
            if pin(statement, "D") != pin(statement, "SCD"):
                break
            middle += 1
    name = flops[middle]
    start, end = instance_span(text, name)
    statement = text[start:end]
    target = "SCD" if mode == "tie" else "SCE"
    broken = re.sub(r"\." + target + r"\([^()]*\)", "." + target + "(1'b0)", statement)
    if broken == statement:
        raise SystemExit(f"break: {name} has no {target} pin")
    open(output, "w").write(text[:start] + broken + text[end:])
    print(f"break: {target} of {name}, flop {middle + 1} of {len(flops)} on chain {chain}, tied low")


if __name__ == "__main__":
    main()
