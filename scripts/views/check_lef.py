import argparse
import pathlib
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
EMPTY = "TopMetal2"


def read_macro(path):
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            numbers = [word for word in words[1:] if word not in ("MASK", ";")]
            try:
                rect = tuple(float(value) for value in numbers[-4:])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read the rectangle '{line.strip()}'")
            if section == "pin":
                pins[pin].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif words[0] in ("POLYGON", "PATH") and section:
            sys.exit(f"{path}:{number}: {words[0]} shapes are not read by this check")
    return pins, obstructions


def inside_keepout(rect, side):
    x0, y0, x1, y1 = rect
    return min(x0, x1) < side and min(y0, y1) < side


def problems(path, side):
    pins, obstructions = read_macro(path)
    found = []
    if not pins:
        found.append("no pins")
    for name, shapes in sorted(pins.items()):
        if not shapes:
            found.append(f"pin {name} has no shape")
    for layer in OBSTRUCTED:
        if not obstructions.get(layer):
            found.append(f"no obstruction on {layer}")
    if obstructions.get(EMPTY):
        found.append(f"{len(obstructions[EMPTY])} obstructions on {EMPTY}")
    for name, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            if layer == EMPTY:
                found.append(f"pin {name} on {EMPTY}")
            if inside_keepout(rect, side):
                found.append(f"pin {name} on {layer} inside the keep-out at {rect}")
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            if inside_keepout(rect, side):
                found.append(f"obstruction on {layer} inside the keep-out at {rect}")
    return pins, obstructions, found


def check(path, side):
    pins, obstructions, found = problems(path, side)
    for problem in found:
        print(f"{path}: {problem}")
    layers = ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(obstructions.items()))
    print(f"{path}: {len(pins)} pins, obstructions {layers}, keep-out {side} um: "
          + ("FAIL" if found else "pass"))
    return not found


def damage(text, kind):
    if kind == "top_metal_2":
        return text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n      RECT 1000 1000 1100 1100 ;\n", 1)
    if kind == "keepout":
        return text.replace("  OBS\n", "  OBS\n    LAYER Metal2 ;\n      RECT 1 1 5 5 ;\n", 1)
    if kind == "no_metal_3":
        kept = []
        skip = False
        section = False
        for line in text.splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["OBS"]:
                section = True
            if section and words[:1] == ["LAYER"]:
                skip = words[1] == "Metal3"
            if not (section and skip and words[:1] in (["LAYER"], ["RECT"])):
                kept.append(line)
        return "".join(kept)
    raise ValueError(kind)


def self_test(path, side, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(path).read_text()
    if " OBS\n" not in text:
        sys.exit(f"{path}: no OBS section to damage")
    good = check(path, side)
    missed = []
    for kind in ("top_metal_2", "keepout", "no_metal_3"):
        copy = folder / f"damaged_{kind}.lef"
        copy.write_text(damage(text, kind))
        if check(copy, side):
            missed.append(kind)
    print(f"intact copy {'passes' if good else 'fails'}, damaged copies missed: {', '.join(missed) or 'none'}")
    return good and not missed


def main():
    parser = argparse.ArgumentParser(description="abstract LEF of the block: pins, obstructions and keep-out")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("lef")
    parser.add_argument("keepout", type=float, help="side of the southwest keep-out square in um")
    parser.add_argument("folder", nargs="?", help="where the self-test writes its damaged copies")
    arguments = parser.parse_args()
    if arguments.self_test:
        if not arguments.folder:
            parser.error("the self-test needs a folder")
        sys.exit(0 if self_test(arguments.lef, arguments.keepout, arguments.folder) else 1)
    sys.exit(0 if check(arguments.lef, arguments.keepout) else 1)


if __name__ == "__main__":
    main()
