"""Lists the points of a failed eqcheck run with their cause and registers."""

import json
import re
import sys


def register_names(reference):
    names = {}
    text = open(reference).read()
    for cell, body in re.findall(r"\)\s+(_\d+_)\s+\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*\\?([A-Za-z_][^\s)]*)\s*\)", body)
        if output:
            names[cell] = output.group(1)
    return names


def main():
    report_file, reference, points_file = sys.argv[1:4]
    report = json.load(open(report_file))
    names = register_names(reference)

    # The checker names at most a few points, golden register bits as
    # cell[bit]@frame; the count of all of them stands in its detail
    lines = [f"verdict {report['verdict']} (exit {report['exit_code']})"]
    causes = [(reason["code"], reason["detail"]) for reason in report["reasons"]]
    if not causes:
        causes = [(report["end"], report["why"])]
    for code, detail in causes:
        lines.append(f"cause {code}: {detail}")
        for cell, bit, frame in re.findall(r"(_\d+_)\[(\d+)\]@(\d+)", detail):
            register = names.get(cell, "not named in the reference")
            lines.append(f"point {cell}[{bit}]@{frame} register {register}[{bit}] frame {frame}")

    with open(points_file, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
