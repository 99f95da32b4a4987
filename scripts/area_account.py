"""Cells and area that each layout stage adds to a level, from its stage DEFs."""

import argparse
import re
import sys
from pathlib import Path

# Kinds of added cells by instance name, as the flow's stages and the
# layout tool's repair name them; the first match wins
NAME_KINDS = [
    (r"^scan_lockup_", "scan lockup latches"),
    (r"^scan_(in|out|group)_(buffer|gate)_", "scan port buffers and gates"),
    (r"^hold\d+$", "hold cells"),
    (r"_tree_(\d+_\d+|root)(_\d+_repeater_\d+)?_buffer$", "fanout trees of the test enables and resets"),
    (r"^clkbuf_", "clock trees"),
    (r"_(trunk_driver|trunk_\d+(_repeater\d*)?|east_buffer|channel\d*)$|^scan_clk_buffer\d*$", "clock trunks"),
    (r"_balance\d*$|_pad\d*$", "clock balance padding"),
    (r"^(load_slew|fanout|max_cap|max_length)\d+$", "repair of slew, load, fanout and long wires"),
    (r"^(rebuffer|remap|split|clone)\d+$", "setup repair"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^(ANTENNA_|edge_antenna_)", "antenna diodes"),
]
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
FILL_CELLS = re.compile(r"^sg13g2_(fill|decap)_")


# Areas from the Liberty view, as the timing checks count them; the LEF
# footprint of a few cells differs by a fraction of a square micron
def cell_areas(liberty_path):
    text = open(liberty_path).read()
    areas = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.]+)', text):
        areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit(f"area_account: no cell areas in {liberty_path}")
    return areas


def components(def_path):
    found = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            found[words[1]] = words[2]
    if not found:
        sys.exit(f"area_account: no components in {def_path}")
    return found


