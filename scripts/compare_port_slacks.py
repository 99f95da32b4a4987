"""Port slacks of a hand-off SDC against the project's constraints."""

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "setup", "hold"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        port, setup, hold = fields
        slacks[port] = tuple(math.inf if value == "INF" else float(value) for value in (setup, hold))
    if not slacks:
        raise ValueError(f"{path}: no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="slacks of the hand-off SDC")
    parser.add_argument("reference", help="slacks of the project's constraints")
    parser.add_argument("--name", default="handoff", help="name of the comparison in its result line")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference, ns")
    arguments = parser.parse_args()

    try:
        handoff = read_slacks(arguments.handoff)
        reference = read_slacks(arguments.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.name}: {error}")
        return 1

    failures = []
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    for port, values in sorted(handoff.items()):
        if port not in reference:
            failures.append(f"{port} is not in {arguments.reference}")
            continue
        for kind, value, expected in zip(("setup", "hold"), values, reference[port]):
            if math.isinf(value) or math.isinf(expected):
                if value != expected:
                    failures.append(f"{port} {kind} slack {value} against {expected}")
                continue
            difference = value - expected
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > arguments.tolerance:
                failures.append(f"{port} {kind} slack {value:.6f} against {expected:.6f} ns")

    # The layout's supply ports are not in the netlist and have no paths
    for port, values in sorted(reference.items()):
        if port not in handoff and not all(math.isinf(value) for value in values):
            failures.append(f"{port} has paths but is not in the hand-off netlist")

    for failure in failures:
        print(f"FAIL {arguments.name}: {failure}")
    summary = ", ".join(
        f"worst {kind} difference {1000 * difference:+.3f} ps" + (f" ({port})" if port else "")
        for kind, (difference, port) in worst.items())
    result = "FAIL" if failures else "PASS"
    print(f"{result} {arguments.name}: {len(handoff)} ports, {summary}, tolerance {1000 * arguments.tolerance:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
