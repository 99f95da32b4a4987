"""Most power that an ECO could save on the cells it may change, estimated from Liberty.

Every changeable cell is taken down to the smallest drive of its function,
and every buffer or inverter that the setup repair inserted is taken out.
A cell's internal power scales with its internal energy per output
transition, read from Liberty at one input slew and one load for all sizes.
The nets that drive it lose the switching power of the input capacitance it
sheds, at the activity of the workload on each of its input pins. Leakage
scales with Liberty's cell leakage. A removed buffer saves its whole
internal power and leakage and the switching power of its own input pins;
its output net stays and is driven from further up. Slower edges after a
downsizing raise the internal power of the cells behind it, which this
leaves out, so the figure is an upper bound.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

CHANGEABLE = "changeable logic and buffers"
REMOVED = ("setup_rebuffer", "setup_split")
SLEW_NS = 0.1
LOAD_PF = 0.01


def fail(text):
    sys.exit(f"power_headroom: {text}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    words = tokens(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return kind, name, attributes, children
            if position + 1 < len(words) and words[position + 1] == ":":
                value = words[position + 2].strip('"')
                attributes[word] = value
                position += 3
                if position < len(words) and words[position] == ";":
                    position += 1
                continue
            if position + 1 < len(words) and words[position + 1] == "(":
                end = words.index(")", position)
                arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
                position = end + 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                else:
                    attributes[word] = arguments
                    if position < len(words) and words[position] == ";":
                        position += 1
                continue
            position += 1
        return kind, name, attributes, children

    return group("root", "")


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def lookup(table, templates, slew, load):
    kind, template, attributes, _ = table
    index_1 = numbers(attributes.get("index_1", templates.get(template, {}).get("index_1", "0")))
    index_2 = numbers(attributes.get("index_2", templates.get(template, {}).get("index_2", "0")))
    values = numbers(attributes["values"])
    variable = templates.get(template, {}).get("variable_1", "input_transition_time")
    first, second = (slew, load) if "transition" in variable else (load, slew)
    if len(values) == len(index_1):
        return interpolate(index_1, values, first)
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    at = min(max(at, points[0]), points[-1])
    for index in range(len(points) - 1):
        if at <= points[index + 1]:
            share = (at - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def read_cells(path):
    if not Path(path).is_file():
        fail(f"missing Liberty {path}")
    root = parse(open(path).read())
    library = next(child for child in root[3] if child[0] == "library")
    templates = {child[1]: child[2] for child in library[3] if child[0].endswith("template")}
    voltage = float(library[2].get("nom_voltage", "0") or 0)
    cells = {}
    for kind, name, attributes, children in library[3]:
        if kind != "cell":
            continue
        pins = {}
        energies = []
        functions = []
        for pin in (child for child in children if child[0] == "pin"):
            direction = pin[2].get("direction")
            if direction == "input":
                pins[pin[1]] = float(pin[2].get("capacitance", "0"))
            elif direction == "output":
                functions.append(pin[2].get("function", "").replace(" ", ""))
                for power in (child for child in pin[3] if child[0] == "internal_power"):
                    tables = [lookup(table, templates, SLEW_NS, LOAD_PF) for table in power[3]
                              if table[0] in ("rise_power", "fall_power")]
                    if tables:
                        energies.append(sum(tables) / len(tables))
        cells[name] = {
            "leakage": float(attributes.get("cell_leakage_power", "0")),
            "dont_use": attributes.get("dont_use") == "true",
            "inputs": pins,
            "function": tuple(sorted(functions)),
            "energy": sum(energies) / len(energies) if energies else 0.0,
        }
    if not cells or voltage == 0:
        fail(f"no cells or no nominal voltage in {path}")
    return cells, voltage


def smallest(cells, dont_use):
    """The smallest drive of each cell's function, among cells of its family."""
    families = {}
    for name, cell in cells.items():
        match = re.match(r"(.*)_(\d+)$", name)
        if not match or cell["dont_use"] or any(re.fullmatch(pattern, name) for pattern in dont_use):
            continue
        families.setdefault((match.group(1), cell["function"]), []).append((int(match.group(2)), name))
    choice = {}
    for members in families.values():
        least = min(members)[1]
        for _, name in members:
            choice[name] = least
    return choice


