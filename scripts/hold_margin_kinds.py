#!/usr/bin/env python3
"""Hold slack of the routed top as the layout sees it against sign-off's, by kind of path."""

import argparse
import csv
import math
import re
import sys

MODES = ("func", "shift")
ROLES = ("hold", "output hold")

KINDS = (
    "scan links in the top",
    "scan links into groups",
    "scan ports",
    "sub-band captures",
    "group inputs",
    "plan memory pins",
    "other top endpoints",
    "output ports",
)


def kind_of(endpoint, startpoint):
    if "/" not in endpoint:
        return "scan ports" if endpoint.startswith("scan_out") else "output ports"
    instance, pin = endpoint.rsplit("/", 1)
    if re.fullmatch(r"u_group\d+", instance):
        return "scan links into groups" if pin.startswith("scan_in") else "group inputs"
    if pin == "SCD" or instance.startswith("scan_lockup_"):
        return "scan links in the top"
    if instance.endswith(".u_macro"):
        return "plan memory pins"
    if re.match(r"u_group\d+/sub_", startpoint):
        return "sub-band captures"
    return "other top endpoints"


def read_layout(path):
    slacks = {}
    skipped = {}
    with open(path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for row in rows:
            if row["role"] not in ROLES:
                skipped[row["role"]] = skipped.get(row["role"], 0) + 1
                continue
            key = (row["mode"], row["endpoint"])
            if key in slacks:
                sys.exit(f"{path}: {key} listed twice")
            slacks[key] = (float(row["slack_ns"]), row["startpoint"])
    return slacks, skipped


# Sign-off rows: slack, min, role, port flag, slack in ns, endpoint, start
def read_signoff(path, mode):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"] or fields[2] not in ROLES:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            key = (mode, fields[5])
            if key in slacks:
                sys.exit(f"{path}:{number}: {fields[5]} listed twice")
            slacks[key] = (float(fields[4]), fields[6])
    if not slacks:
        sys.exit(f"{path}: no hold rows")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = max(0, math.ceil(share * len(ordered)) - 1)
    return ordered[index]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[middle]
    return (ordered[middle - 1] + ordered[middle]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed_hold_slacks.tcl output")
    parser.add_argument("signoff_func", help="sign-off sta.tsv, func at the fast corner")
    parser.add_argument("signoff_shift", help="sign-off sta.tsv, shift at the fast corner")
    parser.add_argument("--joined", required=True, help="per-endpoint table to write")
    parser.add_argument("--table", required=True, help="table by kind to write")
    parser.add_argument("--near", type=float, default=0.25,
                        help="layout slack in ns under which an endpoint counts as near the margin")
    args = parser.parse_args()

    layout, skipped = read_layout(args.layout)
    signoff = read_signoff(args.signoff_func, "func")
    signoff.update(read_signoff(args.signoff_shift, "shift"))

    only_layout = sorted(set(layout) - set(signoff))
    only_signoff = sorted(set(signoff) - set(layout))
    differences = {}
    other_start = 0
    with open(args.joined, "w") as out:
        out.write("mode\tkind\tlayout_ns\tsignoff_ns\td_ns\tendpoint\tstartpoint\tsignoff_startpoint\n")
        for key in sorted(set(layout) & set(signoff)):
            mode, endpoint = key
            layout_slack, start = layout[key]
            signoff_slack, signoff_start = signoff[key]
            kind = kind_of(endpoint, signoff_start)
            other_start += start != signoff_start
            difference = layout_slack - signoff_slack
            differences.setdefault((kind, mode), []).append((difference, signoff_slack, layout_slack))
            out.write(f"{mode}\t{kind}\t{layout_slack:.6f}\t{signoff_slack:.6f}\t{difference:.6f}\t"
                      f"{endpoint}\t{start}\t{signoff_start}\n")

    lines = ["kind\tmode\tendpoints\td_min_ps\td_median_ps\td_p99_ps\td_max_ps\tsignoff_worst_ns\tlayout_worst_ns"
             f"\tnear_{args.near:g}_ns\tnear_d_max_ps"]
    for kind in KINDS:
        for mode in MODES:
            rows = differences.get((kind, mode))
            if not rows:
                continue
            values = [row[0] * 1000 for row in rows]
            near = [row[0] * 1000 for row in rows if row[2] < args.near]
            lines.append("\t".join([
                kind, mode, str(len(rows)),
                f"{min(values):.1f}", f"{median(values):.1f}", f"{percentile(values, 0.99):.1f}",
                f"{max(values):.1f}", f"{min(row[1] for row in rows):.3f}", f"{min(row[2] for row in rows):.3f}",
                str(len(near)), f"{max(near):.1f}" if near else "",
            ]))
    lines.append("")
    lines.append(f"matched endpoints\t{sum(len(rows) for rows in differences.values())}")
    lines.append(f"worst path from another start point\t{other_start}")
    for mode in MODES:
        lines.append(f"only in the layout ({mode})\t{sum(1 for key in only_layout if key[0] == mode)}")
        lines.append(f"only in sign-off ({mode})\t{sum(1 for key in only_signoff if key[0] == mode)}")
    for role, count in sorted(skipped.items()):
        lines.append(f"layout rows of role {role}, not compared\t{count}")
    for key in only_layout + only_signoff:
        side = "layout" if key in layout else "sign-off"
        lines.append(f"unmatched ({side})\t{key[0]}\t{key[1]}")
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if only_layout or only_signoff:
        sys.exit(f"{len(only_layout) + len(only_signoff)} endpoints are in one report only, listed in {args.table}")


if __name__ == "__main__":
    main()
