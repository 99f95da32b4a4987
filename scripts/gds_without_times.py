"""Rewrite a merged GDS without creation and access times:
python3 gds_without_times.py IN OUT
or check that a GDS carries none (exit 1 if it does):
python3 gds_without_times.py --check GDS

The GDS writer stamps the library and every structure with the time of
writing, so two merges of the same layout differ in those bytes alone. The
copy carries zeros there instead, so the same layout gives the same file.
The copy is read back and compared with the input, and the script fails
unless KLayout finds them identical and the copy's times are all zero."""

import struct
import sys

import klayout.db as db


def record_times(path):
    """The time fields of the BGNLIB and BGNSTR records, and how many."""
    stamps = set()
    count = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"gds_without_times: unreadable record at byte {offset} of {path}")
        if kind in (0x0102, 0x0502):  # BGNLIB, BGNSTR: twelve 2-byte fields
            stamps.add(data[offset + 4:offset + 28])
            count += 1
        if kind == 0x0400:  # ENDLIB
            break
        offset += length
    else:
        sys.exit(f"gds_without_times: no ENDLIB record in {path}")
    return stamps, count


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        stamps, count = record_times(sys.argv[2])
        if stamps != {bytes(24)}:
            print(f"gds_without_times: FAIL {sys.argv[2]} carries times in "
                  f"{sum(1 for s in stamps if s != bytes(24))} distinct stamps of its {count} records")
            sys.exit(1)
        print(f"gds_without_times: PASS {sys.argv[2]}: {count} library and structure records, all times zero")
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)

    copy = db.Layout()
    copy.read(target)
    if not db.LayoutDiff().compare(layout, copy, db.LayoutDiff.Silent):
        sys.exit(f"gds_without_times: {target} differs from {source}")
    stamps, count = record_times(target)
    if stamps != {bytes(24)}:
        sys.exit(f"gds_without_times: {target} still carries times in its {count} structures")
    print(f"gds_without_times: {layout.cells()} cells, {count} library and structure "
          f"records with zero times, identical to {source}, written to {target}")


if __name__ == "__main__":
    main()
