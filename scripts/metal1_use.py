#!/usr/bin/env python3
"""Boxes of the signal wires, vias and patches on Metal1 of a routed DEF, in
database units, one "x0 y0 x1 y1" a line: the places over the rows where a
new cell's pins would meet a released wire.

usage: metal1_use.py DEF OUT
"""
import re
import sys

# Half the wire width and a spacing, around every point and segment
PAD = 300
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as source:
        text = source.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"{sys.argv[1]}: no NETS section")
    boxes = []
    for line in match.group(1).splitlines():
        fields = re.search(r"(?:ROUTED|FIXED|NEW)\s+(\S+)\s+(.*)", line)
        if not fields or fields.group(1) != "Metal1":
            continue
        rest = fields.group(2)
        points = []
        for x, y in POINT.findall(rest.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
        if not points:
            raise SystemExit(f"unread Metal1 line: {line.strip()}")
        if "RECT" in rest:
            numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1])]
            x, y = points[0]
            boxes.append((x + numbers[0] - PAD, y + numbers[1] - PAD, x + numbers[2] + PAD, y + numbers[3] + PAD))
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        boxes.append((min(xs) - PAD, min(ys) - PAD, max(xs) + PAD, max(ys) + PAD))
    with open(sys.argv[2], "w") as out:
        for box in boxes:
            out.write("%d %d %d %d\n" % box)
    print(f"metal1_use: {len(boxes)} boxes of signal wire on Metal1")


if __name__ == "__main__":
    main()