def kit_dont_use(path):
    text = open(path).read()
    match = re.search(r"set dont_use_cells \{(.*?)\}", text, re.S)
    if not match:
        fail(f"no dont_use_cells in {path}")
    return [pattern.replace("*", ".*") for pattern in match.group(1).split()]


def estimate(path, cells, choice, voltage):
    if not Path(path).is_file():
        fail(f"missing instance table {path}")
    result = {"groups": 0, "all": 0.0, "cells": 0, "power": 0.0, "resized": 0, "sizing": 0.0, "removed": 0, "removal": 0.0,
              "removed_power": 0.0, "unknown": 0}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            result["all"] += float(row["total_w"]) * 1e3
            result["groups"] += row["class"] == "hardened groups"
            if row["class"] != CHANGEABLE:
                continue
            internal, switching, leakage, power = (float(row[key]) * 1e3 for key in
                                                   ("internal_w", "switching_w", "leakage_w", "total_w"))
            result["cells"] += 1
            result["power"] += power
            name = row["cell"]
            if name not in cells:
                result["unknown"] += 1
                continue
            activity = {}
            for item in filter(None, row["input_activity"].split(",")):
                pin, density = item.split("=")
                activity[pin] = float(density)

            def input_power(cell):
                return sum(0.5 * capacitance * 1e-12 * voltage ** 2 * activity.get(pin, 0.0)
                           for pin, capacitance in cells[cell]["inputs"].items()) * 1e3

            is_buffer = re.match(r"sg13g2_(buf|inv)_\d+$", name)
            if row["origin"] in REMOVED and is_buffer:
                result["removed"] += 1
                result["removed_power"] += power
                result["removal"] += internal + leakage + input_power(name)
                continue
            least = choice.get(name, name)
            if least == name:
                continue
            result["resized"] += 1
            energy = cells[name]["energy"]
            internal_saved = internal * (1 - cells[least]["energy"] / energy) if energy > 0 else 0.0
            leakage_saved = leakage * (1 - cells[least]["leakage"] / cells[name]["leakage"]) \
                if cells[name]["leakage"] > 0 else 0.0
            result["sizing"] += internal_saved + leakage_saved + input_power(name) - input_power(least)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--kit", default="flow/kit.tcl")
    parser.add_argument("--group", required=True, help="the group's instance table")
    parser.add_argument("--top", required=True, help="the top's instance table")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--aim", type=float, required=True, help="the top with its groups at most, mW")
    args = parser.parse_args()

    cells, voltage = read_cells(args.liberty)
    choice = smallest(cells, kit_dont_use(args.kit))
    levels = [("carrier_group", estimate(args.group, cells, choice, voltage), args.copies),
              ("sfb_top", estimate(args.top, cells, choice, voltage), 1)]
    if levels[0][1]["groups"] or levels[1][1]["groups"] != args.copies:
        fail(f"{args.top} must hold {args.copies} groups and {args.group} none")
    print(f"Liberty {args.liberty} at {voltage} V; internal energy at {SLEW_NS} ns and {LOAD_PF} pF")
    print(f"{'level':14} {'copies':>6} {'cells':>7} {'power':>8} {'resized':>7} {'sizing':>8} "
          f"{'removed':>7} {'of power':>8} {'removal':>8} {'saving':>8}")
    saving = 0.0
    for level, result, copies in levels:
        if result["unknown"]:
            fail(f"{result['unknown']} changeable cells of {level} not in {args.liberty}")
        level_saving = result["sizing"] + result["removal"]
        saving += copies * level_saving
        print(f"{level:14} {copies:6d} {result['cells']:7d} {result['power']:8.3f} {result['resized']:7d} "
              f"{result['sizing']:8.3f} {result['removed']:7d} {result['removed_power']:8.3f} "
              f"{result['removal']:8.3f} {level_saving:8.3f}")
    changeable = sum(copies * result["power"] for _, result, copies in levels)
    power = sum(copies * result["all"] for _, result, copies in levels)
    needed = power - args.aim
    print(f"top with its groups: changeable cells draw {changeable:.3f} mW of {power:.3f} mW; "
          f"the aim of {args.aim:.1f} mW needs {needed:.3f} mW; the estimate saves at most {saving:.3f} mW, "
          f"{'enough' if saving >= needed else 'short by ' + format(needed - saving, '.3f') + ' mW'}")


if __name__ == "__main__":
    main()
