#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which the named registers are taken
out and their output nets tied to a constant, so that the copy can be
proved equal to the netlist that never had them.

usage: hold_registers.py NETLIST OUT VALUE REGISTER [REGISTER ...]
"""
import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[3] not in ("0", "1"):
        sys.exit(__doc__.strip())
    netlist, out, value, registers = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    ties = []
    for register in registers:
        escaped = "\\" + register + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", register) else register
        pattern = re.compile(r"^ (sg13g2_\w+) " + re.escape(escaped) + r"\s*\((.*?)\);\n", re.M | re.S)
        matches = pattern.findall(text)
        if len(matches) != 1:
            sys.exit(f"hold_registers: {len(matches)} instances named {register}")
        cell, pins = matches[0]
        outputs = re.findall(r"\.(Q|Q_N)\(([^()]*?)\s*\)", pins)
        if not outputs:
            sys.exit(f"hold_registers: {register} drives no net")
        for pin, net in outputs:
            net = net.strip()
            constant = value if pin == "Q" else str(1 - int(value))
            ties.append(f" assign {net} = 1'b{constant};\n")
        text = pattern.sub("", text)
        print(f"hold_registers: {register} ({cell}) out, {', '.join(pin + ' ' + net.strip() for pin, net in outputs)} tied")
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("hold_registers: no endmodule")
    with open(out, "w") as target:
        target.write(text[:end] + "".join(ties) + text[end:])


if __name__ == "__main__":
    main()