def connections(def_path):
    """Input ports and each net's pins, as {net: [(instance or PIN, pin)]}."""
    inputs = set()
    nets = {}
    section = None
    net = None
    pin = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith(("PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("END PINS"):
                section = None
            elif section == "PINS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    pin = match.group(1)
                if "+ DIRECTION INPUT" in line:
                    inputs.add(pin)
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                elif net is None:
                    continue
                nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                if "+" in text or text.endswith(";"):
                    net = None
    return inputs, nets


# Repair buffers traced back to the net that they split: each buffer's input
# is followed upstream through other repair buffers to the first other driver
def repair_roots(def_path, cells, repair):
    inputs, nets = connections(def_path)
    net_of = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
    outputs = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pin in inputs or instance != "PIN" and pin in outputs:
                return instance, pin
        return None, None

    def reaches_block(name):
        stack, seen = [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in ("X", "Y"):
                for instance, _ in nets.get(net_of.get((current, pin)), []):
                    if instance in repair:
                        stack.append(instance)
                    elif instance != "PIN" and cells.get(instance, "").startswith("carrier_group"):
                        return True
        return False

    roots = {}
    for name in repair:
        current = name
        for _ in range(len(repair) + 1):
            net = net_of.get((current, "A"))
            instance, pin = driver(net)
            if instance in repair:
                current = instance
                continue
            roots[name] = (net, "port" if instance == "PIN" else f"{instance}/{pin}" if instance else "unknown",
                           reaches_block(name))
            break
    return roots


def kind_of(name, master):
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, name):
            return kind
    if master in TIE_CELLS:
        return "tie cells"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty view")
    parser.add_argument("--rst", help="write the table here as a list-table too")
    parser.add_argument("--others", type=int, default=5, help="name this many cells of kind other")
    parser.add_argument("--nets", type=int, default=6, help="name the nets that take most repair buffers, this many")
    options = parser.parse_args()

    areas = cell_areas(options.liberty)
    level_dir = Path(options.build) / options.level
    stages = sorted(level_dir.glob("[0-9]*_*.def"), key=lambda path: int(path.name.split("_")[0]))
    stages = [path for path in stages if re.fullmatch(r"\d+_[a-z_]+\.def", path.name)]
    names = [path.stem for path in stages]
    if not names or names[0] != "1_floorplan" or names[-1] != "10_final":
        sys.exit(f"area_account: {level_dir} must hold the stage DEFs from 1_floorplan to 10_final, found {names}")

    # Each standard cell's stage and kind where it first appears, and its
    # area then; macros and groups are left out, fill counted apart
    origin = {}
    first_area = {}
    swap_growth = {}
    added = {}
    removed = {}
    previous = {}
    fill = 0
    for stage, path in zip(names, stages):
        cells = {name: master for name, master in components(path).items()
                 if not FILL_CELLS.match(master) and master in areas}
        fill = sum(1 for master in components(path).values() if FILL_CELLS.match(master)) if stage == names[-1] else fill
        for name, master in cells.items():
            if name not in origin:
                key = ("synthesis", "cells from synthesis") if stage == names[0] else (stage, kind_of(name, master))
                origin[name] = key
                first_area[name] = areas[master]
                added[key] = added.get(key, 0) + 1
            elif stage == "2_scan" and previous[name] != master:
                swap_growth[name] = areas[master] - areas[previous[name]]
        for name in previous:
            if name not in cells:
                key = origin[name]
                removed[key] = removed.get(key, 0) + 1
        previous = cells
    unknown = sorted({master for master in components(stages[-1]).values()
                      if master.startswith("sg13g2_") and master not in areas})
    if unknown:
        sys.exit(f"area_account: cells not in {options.liberty}: {' '.join(unknown)}")

    final = previous
    final_area = sum(areas[master] for master in final.values())
    rows = []
    for key in added:
        kept = [name for name in final if origin[name] == key]
        area = sum(first_area[name] for name in kept)
        rows.append([key[0], key[1], added[key], removed.get(key, 0), len(kept), area])
    swap = sum(growth for name, growth in swap_growth.items() if name in final)
    resized = sum(areas[master] - first_area[name] - swap_growth.get(name, 0.0) for name, master in final.items())
    order = {"synthesis": 0, **{stage: index + 1 for index, stage in enumerate(names)}}
    rows.sort(key=lambda row: (order[row[0]], -row[5]))
    rows.insert(1, ["2_scan", "scan flop swap (area only)", 0, 0, 0, swap])
    rows.append(["all", "resizing after the first placement (area only)", 0, 0, 0, resized])

    count = sum(row[4] for row in rows)
    total = sum(row[5] for row in rows)
    if count != len(final) or abs(total - final_area) > 0.01:
        sys.exit(f"area_account: rows give {count} cells and {total:.1f} um2, the final layout {len(final)} and {final_area:.1f}")

    header = ["Stage", "Kind", "Added", "Removed", "In final", "Area (um2)", "Share (%)"]
    lines = [f"{'stage':<12} {'kind':<48} {'added':>7} {'removed':>7} {'final':>7} {'area um2':>10} {'share %':>7}"]
    table = []
    for stage, kind, count_added, count_removed, kept, area in rows:
        share = 100.0 * area / final_area
        lines.append(f"{stage:<12} {kind:<48} {count_added:>7} {count_removed:>7} {kept:>7} {area:>10.1f} {share:>7.2f}")
        table.append([stage, kind, f"{count_added:,}" if count_added else "", f"{count_removed:,}" if count_removed else "",
                      f"{kept:,}" if kept else "", f"{area:,.0f}", f"{share:.2f}"])
    lines.append(f"{'total':<12} {'standard cells in the finished layout':<48} {'':>7} {'':>7} {len(final):>7} {final_area:>10.1f} {100.0:>7.2f}")
    table.append(["**total**", "standard cells in the finished layout", "", "", f"**{len(final):,}**", f"**{final_area:,.0f}**", "100.00"])
    print(f"area_account {options.level}: {len(final)} standard cells, {final_area:.1f} um2, and {fill} fill cells left out")
    print("\n".join(lines))

    others = sorted(name for name in final if origin[name][1] == "other")
    if others:
        print(f"kind other, first {min(options.others, len(others))} of {len(others)}: "
              + ", ".join(f"{name} ({final[name]})" for name in others[:options.others]))

    repair = {name for name in final if origin[name][1] == "repair of slew, load, fanout and long wires"}
    roots = repair_roots(stages[-1], components(stages[-1]), repair)
    split = {}
    units = {}
    for name, (net, source, to_groups) in roots.items():
        count, area = split.get((net, source), (0, 0.0))
        split[(net, source)] = (count + 1, area + areas[final[name]])
        unit = re.split(r"[./]", source)[0] + (" to the groups" if to_groups else "")
        count, area = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, area + areas[final[name]])
    print(f"repair buffers of slew, load, fanout and long wires by the net they split, first {options.nets} of {len(split)}:")
    for (net, source), (count, area) in sorted(split.items(), key=lambda item: -item[1][1])[:options.nets]:
        print(f"  {net:<36} from {source:<44} {count:>6} cells {area:>9.1f} um2 {100.0 * area / final_area:>6.2f} %")

    print("the same by the unit that drives the net, and whether the net reaches a group:")
    for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][1])[:options.nets]:
        print(f"  {unit:<36} {count:>6} cells {area:>9.1f} um2 {100.0 * area / final_area:>6.2f} %")

    if options.rst:
        with open(options.rst, "w") as out:
            out.write(f".. list-table:: Cells and area added by stage, {options.level}\n   :header-rows: 1\n\n")
            for row in [header] + table:
                out.write("   * - " + "\n     - ".join(row).replace("- \n", "-\n") + "\n")


if __name__ == "__main__":
    main()
