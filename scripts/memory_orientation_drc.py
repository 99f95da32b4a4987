"""Kit DRC of the top's memory placed at R0 and at R90, compared rule by rule."""

import argparse
import collections
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

MEMORY = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TOP = "memory_orientation"
GAP_UM = 50.0
SLIVER_UM = (1.0, 1.0)
TOPMETAL2 = (134, 0)


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def build_layout(gds_in, gds_out, broken):
    layout = db.Layout()
    layout.read(gds_in)
    memory = layout.cell(MEMORY)
    if memory is None:
        fail(f"{gds_in} holds no cell {MEMORY}")
    top = layout.create_cell(TOP)
    box = memory.bbox()

    # Turned copy right of the reference, with a gap on the 5 nm grid
    r0 = db.Trans(db.Trans.R0, 0, 0)
    turned = box.transformed(db.Trans(db.Trans.R90, 0, 0))
    shift = box.right + int(GAP_UM / layout.dbu) - turned.left
    shift -= shift % 5
    r90 = db.Trans(db.Trans.R90, shift, 0)

    # Test mode: a TopMetal2 square below the minimum width inside the turned copy
    turned_cell = memory
    if broken:
        turned_cell = layout.create_cell(MEMORY + "_broken")
        turned_cell.copy_tree(memory)
        layer = layout.layer(*TOPMETAL2)
        width = int(SLIVER_UM[0] / layout.dbu)
        height = int(SLIVER_UM[1] / layout.dbu)
        centre = box.center()
        turned_cell.shapes(layer).insert(db.Box(centre.x, centre.y, centre.x + width, centre.y + height))

    top.insert(db.CellInstArray(memory.cell_index(), r0))
    top.insert(db.CellInstArray(turned_cell.cell_index(), r90))
    layout.write(gds_out)

    # Each instance owns its outline grown by half the gap
    margin = int(GAP_UM / 2 / layout.dbu)
    regions = {
        "R0": box.transformed(r0).enlarged(margin, margin),
        "R90": box.transformed(r90).enlarged(margin, margin),
    }
    return {name: region.to_dtype(layout.dbu) for name, region in regions.items()}


def run_deck(gds, run_dir, args, log_path):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    command = [os.environ.get("PYTHON_EXE", sys.executable), deck, f"--path={gds}", f"--topcell={TOP}",
               f"--run_dir={run_dir}", f"--mp={args.mp}", "--density_thr=1", f"--run_mode={args.run_mode}", "--no_density"]
    if args.extra_only:
        command += ["--no_feol", "--no_beol", "--no_offgrid", "--no_angle"]
    elif not args.extra:
        command.append("--disable_extra_rules")
    command += [f"--table={table}" for table in args.table]
    print(" ".join(command), flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    # The deck exits 1 on violations and on errors alike, so read its log
    text = open(log_path).read()
    for failure in ("generated an exception", "Traceback", "did not generate any result"):
        if failure in text:
            fail(f"DRC run failed ({failure}), see {log_path}")
    if result.returncode not in (0, 1):
        fail(f"DRC run ended with code {result.returncode}, see {log_path}")
    reports = [os.path.join(run_dir, name) for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        fail(f"expected one merged report in {run_dir}, found {len(reports)}")
    return reports[0]


def count_markers(report, regions):
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = collections.defaultdict(lambda: collections.Counter())
    rules = set()
    for category in database.each_category():
        rules.add(category.name())
    if not rules:
        fail(f"{report} lists no rules")
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_path():
                box += value.path().bbox()
        if box.empty():
            counts[rule]["no geometry"] += 1
            continue
        owner = [name for name, region in regions.items() if region.contains(box.center())]
        counts[rule][owner[0] if owner else "between"] += 1
    return rules, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--mp", type=int, default=3)
    parser.add_argument("--extra", action="store_true", help="also run the deck's extra rule set")
    parser.add_argument("--extra-only", action="store_true",
                        help="run the extra rule set with only the pin and forbidden tables")
    parser.add_argument("--run-mode", choices=["flat", "deep"], default="flat")
    parser.add_argument("--table", action="append", default=[], help="run only this table of the deck")
    parser.add_argument("--broken", action="store_true", help="add an undersized shape to the R90 copy")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    gds_in = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", MEMORY + ".gds")
    gds_out = os.path.join(args.out, TOP + ".gds")
    run_dir = os.path.join(args.out, "drc")
    shutil.rmtree(run_dir, ignore_errors=True)

    regions = build_layout(gds_in, gds_out, args.broken)
    start = time.time()
    report = run_deck(gds_out, run_dir, args, os.path.join(args.out, "drc.log"))
    seconds = time.time() - start
    rules, counts = count_markers(report, regions)

    # Rule table and findings
    lines = [f"{'rule':<24} {'R0':>8} {'R90':>8} {'other':>8}"]
    findings = []
    for rule in sorted(rules | set(counts)):
        count = counts[rule]
        other = count["between"] + count["no geometry"]
        if count["R0"] or count["R90"] or other:
            lines.append(f"{rule:<24} {count['R0']:>8} {count['R90']:>8} {other:>8}")
        if count["R90"] > count["R0"]:
            findings.append(f"{rule} fires {count['R90']} times at R90 against {count['R0']} at R0")
        if other:
            findings.append(f"{rule} has {other} markers outside both instances")
    lines.append(f"rules checked: {len(rules)}, run time {seconds:.0f} s")
    lines += findings or ["no rule fires more at R90 than at R0"]
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
