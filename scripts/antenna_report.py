"""Reads a KLayout report database of the antenna deck and lists its items.

usage: antenna_report.py REPORT.lyrdb GDS DECK SECONDS
Prints one line per rule with items, then a verdict line:
    antenna_strict: PASS|FAIL DECK deck on GDS: N items (... s)
and exits 0 only for a report that was read whole and holds no item.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    report, gds, deck, seconds = sys.argv[1:5]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_strict: FAIL {deck} deck on {gds}: report not read ({error})")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna_strict: FAIL {deck} deck on {gds}: report without categories or items")
        return 1
    rules = [category.findtext("name", "").strip("'") for category in categories.iter("category")]
    if not any(rule.startswith("Ant.") for rule in rules):
        print(f"antenna_strict: FAIL {deck} deck on {gds}: report names no antenna rule")
        return 1
    counts = {}
    examples = {}
    worst = {}
    gates = set()
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            print(f"antenna_strict: FAIL {deck} deck on {gds}: an item without a rule")
            return 1
        counts[rule] = counts.get(rule, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        shapes = [text.strip() for text in values if text.strip().startswith("polygon")]
        if len(shapes) != 1:
            print(f"antenna_strict: FAIL {deck} deck on {gds}: an item of {rule} without one polygon")
            return 1
        gates.add(shapes[0])
        # The item's cumulative ratio is the largest figure it carries
        ratios = [float(number) for number in re.findall(r"\] float: ([0-9.eE+-]+)", " ".join(values))]
        ratio = max(ratios) if ratios else float("nan")
        worst[rule] = max(worst.get(rule, 0.0), ratio)
        examples.setdefault(rule, []).append(shapes[0])
    for rule in sorted(counts):
        print(f"{rule}: {counts[rule]} items, largest ratio {worst[rule]:.1f}, first gate {examples[rule][0]}")
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"antenna_strict: {verdict} {deck} deck on {gds}: {total} items on {len(gates)} gates "
          f"in {len(counts)} of {len(rules)} rules ({seconds} s)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
