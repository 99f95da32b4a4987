"""Power of a level by class of cell, from power_breakdown.tcl's instance table."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Rows in order, under the part of the design they belong to
CLASSES = [
    ("clock network", "clock tree buffers and inverters"),
    ("clock network", "clock gates"),
    ("clock network", "other cells on clock nets"),
    ("sequential", "registers"),
    ("sequential", "latches"),
    ("memories", "memories"),
    ("(a) an ECO may change", "changeable logic and buffers"),
    ("(b) fixed", "hold cells"),
    ("(b) fixed", "tie cells"),
    ("(b) fixed", "port cells"),
    ("(b) fixed", "fanout trees of test enables and resets"),
    ("(b) fixed", "fill and antenna diodes"),
]
GROUPS = "hardened groups"
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.005


def fail(text):
    sys.exit(f"power_table: {text}")


def read_instances(path):
    if not Path(path).is_file():
        fail(f"missing instance table {path}")
    sums = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = set(COLUMNS + ("class",)) - set(rows.fieldnames or ())
        if missing:
            fail(f"{path} has no column {', '.join(sorted(missing))}")
        for row in rows:
            entry = sums.setdefault(row["class"], [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, column in enumerate(COLUMNS, 1):
                entry[index] += float(row[column]) * 1e3
    if not sums:
        fail(f"no instances in {path}")
    known = {name for _, name in CLASSES} | {GROUPS}
    if set(sums) - known:
        fail(f"{path} has classes this table does not know: {', '.join(sorted(set(sums) - known))}")
    return sums


def read_report(path):
    if not Path(path).is_file():
        fail(f"missing sign-off report {path}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("power")
    if not check or "power_mw" not in report.get("figures", {}):
        fail(f"{path} holds no power check")
    return report, check


def total(sums):
    return sum(entry[4] for entry in sums.values())


def table(title, sums, extra=None):
    """Rows of class, cells, internal, switching, leakage, total and share."""
    rows = []
    overall = total(sums) + (extra[1][4] if extra else 0.0)
    for part, name in CLASSES:
        entry = sums.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append((part, name, entry[0], *entry[1:], 100.0 * entry[4] / overall))
    if extra:
        label, (cells, internal, switching, leakage, power) = extra
        rows.append(("hardened groups", label, cells, internal, switching, leakage, power, 100.0 * power / overall))
    totals = [sum(row[index] for row in rows) for index in range(2, 8)]
    rows.append(("", "total", *totals))
    return title, rows


def figure(value, digits):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def text(title, rows):
    lines = [title, f"{'part':22} {'class':42} {'cells':>7} {'internal':>9} {'switching':>9} "
             f"{'leakage':>9} {'total':>9} {'share %':>7}"]
    for part, name, cells, internal, switching, leakage, power, share in rows:
        lines.append(f"{part:22} {name:42} {cells:7d} {figure(internal, 3):>9} {figure(switching, 3):>9} "
                     f"{figure(leakage, 4):>9} {figure(power, 3):>9} {share:7.2f}")
    return "\n".join(lines) + "\n"


def rst(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    head = ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    lines.append("   * - " + head[0])
    lines += [f"     - {column}" for column in head[1:]]
    for part, name, cells, internal, switching, leakage, power, share in rows:
        label = f"{part}: {name}" if part and part != name else name
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in (f"{cells:,}", figure(internal, 3), figure(switching, 3),
                                                   figure(leakage, 4), figure(power, 3), figure(share, 2))]
    return "\n".join(lines) + "\n"


def agree(name, ours, theirs):
    gap = abs(ours - theirs) / theirs
    verdict = "PASS" if gap <= TOLERANCE else "FAIL"
    print(f"{verdict} total/{name}: {ours:.3f} mW against sign-off's {theirs:.3f} mW "
          f"({100 * gap:.3f}%, at most {100 * TOLERANCE:.1f}%)")
    return gap <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--group-instances")
    parser.add_argument("--group-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sums = read_instances(args.instances)
    report, check = read_report(args.report)
    level = report.get("top", "?")
    run = Path(args.report).parent
    good = True
    tables = []

    if GROUPS not in sums:
        tables.append(table(f"{level}, sign-off run {run}", sums))
        good &= agree(level, total(sums), report["figures"]["power_mw"])
    else:
        if not (args.group_instances and args.group_report):
            fail(f"{level} holds hardened groups: give --group-instances and --group-report")
        group_sums = read_instances(args.group_instances)
        group_report, _ = read_report(args.group_report)
        group_run = Path(args.group_report).parent
        group_power = group_report["figures"]["power_mw"]
        good &= agree(group_report.get("top", "group"), total(group_sums), group_power)
        copies = sums[GROUPS][0]

        # A whole run adds each group's own run to the top's figure and says
        # so in a note; a run of the power check alone leaves them out
        counted = None
        for note in check.get("notes", []):
            match = re.search(r"each (\w+) counts with the ([0-9.]+) mW of its own run", note)
            if match:
                counted = float(match.group(2))
        own = total(sums)
        if counted is None:
            good &= agree(f"{level} alone", own, report["figures"]["power_mw"])
        else:
            good &= agree(f"{level} with its groups", own + copies * counted, report["figures"]["power_mw"])
            if abs(counted - group_power) > TOLERANCE * group_power:
                print(f"FAIL groups: sign-off counted {counted} mW a group, the group run {group_run} gives "
                      f"{group_power:.3f} mW")
                good = False
        group_entry = [copies * sum(entry[index] for entry in group_sums.values()) for index in range(5)]
        tables.append(table(f"{level} alone, with its {copies} groups at their own run's figure "
                            f"(sign-off run {run}, group {group_run})",
                            {name: entry for name, entry in sums.items() if name != GROUPS},
                            (f"{copies} x carrier_group, own run", group_entry)))
        combined = {}
        for name in set(sums) | set(group_sums):
            if name == GROUPS:
                continue
            mine = sums.get(name, [0, 0.0, 0.0, 0.0, 0.0])
            theirs = group_sums.get(name, [0, 0.0, 0.0, 0.0, 0.0])
            combined[name] = [mine[index] + copies * theirs[index] for index in range(5)]
        tables.append(table(f"{level} with its {copies} groups, class by class", combined))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "breakdown.txt", "w") as plain, open(out / "breakdown.rst", "w") as document:
        for title, rows in tables:
            plain.write(text(title, rows) + "\n")
            document.write(rst(title, rows) + "\n")
            print(text(title, rows))
    if not good:
        sys.exit(1)


if __name__ == "__main__":
    main()
