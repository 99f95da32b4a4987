#!/usr/bin/env python3
"""Sign-off's slack at every clock gate's enable, by mode and corner.

Reads a sign-off run's layout netlist and its timing tables; prints the
worst setup and hold slack at each gate's GATE pin and stops if a gate has
no slack in some mode and corner.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/carrier_group")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    run = Path(args.run)
    netlist = run / "layout" / "final.v"
    if not netlist.is_file():
        sys.exit(f"gate_enable_slacks: FAIL no netlist {netlist}")

    # Gate instances of the layout
    gates = set()
    pattern = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\S+)\s*\(")
    for line in netlist.read_text().splitlines():
        match = pattern.match(line)
        if match:
            gates.add(match.group(1).lstrip("\\"))
    if not gates:
        sys.exit(f"gate_enable_slacks: FAIL no {args.cell} in {netlist}")

    # Slack lines of each mode and corner
    tables = sorted(run.glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"gate_enable_slacks: FAIL no timing tables under {run}/timing")
    worst = {}
    missing = []
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        found = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or not fields[5].endswith("/GATE"):
                continue
            if len(fields) < 6:
                sys.exit(f"gate_enable_slacks: FAIL unread line in {table}: {line}")
            gate = fields[5][: -len("/GATE")]
            if gate.endswith(".u_cell"):
                gate = gate[: -len(".u_cell")]
            check = fields[2]
            slack = float(fields[4])
            key = (gate, check)
            if key not in found or slack < found[key]:
                found[key] = slack
        for instance in sorted(gates):
            gate = instance[: -len(".u_cell")] if instance.endswith(".u_cell") else instance
            for check in ("setup", "hold"):
                if (gate, check) not in found:
                    missing.append(f"{gate} {check} {mode}/{corner}")
                    continue
                slack = found[(gate, check)]
                entry = worst.setdefault((gate, mode, check), (slack, corner))
                if slack < entry[0]:
                    worst[(gate, mode, check)] = (slack, corner)

    modes = sorted({key[1] for key in worst})
    lines = [f"{len(gates)} gates of {netlist}, {len(tables)} mode and corner tables of {run}/timing",
             "worst slack at each gate's enable (ns, corner)"]
    header = f"{'gate':56s}" + "".join(f" {mode + ' setup':>24s} {mode + ' hold':>24s}" for mode in modes)
    lines.append(header)
    for instance in sorted(gates):
        gate = instance[: -len(".u_cell")] if instance.endswith(".u_cell") else instance
        row = f"{gate:56s}"
        for mode in modes:
            for check in ("setup", "hold"):
                slack, corner = worst.get((gate, mode, check), (float("nan"), "-"))
                row += f" {slack:9.3f} {corner:>14s}"
        lines.append(row)
    for mode in modes:
        for check in ("setup", "hold"):
            entries = [(value[0], gate, value[1]) for (gate, key_mode, key_check), value in worst.items()
                       if key_mode == mode and key_check == check]
            slack, gate, corner = min(entries)
            lines.append(f"{mode} {check}: worst {slack:.3f} ns at {gate} ({corner}), over {len(entries)} gates")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")

    if missing:
        for item in missing[:20]:
            print(f"missing: {item}")
        sys.exit(f"gate_enable_slacks: FAIL {len(missing)} gate, check and corner entries have no slack")
    print(f"gate_enable_slacks: {len(gates)} gates read in {len(modes)} modes")


if __name__ == "__main__":
    main()
