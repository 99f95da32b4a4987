#!/usr/bin/env python3
"""Compares an ECO's timing summary with its start's: every scene must keep
its worst setup and hold slack within the tolerance, no slack may be
negative, and no pin may pass a slew, capacitance or fanout limit.

The tolerance covers the coupling that a new wire adds to its released
neighbours, which moved a reset path by 6 ps in run iq-swap-1."""
import re
import sys

TOLERANCE_NS = 0.010


def read_summary(path):
    scenes = {}
    limits = None
    with open(path) as summary:
        lines = summary.read().splitlines()
    if not lines or lines[0].split() != ["scene", "setup_ns", "tns_ns", "hold_ns", "hold_tns_ns"]:
        sys.exit(f"{path}: no summary header")
    for line in lines[1:]:
        match = re.fullmatch(r"limit slacks: slew (\S+) capacitance (\S+) fanout (\S+)", line)
        if match:
            limits = [float(value) for value in match.groups()]
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path}: unread line: {line}")
        scenes[fields[0]] = (float(fields[1]), float(fields[3]))
    if not scenes or limits is None:
        sys.exit(f"{path}: no scenes or no limit slacks")
    return scenes, limits


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_eco_timing.py START_TIMING ECO_TIMING")
    start, start_limits = read_summary(sys.argv[1])
    eco, eco_limits = read_summary(sys.argv[2])
    if set(start) != set(eco):
        sys.exit(f"scenes differ: {sorted(set(start) ^ set(eco))}")
    failures = 0
    print(f"{'scene':26} {'setup':>8} {'eco':>8} {'hold':>8} {'eco':>8}")
    for scene in sorted(start):
        (setup, hold), (eco_setup, eco_hold) = start[scene], eco[scene]
        notes = []
        if eco_setup < 0 or eco_hold < 0:
            notes.append("negative")
        if eco_setup < setup - TOLERANCE_NS:
            notes.append("setup spent")
        if eco_hold < hold - TOLERANCE_NS:
            notes.append("hold spent")
        failures += bool(notes)
        print(f"{scene:26} {setup:8.3f} {eco_setup:8.3f} {hold:8.3f} {eco_hold:8.3f} {' '.join(notes)}")
    print("limit slacks: start " + " ".join(f"{value:.3f}" for value in start_limits)
          + ", eco " + " ".join(f"{value:.3f}" for value in eco_limits))
    if min(eco_limits) < 0:
        print("a pin passes a limit")
        failures += 1
    if failures:
        print(f"compare_eco_timing: FAIL, {failures} items")
        return 1
    print(f"compare_eco_timing: PASS, {len(eco)} scenes keep the start's worst slacks within {TOLERANCE_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
