import argparse
import hashlib
import pathlib
import subprocess

WATCHED = ["views.mk", "scripts/views", "constraints", "flow/config.mk", "flow/route_extract.tcl"]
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
    WRITERS[f"unukalhai_{corner}.spef"] = ("extract_parasitics, adjust_rc, write_spef (scripts/views/corner.tcl), "
                                           "date set to the epoch (scripts/views/spef_date.py)")
WRITERS["unukalhai.gds"] = "6_final.gds of the flow's final stage with its dates set to zero (scripts/views/gds_dates.py)"
COMMITTED = ["unukalhai.lef", "unukalhai_func.sdc", "unukalhai_shift.sdc"] + [f"unukalhai_{c}.lib" for c in CORNERS]
KEPT_IN_BUILD = ["unukalhai.v", "unukalhai_power.v"] + [f"unukalhai_{c}.spef" for c in CORNERS] + ["unukalhai.gds"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def commit():
    # the last commit of the views' inputs rather than HEAD, so that a later commit elsewhere leaves the manifest as it is
    last = git("log", "-1", "--abbrev=7", "--format=%h", "--", *WATCHED)
    if not last:
        raise SystemExit(f"manifest: no commit touches {', '.join(WATCHED)}")

    # a change to the scripts, constraints or flow settings since that commit is marked with a plus
    return last + ("+" if git("status", "--porcelain", "--", *WATCHED) else "")


def command(variant, name, source):
    make = f"make views VARIANT={variant}"
    if source != pathlib.Path("build") / variant:
        make += f" VIEWS_SOURCE={source}"
    if name != variant:
        make += f" VIEWS_NAME={name}"
    return make


def shown(path):
    path = pathlib.Path(path)
    return path.relative_to(pathlib.Path.cwd()) if path.is_relative_to(pathlib.Path.cwd()) else path


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views and their lines in the README")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--name", help="views name, the variant unless given")
    parser.add_argument("--build", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--readme", required=True)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    views = pathlib.Path(arguments.views)
    name = arguments.name or arguments.variant
    revision = commit()
    make = command(arguments.variant, name, shown(pathlib.Path(arguments.odb).parent.parent))

    rows = [("file", "bytes", "sha256", "written by", "commit")]
    for file in KEPT_IN_BUILD:
        path = build / file
        rows.append((f"build/views/{name}/{file}", str(path.stat().st_size), digest(path), f"{WRITERS[file]}, by {make}", revision))
    odb = pathlib.Path(arguments.odb)
    rows.append((str(shown(odb)), str(odb.stat().st_size), digest(odb), "flow final stage (make final), read by make views", "-"))
    (views / "MANIFEST").write_text("".join("\t".join(row) + "\n" for row in rows))

    lines = [f"   * - {file}\n     - {WRITERS[file]}, by ``{make}``\n     - {revision}\n" for file in COMMITTED]
    lines += [f"   * - MANIFEST\n     - scripts/views/manifest.py, by ``{make}``\n     - {revision}\n"]
    table = (f".. list-table:: views/{name}\n   :header-rows: 1\n\n"
             "   * - file\n     - written by\n     - commit\n" + "".join(lines))

    readme = pathlib.Path(arguments.readme)
    text = readme.read_text()
    start = text.find(f".. list-table:: views/{name}\n")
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
