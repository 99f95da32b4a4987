"""Ranges of a timing view's clock-to-output delays, one line per view.

usage: view_arc_ranges.py VIEW.lib ...
For every rising_edge arc of an output pin, the first cell_rise value of
its table (the smallest clock slew and load); the line gives how many arcs there are and their smallest and
largest value. A view written with several corners loaded shows the slow
corner's figures under a faster corner's name. This only reports; the
comparison with flat timing is make check-views.
"""

import re
import sys


def arc_delays(text):
    delays = []
    for arc in re.finditer(r"timing_type\s*:\s*\"?rising_edge\"?\s*;(.*?)\n\s*\}\s*\n", text, re.S):
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*(.*?)\)\s*;", arc.group(1), re.S)
        if table is None:
            continue
        numbers = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?", table.group(1))]
        if numbers:
            delays.append(numbers[0])
    return delays


def main():
    status = 0
    for path in sys.argv[1:]:
        with open(path) as handle:
            delays = arc_delays(handle.read())
        if not delays:
            print(f"{path}: no clock-to-output arc read")
            status = 1
            continue
        print(f"{path}: {len(delays)} clock-to-output arcs, {min(delays):.3f} to {max(delays):.3f} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
