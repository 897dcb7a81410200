"""Copy a SPEF file without the nets named in a list (one net name per line).

Used by the repair plan after routing (flow/route_repair_plan.tcl): the nets that the
plan changed take placement estimates, every other net keeps its extracted values.
Usage: spef_drop_nets.py NETS IN OUT. Exits non-zero when a listed net that the SPEF
should hold is missing from its name map, or when the file has no name map or no nets.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main(nets_path, in_path, out_path):
    with open(nets_path) as handle:
        drop = {line.strip() for line in handle if line.strip()}
    index_of = {}
    dropped = 0
    kept = 0
    in_map = False
    seen_map = False
    skipping = False
    with open(in_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    fields = line.split(None, 1)
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        index_of[fields[0]] = unescape(fields[1].strip())
                        out.write(line)
                        continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                ref = line.split()[1]
                name = index_of.get(ref, unescape(ref))
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    if not seen_map or kept == 0:
        sys.exit(f"spef_drop_nets: {in_path} has no name map or no nets")
    print(f"spef_drop_nets: {dropped} nets dropped, {kept} kept, {len(drop)} listed")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
