import argparse
import hashlib
import pathlib
import subprocess

MAKE = "make views VARIANT={variant}"
WRITERS = {
    "unukalhai.lef": "write_abstract_lef (scripts/views/abstract.tcl)",
    "unukalhai.v": "write_verilog (scripts/views/abstract.tcl)",
    "unukalhai_power.v": "write_verilog -include_pwr_gnd (scripts/views/abstract.tcl)",
    "unukalhai_func.sdc": "write_sdc after constraints/func.sdc (scripts/views/mode.tcl)",
    "unukalhai_shift.sdc": "write_sdc after constraints/shift.sdc (scripts/views/mode.tcl)",
}
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
for corner in CORNERS:
    WRITERS[f"unukalhai_{corner}.lib"] = "write_timing_model (scripts/views/corner.tcl)"
    WRITERS[f"unukalhai_{corner}.spef"] = "extract_parasitics, adjust_rc, write_spef (scripts/views/corner.tcl)"
COMMITTED = ["unukalhai.lef", "unukalhai_func.sdc", "unukalhai_shift.sdc"] + [f"unukalhai_{c}.lib" for c in CORNERS]
KEPT_IN_BUILD = ["unukalhai.v", "unukalhai_power.v"] + [f"unukalhai_{c}.spef" for c in CORNERS]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # a change to the scripts, constraints or flow settings since that commit is marked with a plus
    changed = subprocess.run(["git", "status", "--porcelain", "--", "views.mk", "scripts/views", "constraints",
                              "flow/config.mk", "flow/route_extract.tcl"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views and their lines in the README")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--readme", required=True)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    views = pathlib.Path(arguments.views)
    revision = commit()
    make = MAKE.format(variant=arguments.variant)
    source = pathlib.Path(arguments.odb).parent.parent
    if source.is_relative_to(pathlib.Path.cwd()):
        source = source.relative_to(pathlib.Path.cwd())
    if source != pathlib.Path("build") / arguments.variant:
        make += f" VIEWS_SOURCE={source}"

    rows = [("file", "bytes", "sha256", "written by", "commit")]
    for name in KEPT_IN_BUILD:
        path = build / name
        rows.append((f"build/views/{arguments.variant}/{name}", str(path.stat().st_size), digest(path), f"{WRITERS[name]}, by {make}", revision))
    for label, path, writer in ((f"{arguments.variant} GDS", arguments.gds, "flow final stage (make final)"),
                                (f"{arguments.variant} database", arguments.odb, "flow final stage (make final), read by make views")):
        path = pathlib.Path(path)
        rows.append((str(path.relative_to(pathlib.Path.cwd()) if path.is_relative_to(pathlib.Path.cwd()) else path),
                     str(path.stat().st_size), digest(path), writer, "-"))
    (views / "MANIFEST").write_text("".join("\t".join(row) + "\n" for row in rows))

    lines = [f"   * - {name}\n     - {WRITERS[name]}, by ``{make}``\n     - {revision}\n" for name in COMMITTED]
    lines += [f"   * - MANIFEST\n     - scripts/views/manifest.py, by ``{make}``\n     - {revision}\n"]
    table = (f".. list-table:: views/{arguments.variant}\n   :header-rows: 1\n\n"
             "   * - file\n     - written by\n     - commit\n" + "".join(lines))

    readme = pathlib.Path(arguments.readme)
    text = readme.read_text()
    start = text.find(f".. list-table:: views/{arguments.variant}\n")
    if start < 0:
        text = text.rstrip("\n") + "\n\n" + table
    else:
        # the table runs to the next line that is neither blank nor indented
        end = text.find("\n", start) + 1
        while end < len(text) and (text[end] in " \n"):
            end = text.find("\n", end) + 1 or len(text)
        text = text[:start] + table + ("\n" + text[end:] if end < len(text) else "")
    readme.write_text(text)
    for row in rows[1:]:
        print("\t".join(row[:3]))


if __name__ == "__main__":
    main()
