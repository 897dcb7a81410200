import argparse
import io
import os
import pathlib
import struct
import sys
import tempfile

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400

# every date field zero, as klayout writes them with gds2_write_timestamps off
FIXED_DATE = bytes(24)


class GdsError(Exception):
    pass


def records(stream):
    offset = 0
    while True:
        header = stream.read(4)
        if len(header) < 4:
            raise GdsError(f"the stream ends at byte {offset + len(header)} before ENDLIB")
        length, kind = struct.unpack(">HH", header)
        if length < 4 or length % 2:
            raise GdsError(f"record at byte {offset}: length {length}")
        data = stream.read(length - 4)
        if len(data) < length - 4:
            raise GdsError(f"record {kind:04x} at byte {offset}: {length} bytes, {4 + len(data)} left in the stream")
        if kind in DATED and length - 4 != len(FIXED_DATE):
            raise GdsError(f"{DATED[kind]} at byte {offset}: {length - 4} data bytes, not {len(FIXED_DATE)}")
        yield offset, kind, header, data
        offset += length
        if kind == ENDLIB:
            return


def normalise(source, target):
    count = 0
    for _, kind, header, data in records(source):
        target.write(header)
        if kind in DATED:
            target.write(FIXED_DATE)
            count += 1
        else:
            target.write(data)

    # the padding after ENDLIB is copied as it is
    for block in iter(lambda: source.read(1 << 20), b""):
        target.write(block)
    return count


def stale_dates(source):
    return [f"{DATED[kind]} at byte {offset}" for offset, kind, _, data in records(source)
            if kind in DATED and data != FIXED_DATE]


def normalise_file(source, target):
    target = pathlib.Path(target)

    # written beside the target and renamed, so that a failed run leaves no partial GDS for make
    with open(source, "rb") as stream, tempfile.NamedTemporaryFile(dir=target.parent, delete=False) as out:
        try:
            count = normalise(stream, out)
        except BaseException:
            os.unlink(out.name)
            raise
    os.chmod(out.name, os.stat(source).st_mode & 0o777)
    os.replace(out.name, target)
    return count


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def date(*fields):
    return struct.pack(">12h", *fields)


def sample(library_date, cell_date):
    points = struct.pack(">10i", 0, 0, 0, 480, 960, 480, 960, 0, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, library_date),
        record(0x0206, b"unukalhai\x00"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7f0 3944b82fa09b5a54")),
        record(0x0502, cell_date),
        record(0x0606, b"cell"),
        record(0x0800),
        record(0x0d02, struct.pack(">h", 8)),
        record(0x0e02, struct.pack(">h", 0)),
        record(0x1003, points),
        record(0x1100),
        record(0x0700),
        record(0x0502, cell_date),
        record(0x0606, b"top\x00"),
        record(0x0a00),
        record(0x1206, b"cell"),
        record(0x1003, struct.pack(">2i", 1000, 2000)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ]) + bytes(8)


def redate(data, fields):
    out = io.BytesIO()
    for _, kind, header, body in records(io.BytesIO(data)):
        out.write(header + (fields if kind in DATED else body))
    out.write(data[out.tell():])
    return out.getvalue()


def date_spans(data):
    return [(offset + 4, offset + 4 + len(FIXED_DATE)) for offset, kind, _, _ in records(io.BytesIO(data)) if kind in DATED]


def outside(data, spans):
    kept = []
    start = 0
    for begin, end in spans:
        kept.append(data[start:begin])
        start = end
    kept.append(data[start:])
    return b"".join(kept)


def self_test(kit_gds):
    def run(data):
        out = io.BytesIO()
        normalise(io.BytesIO(data), out)
        return out.getvalue()

    failures = []
    first = date(2025, 3, 14, 9, 26, 53, 2025, 3, 14, 9, 26, 53)
    second = date(2026, 11, 2, 17, 5, 8, 2026, 11, 3, 1, 0, 59)
    cases = [("sample", sample(first, first), sample(second, second))]
    if kit_gds:
        kit = pathlib.Path(kit_gds).read_bytes()
        cases.append((kit_gds, kit, redate(kit, second)))

    # two dates, one copy
    for name, one, other in cases:
        spans = date_spans(one)
        if one == other:
            failures.append(f"{name}: the two copies are not different to start with")
        if run(one) != run(other):
            failures.append(f"{name}: copies with different dates normalise to different bytes")
        if len(run(one)) != len(one) or outside(run(one), spans) != outside(one, spans):
            failures.append(f"{name}: bytes outside the date fields changed")
        if stale_dates(io.BytesIO(run(one))):
            failures.append(f"{name}: a date survives normalising")
        print(f"{name}: {len(one)} bytes, {len(spans)} dated records")
    if run(cases[0][1]) != sample(FIXED_DATE, FIXED_DATE):
        failures.append("sample: the normalised copy is not the sample written with zero dates")

    # damaged copies, each of which must be refused
    good = sample(first, first)
    survivor = bytearray(run(good))
    begin, end = date_spans(good)[-1]
    survivor[begin:end] = good[begin:end]
    odd = good.replace(record(0x0502, first), record(0x0502, first[:20]), 1)
    reference = good.rindex(record(0x1003, struct.pack(">2i", 1000, 2000)))
    damaged = [
        ("a record cut short", lambda: run(good[:reference + 8])),
        ("a header cut short", lambda: run(good[:reference + 2])),
        ("no ENDLIB", lambda: run(good[:good.rindex(record(0x0400))])),
        ("a BGNSTR of 20 data bytes", lambda: run(odd)),
        ("a record of length 2", lambda: run(good[:6] + struct.pack(">H", 2) + good[8:])),
    ]
    for label, action in damaged:
        try:
            action()
            failures.append(f"{label} was read")
        except GdsError as error:
            print(f"{label}: refused ({error})")
    survivors = stale_dates(io.BytesIO(bytes(survivor)))
    if survivors:
        print(f"a copy with one date left: found ({survivors[0]})")
    else:
        failures.append("a date left in a normalised copy was not found")

    for failure in failures:
        print(f"FAIL {failure}")
    print("gds_dates self-test " + ("passed" if not failures else f"failed ({len(failures)})"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="copy of a GDS with the BGNLIB and BGNSTR dates set to zero")
    parser.add_argument("source", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--check", metavar="GDS", help="fail when a date in GDS is not zero")
    parser.add_argument("--self-test", nargs="?", const="", metavar="KIT_GDS",
                        help="also redate and normalise KIT_GDS, read only")
    arguments = parser.parse_args()

    try:
        if arguments.self_test is not None:
            sys.exit(0 if self_test(arguments.self_test) else 1)
        if arguments.check:
            with open(arguments.check, "rb") as stream:
                stale = stale_dates(stream)
            for line in stale:
                print(f"{arguments.check}: {line} carries a date")
            sys.exit(1 if stale else 0)
        if not (arguments.source and arguments.target):
            parser.error("SOURCE and TARGET, --check or --self-test")
        count = normalise_file(arguments.source, arguments.target)
        print(f"{arguments.target}: {count} dated records set to zero")
    except GdsError as error:
        sys.exit(f"gds_dates: {error}")


if __name__ == "__main__":
    main()
