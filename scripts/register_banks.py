"""Register banks of a level, how often each loads on the workload, and what
clock gates on the banks that load rarely would save."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
TABLE = HERE / "register_banks.tsv"
MONITOR = HERE / "register_banks_monitor.sv"
DESCRIPTIONS = {"carrier_group": "designs/carrier_group.json", "sfb_top": "design.json"}
SRAMS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
# Clock network power on the workload, release 1.1's layouts (run power-1)
CLOCK_MW = {"carrier_group": 7.034, "sfb_top": 8.848}
RELEASE_MW = 187.996
AIM_MW = 178.6
GROUPS = 4
GATE = "sfb_clock_gate"
GROUP = "carrier_group"
MIN_BITS = 8
MAX_FRACTION = 0.5
EVERY = "every cycle"
GATED = "gate"
FLOP_CELLS = re.compile(r"^\$(a?dffe?|sdffc?e?|aldffe?|dffsre?)$")
KIT_FLOP = re.compile(r"^sg13g2_s?df")
POWER_FLOP = re.compile(r"^sg13g2_s?df")
POWER_LATCH = re.compile(r"^sg13g2_dl[^y]")
POWER_GATE = "sg13g2_slgcp_1"


def fail(text):
    sys.exit(f"register_banks: FAIL {text}")


def say(out, text=""):
    print(text)
    out.append(text)


def base(name):
    return name.split("$", 1)[0]


def run_yosys(args, files, out):
    kit = Path(args.kit)
    libs = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]
    for lib in libs:
        if not lib.is_file():
            fail(f"missing Liberty {lib}")
    boxes = f"--blackboxed-module {GROUP} " if args.level != GROUP else ""
    netlist = out / f"{args.level}_yosys.json"
    named = out / f"{args.level}_yosys_proc.json"
    script = "\n".join([
        *[f"read_liberty -lib {lib}" for lib in libs],
        f"read_slang --keep-hierarchy --no-implicit-memories --ignore-assertions {boxes}--top {args.level} "
        + " ".join(str(f) for f in files),
        f"hierarchy -top {args.level}",
        "proc",
        f"write_json {named}",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n"
    (out / f"{args.level}_yosys.ys").write_text(script)
    log = out / f"{args.level}_yosys.log"
    result = subprocess.run([args.yosys, "-q", "-l", str(log), "-s", str(out / f"{args.level}_yosys.ys")],
                            cwd=args.root, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys failed, see {log}")
    variables = {}
    for name, module in json.loads(named.read_text())["modules"].items():
        for cell in module["cells"]:
            if cell.startswith("$driver$"):
                variable = cell[len("$driver$"):]
                while variable not in module["netnames"] and re.search(r"\[[\d:]+\]$", variable):
                    variable = re.sub(r"\[[\d:]+\]$", "", variable)
                variables.setdefault(name, set()).add(variable)
    return json.loads(netlist.read_text()), variables


class Scope:
    def __init__(self, modules, name, path, parent, connections):
        self.module = modules[name]
        self.name = name
        self.path = path
        self.parent = parent
        self.connections = connections
        self.names = {}
        for net, data in self.module["netnames"].items():
            if net.startswith("$") or data.get("hide_name"):
                continue
            for offset, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((net, offset))
        self.widths = {net: len(data["bits"]) for net, data in self.module["netnames"].items()}

    def prefix(self):
        return self.path + "." if self.path else ""

    def net(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda item: (item[0].count("."), len(item[0])))
        if not names:
            return f"<bit {bit}>"
        net, offset = names[0]
        return net if self.widths[net] == 1 else f"{net}[{offset}]"


def resolve_clock(scope, bit):
    """(gate path or None, root clock name) of a clock bit in a scope."""
    while True:
        for cell, data in scope.module["cells"].items():
            if base(data["type"]) == GATE and data["connections"].get("gclk") == [bit]:
                return scope.prefix() + cell, resolve_clock(scope, data["connections"]["clk"][0])[1]
        port = None
        for name, data in scope.module["ports"].items():
            if bit in data["bits"] and (data["direction"] == "input" or scope.parent is not None):
                port = (name, data["bits"].index(bit))
                break
        if port is None or scope.parent is None:
            return None, scope.prefix() + scope.net(bit)
        upper = scope.connections[port[0]][port[1]]
        if not isinstance(upper, int):
            return None, f"constant {upper}"
        scope, bit = scope.parent, upper


def register_name(scope, cell, bits, variables):
    """Variable name and offsets of a register cell's Q bits: the variable
    that the register drove after proc, not a net assigned from it."""
    result = []
    for bit in bits:
        names = scope.names.get(bit, [])
        chosen = [item for item in names if item[0] in variables.get(scope.name, ())]
        if len(chosen) != 1:
            fail(f"register bit of cell {cell} in {scope.path or scope.name} is named by "
                 f"{len(chosen)} variables: {sorted(item[0] for item in chosen) or sorted(item[0] for item in names)}")
        result.append(chosen[0])
    return result


def inventory(netlist, variables, level):
    modules = netlist["modules"]
    registers = {}
    gates = {}
    memories = []

    def walk(scope):
        for cell, data in sorted(scope.module["cells"].items()):
            kind = data["type"]
            connections = data["connections"]
            if FLOP_CELLS.match(kind) or KIT_FLOP.match(kind):
                if KIT_FLOP.match(kind):
                    named = [(cell, 0)]
                    clock = connections["CLK"][0]
                    enable = False
                else:
                    named = register_name(scope, cell, connections["Q"], variables)
                    clock = connections["CLK"][0]
                    enable = "EN" in connections
                gate, root = resolve_clock(scope, clock)
                for name, offset in named:
                    key = (scope.prefix() + name)
                    entry = registers.setdefault(key, {
                        "module": base(scope.name), "path": scope.path, "name": name,
                        "width": scope.widths.get(name, 1), "bits": [], "enable": [],
                        "clock": [], "root": [], "gate": [], "cells": []})
                    entry["bits"].append(offset)
                    entry["enable"].append(enable)
                    entry["clock"].append(scope.net(clock))
                    entry["root"].append(root)
                    entry["gate"].append(gate)
                    if kind not in entry["cells"]:
                        entry["cells"].append(kind)
            elif kind.startswith("$mem") or kind.startswith("$dlatch") or kind.startswith("$_"):
                fail(f"unexpected cell {kind} {scope.prefix()}{cell}")
            elif kind in modules and base(kind) == GATE:
                gates[scope.prefix() + cell] = {
                    "module": base(scope.name), "path": scope.path,
                    "clock": scope.net(connections["clk"][0]),
                    "gclk": scope.net(connections["gclk"][0]),
                    "root": resolve_clock(scope, connections["clk"][0])[1]}
            elif kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                if base(kind) == GROUP and level != GROUP:
                    continue
                walk(Scope(modules, kind, scope.prefix() + cell, scope, connections))
            elif any(kind.startswith(name) for name in SRAMS):
                memories.append(scope.prefix() + cell)
    walk(Scope(modules, level, "", None, {}))
    for entry in registers.values():
        if sorted(entry["bits"]) != sorted(set(entry["bits"])):
            fail(f"register {entry['path']}.{entry['name']} has a bit twice")
    return registers, gates, memories


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\[\*\]", r"\[(\d+)\]") + "$")


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{path}:{number}: needs module, bank, registers, clock, load")
            module, bank, names, clock, load = (field.strip() for field in fields[:5])
            if module == "module":
                continue
            enables = int(fields[5]) if len(fields) > 5 and fields[5].strip() else 1
            rows.append({"line": number, "module": module, "bank": bank,
                         "registers": [name.strip() for name in names.split(",") if name.strip()],
                         "clock": clock, "load": load, "enables": enables})
    return rows


def element_count(sources, module, variable):
    """Elements of a packed array, from the outer range of its declaration."""
    body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule\b", sources.get(module, ""), re.M | re.S)
    declaration = re.search(rf"\blogic\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(?:\[[^\]]+\]\s*)+"
                            rf"(?:\w+\s*,\s*)*{re.escape(variable)}\b", body.group(1)) if body else None
    if not declaration:
        fail(f"no packed array declaration of {variable} in {module}, so its elements are not known")
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def cover(rows, registers, level, sources):
    """Bits of each row per instance of the bank; every register bit once."""
    known = set(sources)
    modules = {entry["module"] for entry in registers.values()}
    for row in rows:
        if row["module"] not in known:
            fail(f"table line {row['line']}: no module {row['module']} in the RTL")
    by_module = {}
    for key, entry in registers.items():
        by_module.setdefault(entry["module"], {}).setdefault(entry["name"], []).append(key)
    elements = {}
    for row in rows:
        if row["module"] not in modules:
            continue
        for token in row["registers"]:
            match = re.match(r"^(.*)\[(\d+)\]$", token)
            names = by_module[row["module"]]
            if match and not any(pattern(token).match(name) for name in names):
                elements.setdefault((row["module"], match.group(1)), set()).add(int(match.group(2)))
    taken = {}
    problems = []
    for row in rows:
        row["members"] = {}
        if row["module"] not in modules:
            continue
        names = by_module[row["module"]]
        for token in row["registers"]:
            found = False
            whole = pattern(token)
            match = re.match(r"^(.*)\[(\d+)\]$", token)
            for name, keys in names.items():
                hit = whole.match(name)
                element = None
                if not hit and match and (row["module"], match.group(1)) in elements:
                    hit = pattern(match.group(1)).match(name)
                    element = int(match.group(2))
                if not hit:
                    continue
                found = True
                capture = hit.groups()
                for key in keys:
                    entry = registers[key]
                    count = element_count(sources, row["module"], match.group(1)) if element is not None else 1
                    if entry["width"] % count:
                        problems.append(f"line {row['line']}: {token} does not split {entry['width']} bits in {count}")
                        continue
                    size = entry["width"] // count
                    wanted = range(element * size, element * size + size) if element is not None else range(entry["width"])
                    bits = [bit for bit in entry["bits"] if bit in wanted]
                    if element is not None and not bits:
                        problems.append(f"line {row['line']}: {token} holds no register bit")
                    for bit in bits:
                        if (key, bit) in taken:
                            problems.append(f"line {row['line']}: {key}[{bit}] is also in line {taken[(key, bit)]}")
                        taken[(key, bit)] = row["line"]
                    if bits:
                        instance = (entry["path"], capture)
                        row["members"].setdefault(instance, []).append((key, bits, len(wanted)))
            if not found:
                problems.append(f"line {row['line']}: register {token} of {row['module']} does not exist")
    for key, entry in sorted(registers.items()):
        missing = [bit for bit in entry["bits"] if (key, bit) not in taken]
        if missing:
            problems.append(f"register {key} ({entry['module']}, {len(missing)} of {len(entry['bits'])} bits) "
                            "belongs to no bank")
    if problems:
        for problem in problems:
            print(f"register_banks: {problem}")
        fail(f"the table does not cover the {level} registers ({len(problems)} problems)")


def span(low, high):
    return f"{low:.4f}" if abs(high - low) < 5e-5 else f"{low:.4f}/{high:.4f}"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def bind_file(rows, registers, path):
    lines = ["// Generated by scripts/register_banks.py: one monitor per bank with a load",
             "// condition, and one in every clock gate.", ""]
    for row in rows:
        if not row["members"] or row["load"] in (EVERY, GATED):
            continue
        tokens = row["registers"]
        value = ", ".join(tokens) if all("*" not in token for token in tokens) else ""
        width = sum(size for _, _, size in next(iter(row["members"].values()))) if value else 1
        gated = sorted({registers[key]["clock"][index]
                        for members in row["members"].values() for key, bits, _ in members
                        for index, bit in enumerate(registers[key]["bits"])
                        if bit in bits and registers[key]["gate"][index]}) if value else []
        name = f"u_bank_{row['line']}"
        lines.append(f"bind {row['module']} register_bank_monitor #(.BANK({sv_string(row['bank'])}), "
                     f".WIDTH({width}), .GATES({len(gated)})) {name} (")
        lines.append(f"  .clk({row['clock']}),")
        lines.append(f"  .load({row['load']}),")
        lines.append(f"  .value({{>>{{{value}}}}})," if value else "  .value(1'b0),")
        lines.append(f"  .gated({{{', '.join(gated)}}})" if gated else "  .gated(1'b0)")
        lines.append(");")
        row["checked"] = bool(value)
    lines.append(f"bind {GATE} register_gate_monitor u_gate_monitor (.clk(clk), .gclk(gclk));")
    path.write_text("\n".join(lines) + "\n")


def simulate(args, files, out):
    listing = out / f"{args.level}_files.f"
    models = shlex.split(args.models or "")
    bench = [str(Path(args.root) / "tb/sfb_tb.sv")]
    listing.write_text("\n".join([*map(str, files), *models, *bench, str(MONITOR),
                                  str(out / f"{args.level}_binds.sv")]) + "\n")
    command = args.simulate.replace("{files}", shlex.quote(str(listing)))
    log = out / f"{args.level}_sim.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=args.root, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload simulation did not pass (exit {result.returncode}), see {log}")
    return command, log, text


def activity(text, level):
    banks, gates = {}, {}
    prefix = "sfb_tb.dut."
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 8 and fields[0] == "BANK":
            path = fields[1].rsplit(".", 1)[0]
            banks.setdefault((path, fields[1].rsplit(".", 1)[1]), [int(field) for field in fields[2:8]])
        elif len(fields) >= 4 and fields[0] == "GATE":
            gates[fields[1].rsplit(".", 1)[0]] = (int(fields[2]), int(fields[3]))
    def local(path):
        if not path.startswith(prefix):
            return None, None
        path = path[len(prefix):]
        if level == GROUP:
            head, _, rest = path.partition(".")
            if not re.match(r"^u_group\d$", head):
                return None, None
            return head, rest
        if re.match(r"^u_group\d(\.|$)", path):
            return None, None
        return "", path
    result_banks, result_gates = {}, {}
    for (path, name), counts in banks.items():
        copy, rest = local(path)
        if copy is not None:
            result_banks.setdefault((rest, name), {})[copy] = counts
    for path, counts in gates.items():
        copy, rest = local(path)
        if copy is not None:
            result_gates.setdefault(rest, {})[copy] = counts
    return result_banks, result_gates


def read_power(path):
    cells = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            cells.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["total_w"])))
    return cells


def power_register(name, registers):
    """Register key and bit of a power report's register instance. A packed
    array's bits are numbered flat (phase[37]); an unpacked array's register
    is named by element and bit (group_sum[1][5]), whose bit is then not
    known and the register must lie in one bank."""
    name = name.split("$", 1)[0]
    if name in registers:
        return name, 0
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in registers:
        return match.group(1), int(match.group(2))
    match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
    if match and match.group(1) in registers:
        return match.group(1), None
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(DESCRIPTIONS))
    parser.add_argument("--root", default=".", help="repository whose RTL and bench are used")
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--out", default="build/banks")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref"))
    parser.add_argument("--simulate", help="simulation command, {files} is the file list; run in --root")
    parser.add_argument("--models", help="simulation models of kit cells and memories")
    parser.add_argument("--power", help="per-instance power report (tab-separated)")
    parser.add_argument("--clock-mw", type=float, help="the level's clock network power")
    parser.add_argument("--group-result", help="the group's result, for the top with its groups")
    parser.add_argument("--inventory-only", action="store_true")
    args = parser.parse_args()

    root = Path(args.root).absolute()
    args.root = str(root)
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    report = []
    description = json.loads((root / DESCRIPTIONS[args.level]).read_text())
    files = [root / name for name in description["files"]]
    say(report, f"level {args.level}")
    say(report, f"reads: RTL of {root / DESCRIPTIONS[args.level]} ({len(files)} files), table {args.table}")

    netlist, variables = run_yosys(args, files, out)
    registers, gates, memories = inventory(netlist, variables, args.level)
    (out / f"{args.level}_inventory.json").write_text(json.dumps(
        {"registers": registers, "gates": gates, "memories": memories}, indent=1, sort_keys=True))
    bits = sum(len(entry["bits"]) for entry in registers.values())
    gated_bits = sum(1 for entry in registers.values() for gate in entry["gate"] if gate)
    say(report, f"inventory (Yosys read_slang, proc, opt_dff): {len(registers)} registers, {bits} bits, "
        f"{gated_bits} behind {len(gates)} clock gates; {len(memories)} memories (black boxes, not counted)")
    if args.inventory_only:
        for key, entry in sorted(registers.items()):
            enabled = sum(entry["enable"])
            print(f"{entry['module']}\t{key}\t{len(entry['bits'])}/{entry['width']}\t{','.join(sorted(set(entry['clock'])))}\t"
                  f"{','.join(sorted(set(entry['root'])))}\t{','.join(sorted({gate or '-' for gate in entry['gate']}))}\t"
                  f"en {enabled}/{len(entry['bits'])}\t{','.join(entry['cells'])}")
        return

    rows = read_table(args.table)
    sources = {}
    for name in json.loads((root / DESCRIPTIONS["sfb_top"]).read_text())["files"]:
        text = (root / name).read_text()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            sources[module] = text
    cover(rows, registers, args.level, sources)
    rows = [row for row in rows if row["members"]]
    say(report, f"table: {len(rows)} banks cover every register bit of the level once")

    bind_file(rows, registers, out / f"{args.level}_binds.sv")
    if not args.simulate:
        fail("no --simulate command")
    top_files = [root / name for name in json.loads((root / DESCRIPTIONS["sfb_top"]).read_text())["files"]]
    command, log, text = simulate(args, top_files, out)
    say(report, f"activity: {command}")
    say(report, f"    in {root}, log {log}: BENCH PASS")
    bank_counts, gate_counts = activity(text, args.level)
    copies = sorted({copy for counts in gate_counts.values() for copy in counts}
                    | {copy for counts in bank_counts.values() for copy in counts})
    if args.level == GROUP and len(copies) != GROUPS:
        fail(f"activity of {len(copies)} groups, not {GROUPS}")

    banks = []
    problems = []
    for row in rows:
        for (path, capture), members in sorted(row["members"].items()):
            keys = [key for key, _, _ in members]
            width = sum(len(bits) for _, bits, _ in members)
            enable = sum(sum(registers[key]["enable"][registers[key]["bits"].index(bit)] for bit in bits)
                         for key, bits, _ in members)
            spots = [(registers[key]["gate"][index], registers[key]["clock"][index], registers[key]["root"][index])
                     for key, bits, _ in members for index, bit in enumerate(registers[key]["bits"]) if bit in bits]
            gate_set = {gate for gate, _, _ in spots}
            roots = sorted({root for _, _, root in spots})
            clocks = {clock for _, clock, _ in spots}
            label = row["bank"] + ("".join(f"[{item}]" for item in capture) if capture else "")
            bank = {"row": row, "path": path, "bank": label, "module": row["module"], "bits": width,
                    "keys": keys, "members": members, "roots": roots, "enable": enable,
                    "gate": None, "fractions": {}, "conditions": {}, "gated": {}, "unexplained": 0}
            monitor = (path, f"u_bank_{row['line']}")
            if None in gate_set and len(gate_set) > 1:
                problems.append(f"{path}.{label}: gated and ungated registers in one bank")
                continue
            if None not in gate_set:
                bank["gate"] = sorted(gate_set)
                if row["load"] == EVERY:
                    problems.append(f"{path}.{label}: behind a gate but listed as loading every cycle")
                    continue
                if len(gate_set) > row["enables"]:
                    problems.append(f"{path}.{label}: on {len(gate_set)} gated clocks, but the table gives "
                                    f"{row['enables']} load enable{'s' if row['enables'] > 1 else ''}")
                    continue
                if row["load"] != GATED:
                    pattern_clock = pattern(row["clock"])
                    inputs = sorted({gates[gate]["clock"] for gate in bank["gate"]})
                    if not all(pattern_clock.match(clock) for clock in inputs):
                        problems.append(f"{path}.{label}: clock {row['clock']} in the table, gates on {inputs} in the RTL")
                for copy in copies:
                    loads = cycles = 0
                    for gate in bank["gate"]:
                        counts = gate_counts.get(gate, {}).get(copy)
                        if counts is None:
                            problems.append(f"no activity of gate {gate} in {copy or 'the top'}")
                            continue
                        loads += counts[0]
                        cycles += counts[1]
                    if cycles:
                        bank["gated"][copy] = loads / cycles
                    if row["load"] == GATED:
                        bank["fractions"][copy] = loads / cycles if cycles else 0.0
                        continue

                    # The reset holds the gates open, so a bank with a condition
                    # loads only at the gated edges where the condition held.
                    counts = bank_counts.get(monitor, {}).get(copy)
                    if counts is None or counts[3] == 0:
                        problems.append(f"no activity of bank {path}.{label} at its gated clock in {copy or 'the top'}")
                        continue
                    loads, cycles, unexplained, _, covered, opened = counts
                    bank["fractions"][copy] = covered / cycles if cycles else 0.0
                    bank["conditions"][copy] = loads / cycles if cycles else 0.0
                    bank["opened"] = max(bank.get("opened", 0), opened)
                    bank["unexplained"] += unexplained
                    bank["closed"] = bank.get("closed", 0) + loads - covered
                if bank["unexplained"]:
                    problems.append(f"{path}.{label}: {bank['unexplained']} changes at edges where "
                                    f"`{row['load']}` was false")
                if bank.get("closed"):
                    problems.append(f"{path}.{label}: its gate stayed closed at {bank['closed']} edges where "
                                    f"`{row['load']}` held")
            elif row["load"] == GATED:
                problems.append(f"{path}.{label}: listed as gated, but its clock is not a gate's")
                continue
            elif row["load"] == EVERY:
                for copy in copies:
                    bank["fractions"][copy] = 1.0
            else:
                pattern_clock = pattern(row["clock"])
                if not all(pattern_clock.match(clock) for clock in clocks):
                    problems.append(f"{path}.{label}: clock {row['clock']} in the table, {sorted(clocks)} in the RTL")
                for copy in copies:
                    counts = bank_counts.get(monitor, {}).get(copy)
                    if counts is None:
                        problems.append(f"no activity of bank {path}.{label} in {copy or 'the top'}")
                        continue
                    bank["fractions"][copy] = counts[0] / counts[1] if counts[1] else 0.0
                    bank["conditions"][copy] = bank["fractions"][copy]
                    bank["unexplained"] += counts[2]
                if bank["unexplained"]:
                    problems.append(f"{path}.{label}: {bank['unexplained']} changes at edges where "
                                    f"`{row['load']}` was false")
            banks.append(bank)
    if problems:
        for problem in problems:
            print(f"register_banks: {problem}")
        fail(f"{len(problems)} problems with the banks' activity")

    for bank in banks:
        values = list(bank["fractions"].values())
        bank["low"] = min(values)
        bank["high"] = max(values)
        bank["mean"] = sum(values) / len(values)
        per_enable = bank["bits"] / bank["row"]["enables"]
        bank["to_gate"] = (not bank["gate"] and bank["row"]["load"] not in (EVERY, GATED)
                           and per_enable >= MIN_BITS and bank["high"] <= MAX_FRACTION)

    say(report)
    say(report, f"Banks of {args.level}" + (f", load fractions min/max over {', '.join(copies)}" if args.level == GROUP else ""))
    grouped = {}
    for bank in banks:
        grouped.setdefault((bank["module"], bank["row"]["line"], bank["row"]["bank"]), []).append(bank)
    header = (f"{'bank':34} {'module':24} {'inst':>4} {'bits':>5} {'clock':12} {'fraction':>13} {'gated clock':>13} "
              f"{'Yosys en':>8} {'gated':5} {'to gate':10} load")
    say(report, header)
    say(report, "-" * len(header))
    for (module, line, label), items in sorted(grouped.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
        row = items[0]["row"]
        low = min(item["low"] for item in items)
        high = max(item["high"] for item in items)
        fraction = span(low, high)
        opened = [value for item in items for value in item["gated"].values()]
        clocked = span(min(opened), max(opened)) if opened else "-"
        widths = sorted({item["bits"] for item in items})
        enable = sum(item["enable"] for item in items)
        total = sum(item["bits"] for item in items)
        yen = "all" if enable == total else ("none" if enable == 0 else f"{enable}/{total}")
        roots = sorted({root.rsplit(".", 1)[-1] for item in items for root in item["roots"]})
        gated = "yes" if items[0]["gate"] else "no"
        verdict = "GATE" if items[0]["to_gate"] else "-"
        if row["load"] not in (EVERY, GATED) and not items[0]["gate"] and abs(high - MAX_FRACTION) < 0.01:
            verdict += " (near)"
        load = row["load"]
        if items[0]["gate"]:
            load = "gate enable" + ("" if row["load"] == GATED else f" ({row['load']})")
        if row["enables"] > 1:
            load += f"  [{row['enables']} enables]"
        say(report, f"{label:34} {module:24} {len(items):>4} {'/'.join(map(str, widths)):>5} {','.join(roots):12} "
            f"{fraction:>13} {clocked:>13} {yen:>8} {gated:5} {verdict:10} {load}")
    say(report, "fraction: edges at which the bank loads over the edges of its clock in the whole run, resets "
        "included; a gated bank with a load condition loads at the edges of its gated clock at which the condition "
        "held, one with the gate enable alone at every edge of its gated clock; min/max over the copies")
    say(report, "gated clock: every edge of the bank's gated clocks over the edges of their clock, the reset's "
        "edges included (the reset holds the gates open)")
    say(report, "Yosys en: bits on which opt_dff found a load enable; (near): within 1% of the limit")
    plain = [bank for bank in banks if bank["row"]["load"] not in (EVERY, GATED) and not bank["gate"]]
    conditioned = [bank for bank in banks if bank["row"]["load"] not in (EVERY, GATED) and bank["gate"]]
    say(report, f"{len(banks)} bank instances, {sum(b['bits'] for b in banks)} bits; "
        f"{sum(1 for b in banks if b['gate'])} gated ({sum(b['bits'] for b in banks if b['gate'])} bits); "
        f"{sum(1 for b in plain + conditioned if b['row'].get('checked'))} of {len(plain) + len(conditioned)} "
        "conditions checked against the registers' changes, none changed without its condition")
    if conditioned:
        say(report, f"{len(conditioned)} gated banks with a load condition: each gate opened at every edge where "
            f"its condition held, and at up to {max(b.get('opened', 0) for b in conditioned)} other edges of its gated clocks in a copy")
    chosen = [bank for bank in banks if bank["to_gate"]]
    say(report, f"rule: a bank of at least {MIN_BITS} bits on one load enable that loads in at most "
        f"{MAX_FRACTION:.0%} of the cycles (largest over the instances) and is not gated yet")
    say(report, f"to gate: {len(chosen)} bank instances, {sum(b['bits'] for b in chosen)} bits: "
        + "; ".join(sorted({f"{b['module']} {b['row']['bank']}" for b in chosen})))

    # Banks kept ungated
    kept = {}
    for bank in plain:
        if bank["to_gate"]:
            continue
        reasons = []
        per_enable = bank["bits"] / bank["row"]["enables"]
        if per_enable < MIN_BITS:
            reasons.append(f"fewer than {MIN_BITS} bits on one enable ({bank['bits']} bit{'s' if bank['bits'] > 1 else ''}"
                           + (f", {bank['row']['enables']} enables" if bank["row"]["enables"] > 1 else "") + ")")
        if bank["high"] > MAX_FRACTION:
            reasons.append(f"loads in more than half of the cycles ({bank['high']:.4f})")
        item = kept.setdefault((bank["module"], bank["row"]["line"], bank["row"]["bank"]), [bank, set()])
        item[1].update(reasons)
    say(report, f"banks kept ungated that have a load enable: {len(kept)}")
    for (module, _, label), (bank, reasons) in sorted(kept.items()):
        say(report, f"  {module} {label}: {'; '.join(sorted(reasons))}")

    result = {"level": args.level, "banks": [
        {"module": b["module"], "path": b["path"], "bank": b["bank"], "bits": b["bits"], "gated": bool(b["gate"]),
         "load": b["row"]["load"], "fractions": b["fractions"], "conditions": b["conditions"],
         "gated_clock": b["gated"], "to_gate": b["to_gate"]} for b in banks]}

    if args.power:
        estimate(args, report, banks, registers, result)
    (out / f"{args.level}.txt").write_text("\n".join(report) + "\n")
    (out / f"{args.level}.json").write_text(json.dumps(result, indent=1))


def estimate(args, report, banks, registers, result):
    cells = read_power(args.power)
    flops = [cell for cell in cells if POWER_FLOP.match(cell[1])]
    latches = [cell for cell in cells if POWER_LATCH.match(cell[1])]
    gates = [cell for cell in cells if cell[1] == POWER_GATE]
    if not gates:
        fail(f"no {POWER_GATE} in {args.power} to take a gate's power from")
    gate_w = sum(cell[3] for cell in gates) / len(gates)
    clock_mw = args.clock_mw if args.clock_mw is not None else CLOCK_MW[args.level]
    sinks = len(flops) + len(latches)
    per_sink_w = clock_mw * 1e-3 / sinks
    owner = {}
    for bank in banks:
        for key, bits, _ in bank["members"]:
            for bit in bits:
                owner[(key, bit)] = bank
    width = {key: entry["width"] for key, entry in registers.items()}
    for bank in banks:
        bank["matched"] = 0
        bank["internal_w"] = 0.0
    unmatched = 0
    for name, cell, internal, total in flops:
        key, bit = power_register(name, registers)
        bank = owner.get((key, bit)) if bit is not None else None
        if key is not None and bit is None:
            owners = {id(item): item for (other, _), item in owner.items() if other == key}
            bank = next(iter(owners.values())) if len(owners) == 1 else None
        if bank is None:
            unmatched += 1
            continue
        bank["matched"] += 1
        bank["internal_w"] += internal
    say(report)
    say(report, f"Estimate from {args.power}")
    say(report, f"  {len(flops)} flip-flops and {len(latches)} latches; {len(flops) - unmatched} flip-flops matched "
        f"to the banks, {unmatched} not (the flow's scan lockups and any the table does not name)")
    say(report, f"  clock network {clock_mw:.3f} mW (run power-1, release 1.1) over {sinks} register sinks: "
        f"{per_sink_w * 1e6:.3f} uW a sink")
    say(report, f"  one clock gate: {gate_w * 1e6:.3f} uW, the mean of the report's {len(gates)} {POWER_GATE}")
    say(report, "  saving of a bank = (internal power of its registers + sinks x clock per sink) x (1 - fraction)"
        " - one gate")
    chosen = [bank for bank in banks if bank["to_gate"]]
    total = 0.0
    lines = []
    for bank in chosen:
        if bank["matched"] == 0:
            fail(f"bank {bank['path']}.{bank['bank']} to gate matches no register of {args.power}")
        share = 1.0 - bank["mean"]
        registers_w = bank["internal_w"] * share
        tree_w = per_sink_w * bank["matched"] * share
        saving = registers_w + tree_w - gate_w
        total += saving
        bank["saving_w"] = saving
        lines.append((saving, bank, registers_w, tree_w))
    say(report, f"  {'bank':44} {'matched':>9} {'fraction':>8} {'internal':>9} {'regs':>8} {'tree':>8} {'saving':>8}  (uW)")
    for saving, bank, registers_w, tree_w in sorted(lines, key=lambda item: -item[0]):
        name = (bank["path"] + "." if bank["path"] else "") + bank["bank"]
        say(report, f"  {name:44} {bank['matched']:>4}/{bank['bits']:<4} {bank['mean']:>8.4f} "
            f"{bank['internal_w'] * 1e6:>9.2f} {registers_w * 1e6:>8.2f} {tree_w * 1e6:>8.2f} {saving * 1e6:>8.2f}")
    say(report, f"  {args.level}: {len(chosen)} gates save {total * 1e3:.3f} mW"
        + (" per group (fractions: mean of the four groups)" if args.level == GROUP else ""))
    result["saving_mw"] = total * 1e3
    result["power"] = args.power
    if args.level != GROUP:
        group = Path(args.group_result or Path(args.out) / f"{GROUP}.json")
        if group.is_file():
            group_mw = json.loads(group.read_text()).get("saving_mw")
            if group_mw is not None:
                need = RELEASE_MW - AIM_MW
                both = GROUPS * group_mw + total * 1e3
                say(report, f"  top with its groups: {GROUPS} x {group_mw:.3f} + {total * 1e3:.3f} = {both:.3f} mW; "
                    f"the aim of {AIM_MW} mW from release 1.1's {RELEASE_MW} mW needs {need:.3f} mW: "
                    + ("reached" if both >= need else f"short by {need - both:.3f} mW")
                    + f", {RELEASE_MW - both:.3f} mW estimated")
        else:
            say(report, f"  no group result {group}: the top with its groups is not summed")


if __name__ == "__main__":
    main()
