"""Cells that the setup repair after the clock tree added, and the paths it worked on."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from area_account import cell_areas, components

SETUP_NAMES = re.compile(r"^(rebuffer|remap|split|clone)\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
ENDPOINT = re.compile(r"^(\S+)\s.*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)")


def fail(text):
    sys.exit(f"tree_repair_compare: {text}")


def endpoints(path):
    """Worst setup slack of each endpoint in a report of ends, every group."""
    if not Path(path).is_file():
        fail(f"missing report {path}")
    slacks = {}
    for line in open(path):
        match = ENDPOINT.match(line)
        if match:
            slacks[match.group(1)] = min(float(match.group(4)), slacks.get(match.group(1), 1e9))
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def signoff_setup(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "max", "setup"]:
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], 1e9))
    if not slacks:
        fail(f"no setup slacks in {path}")
    return slacks


# A family of endpoints: indices folded, generate scopes followed to the
# next named unit
def family(endpoint):
    name = re.sub(r"\[\d+\]", "[*]", endpoint.split("/")[0])
    name = re.sub(r"\$_\w+$", "", name)
    parts = name.split(".")
    kept = [parts[0]]
    for part in parts[1:]:
        kept.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", required=True, help="DEF before the tree stage")
    parser.add_argument("--tree", required=True, help="DEF of the tree stage")
    parser.add_argument("--before", required=True, help="ends report before the setup repair")
    parser.add_argument("--after", required=True, help="ends report after the setup repair")
    parser.add_argument("--signoff", help="sign-off sta.tsv of the finished layout, func at the slow corner")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    placed = components(args.placement)
    tree = components(args.tree)
    added = {name: cell for name, cell in tree.items() if name not in placed and SETUP_NAMES.match(name)}
    standard = [cell for cell in tree.values() if cell in areas and not FILL.match(cell)]
    total_area = sum(areas[cell] for cell in standard)
    added_area = sum(areas.get(cell, 0.0) for cell in added.values())
    kinds = defaultdict(int)
    for name in added:
        kinds[re.match(r"[a-z]+", name).group(0)] += 1
    print(f"setup repair at the tree stage: {len(added)} cells "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{added_area:.0f} um2, {100 * added_area / total_area:.2f}% of {total_area:.0f} um2 of standard cells")

    before = endpoints(args.before)
    after = endpoints(args.after)
    final = signoff_setup(args.signoff) if args.signoff else {}
    failing = defaultdict(list)
    for endpoint, slack in before.items():
        if slack < 0:
            failing[family(endpoint)].append(endpoint)
    print(f"{len(sum(failing.values(), []))} ends under zero before the repair; worst after it "
          f"{min(after.values()):+.3f} ns" + (f", in sign-off {min(final.values()):+.3f} ns" if final else ""))
    print(f"{'family':48} {'ends':>5} {'before':>8} {'after':>8} {'sign-off':>8}")
    for name, members in sorted(failing.items(), key=lambda item: min(before[end] for end in item[1])):
        found = [final[end] for end in members if end in final]
        print(f"{name:48} {len(members):5d} {min(before[end] for end in members):+8.3f} "
              f"{min(after.get(end, 1e9) for end in members):+8.3f} "
              f"{(format(min(found), '+8.3f') if found else 'none'):>8}")


if __name__ == "__main__":
    main()
