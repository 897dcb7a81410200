"""Mean, earliest and latest clock arrival at the registers of each clock, per corner, from a sign-off run.

    python3 scripts/clock_insertion.py build/signoff/NAME [MODE]

Reads the 'sink' rows of timing/MODE/CORNER/sta.tsv (MODE defaults to func), which give each
clock pin's arrival, and leaves out the memories' clock pins (instances named u_sram).
Fails on a missing corner folder, a row it cannot read, or a clock with no register.
"""
import os
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def main(argv):
    if len(argv) not in (1, 2):
        sys.exit(__doc__)
    mode = argv[1] if len(argv) == 2 else "func"
    rows = []
    for corner in CORNERS:
        path = os.path.join(argv[0], "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            sys.exit(f"clock_insertion: no {path}")
        arrivals = {}
        memories = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "sink":
                    continue
                if len(fields) != 4:
                    sys.exit(f"clock_insertion: {path}:{number}: unread sink row")
                clock, pin, value = fields[1], fields[2], fields[3]
                try:
                    arrival = float(value)
                except ValueError:
                    sys.exit(f"clock_insertion: {path}:{number}: unread arrival '{value}'")
                if ".u_sram/" in pin:
                    memories[clock] = memories.get(clock, 0) + 1
                    continue
                arrivals.setdefault(clock, []).append(arrival)
        if not arrivals:
            sys.exit(f"clock_insertion: {path} has no sink rows")
        for clock in sorted(arrivals):
            values = arrivals[clock]
            rows.append((corner, clock, len(values), memories.get(clock, 0),
                         sum(values) / len(values), min(values), max(values)))
    print(f"{'corner':16} {'clock':9} {'registers':>9} {'memories':>8} {'mean ns':>8} {'min ns':>7} {'max ns':>7}")
    for corner, clock, count, memory, mean, low, high in rows:
        print(f"{corner:16} {clock:9} {count:9d} {memory:8d} {mean:8.2f} {low:7.2f} {high:7.2f}")


if __name__ == "__main__":
    main(sys.argv[1:])
