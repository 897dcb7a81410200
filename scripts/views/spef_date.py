import argparse
import io
import os
import pathlib
import shutil
import sys
import tempfile

# the epoch, in write_spef's own format
FIXED_DATE = b'*DATE "00:00:00 Thursday January 01, 1970"\n'
BODY = (b"*NAME_MAP", b"*PORTS", b"*PHYSICAL_PORTS", b"*POWER_NETS", b"*GROUND_NETS", b"*DEFINE", b"*D_NET", b"*R_NET")


def fix_date(source, target):
    header = []
    for line in iter(source.readline, b""):
        if line.startswith(b"*DATE"):
            target.write(b"".join(header) + FIXED_DATE)
            shutil.copyfileobj(source, target, 1 << 20)
            return line
        if line.startswith(BODY):
            break
        header.append(line)
    raise ValueError("no *DATE line in the header")


def fix_file(path):
    path = pathlib.Path(path)

    # written beside the file and renamed, so that a failed run keeps the SPEF as write_spef left it
    with open(path, "rb") as stream, tempfile.NamedTemporaryFile(dir=path.parent, delete=False) as out:
        try:
            old = fix_date(stream, out)
        except BaseException:
            os.unlink(out.name)
            raise
    os.chmod(out.name, path.stat().st_mode)
    os.replace(out.name, path)
    return old


def self_test():
    def spef(date):
        return (b'*SPEF "ieee 1481-1999"\n*DESIGN "unukalhai"\n' + date +
                b'*VENDOR "The OpenROAD Project"\n*T_UNIT 1 NS\n\n*NAME_MAP\n*1 clk\n\n*D_NET *1 0.52\n*END\n')

    def run(data):
        out = io.BytesIO()
        fix_date(io.BytesIO(data), out)
        return out.getvalue()

    failures = []
    first = spef(b'*DATE "09:26:53 Friday March 14, 2025"\n')
    second = spef(b'*DATE "17:05:08 Monday November 02, 2026"\n')
    if run(first) != run(second):
        failures.append("two dates give different files")
    if run(first) != spef(FIXED_DATE) or run(run(first)) != run(first):
        failures.append("the rest of the file changed")
    for label, data in (("no *DATE line", spef(b"")), ("a *DATE line after the header", spef(b"").replace(b"*END", FIXED_DATE))):
        try:
            run(data)
            failures.append(f"{label} was read")
        except ValueError:
            pass
    for failure in failures:
        print(f"FAIL {failure}")
    print("spef_date self-test " + ("passed" if not failures else f"failed ({len(failures)})"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="sets the *DATE line of SPEF files to the epoch, in place")
    parser.add_argument("spef", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    for path in arguments.spef:
        try:
            old = fix_file(path)
        except ValueError as error:
            sys.exit(f"spef_date: {path}: {error}")
        print(f"{path}: {old.decode(errors='replace').strip()} set to the epoch")


if __name__ == "__main__":
    main()
