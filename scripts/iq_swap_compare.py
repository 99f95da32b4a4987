#!/usr/bin/env python3
"""Checks an ECO's netlist against the patched synthesis: the registers that
the patched synthesis adds to the released one must be in the ECO's netlist
under the same names, as their scan twins, and the registers whose next
state reads a new register must be the same in both.

usage: iq_swap_compare.py RELEASED_SYNTH PATCHED_SYNTH ECO_NETLIST
"""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", " ".join(pins.split())):
            connections[pin] = net.replace("\\", "").strip()
        cells[name.replace("\\", "").strip()] = (cell, connections)
    if not cells:
        sys.exit(f"{path}: no kit cells read")
    return cells


def registers(cells):
    return {name for name, (cell, _) in cells.items() if re.match(r"sg13g2_s?dfrbp", cell)}


def readers(cells, sources):
    """Registers whose D input depends, through logic, on a source register."""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    flops = registers(cells)
    result = set()
    for flop in flops:
        seen = set()
        stack = [cells[flop][1].get("D")]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver in flops:
                if driver in sources:
                    result.add(flop)
                    break
                continue
            stack.extend(value for pin, value in cells[driver][1].items() if pin not in OUTPUT_PINS)
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    released, patched, eco = (read_netlist(path) for path in sys.argv[1:])
    failures = []
    added = registers(patched) - registers(released)
    removed = registers(released) - registers(patched)
    print(f"iq_swap_compare: the patched synthesis adds {len(added)} registers: {' '.join(sorted(added))}")
    if removed:
        failures.append(f"the patched synthesis drops registers: {' '.join(sorted(removed))}")
    for name in sorted(added):
        if name not in eco:
            failures.append(f"{name} is not in the ECO's netlist")
            continue
        want = SCAN_TWIN.get(patched[name][0], patched[name][0])
        if eco[name][0] != want:
            failures.append(f"{name} is a {eco[name][0]} in the ECO's netlist, not a {want}")
    changed = readers(patched, added)
    eco_changed = readers(eco, added & set(eco))
    print(f"iq_swap_compare: {len(changed)} registers read a new register in the patched synthesis, {len(eco_changed)} in the ECO's netlist")
    for name in sorted(changed - eco_changed):
        failures.append(f"{name} reads a new register in the patched synthesis only")
    for name in sorted(eco_changed - changed):
        failures.append(f"{name} reads a new register in the ECO's netlist only")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"iq_swap_compare: FAIL, {len(failures)} items")
        return 1
    print("iq_swap_compare: PASS, the ECO adds the patched synthesis's registers and changes the same next states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
