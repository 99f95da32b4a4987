#!/usr/bin/env python3
"""Self-checks of the reference model; exits 1 on the first failure."""

import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import pathlib
import sys

import numpy as np

import filters
import report
import sfb_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent


def check_folding(coef, rng):
    """The pre-added first stage against the formula as written, on random and extreme inputs."""
    frames = 3 * coef.taps_per_branch
    for trial in range(4):
        if trial == 0:
            m_i = np.full((4, frames), -32768, dtype=np.int64)
            m_q = np.full((4, frames), 32767, dtype=np.int64)
        else:
            m_i = rng.integers(-32768, 32768, size=(4, frames))
            m_q = rng.integers(-32768, 32768, size=(4, frames))
        direct = model.first_stage_direct(coef.h1, coef.taps_per_branch, m_i, m_q)
        folded = model.first_stage_folded(coef.h1, coef.taps_per_branch, m_i, m_q)
        if not (np.array_equal(direct[0], folded[0]) and np.array_equal(direct[1], folded[1])):
            return "folded first stage differs from the direct formula"
    return None


def single_carrier(coef, table, tag, symbols, step=round(3 / 4.375 * model.PHASE_ONE)):
    """Composite B of one burst alone on `tag`, with every symbol available in time."""
    group, slot = tag >> 2, tag & 3
    line = [(0, 0)] * 8
    mu = 0
    taken = 0
    samples = []
    while taken < len(symbols) + model.TAIL_SYMBOLS:
        if samples:
            mu += step
        if not samples or mu >= model.PHASE_ONE:
            if samples:
                mu -= model.PHASE_ONE
            value = symbols[taken] if taken < len(symbols) else (0, 0)
            line = [value] + line[:7]
            taken += 1
        samples.append(model.carrier_sample(table, line, mu, 255, 0, coef.sine))
    frames = len(samples) + 2 * coef.taps_per_branch
    m_i = np.zeros((4, frames), dtype=np.int64)
    m_q = np.zeros((4, frames), dtype=np.int64)
    m_i[slot, :len(samples)] = [s[0] for s in samples]
    m_q[slot, :len(samples)] = [s[1] for s in samples]
    v_i = np.zeros((4, 4 * frames), dtype=np.int64)
    v_q = np.zeros((4, 4 * frames), dtype=np.int64)
    a_i, a_q = model.first_stage_folded(coef.h1, coef.taps_per_branch, m_i, m_q)
    v_i[group], v_q[group] = model.half_channel_rotation(a_i, a_q)
    return model.second_stage(coef.h2, coef.stage2_taps, v_i, v_q)


def check_channels(coef, rng):
    """Each tag alone puts nearly all its power within its own occupied band."""
    table = model.phase_table(filters.coefficient_words(filters.pulse_taps()))
    occupied = report.OCCUPIED_MHZ
    worst = 1.0
    for tag in range(16):
        symbols = [(int(rng.choice((-1448, 1448))), int(rng.choice((-1448, 1448)))) for _ in range(600)]
        b_i, b_q = single_carrier(coef, table, tag, symbols)
        signal = (b_i + 1j * b_q) * np.hanning(len(b_i))
        power = np.abs(np.fft.fft(signal)) ** 2
        mhz = np.fft.fftfreq(len(signal), 1 / filters.COMPOSITE_RATE_MHZ)
        centre = report.channel_centre(tag)
        offset = (mhz - centre + 35) % 70 - 35
        inside = np.sum(power[np.abs(offset) <= occupied]) / np.sum(power)
        peak = mhz[np.argmax(np.convolve(power, np.ones(64), "same"))]
        worst = min(worst, inside)
        if inside < 0.99 or abs((peak - centre + 35) % 70 - 35) > occupied:
            return f"tag {tag}: {inside:.4f} of the power in its band, peak at {peak:.3f} MHz against {centre} MHz"
    print(f"channels: every tag keeps at least {100 * worst:.2f}% of its power in its own band")
    return None


def check_first_samples(case_path):
    """In the latency case each isolated burst starts exactly at its first_sample."""
    stim = model.read_stimulus(case_path)
    m = model.Model(stim)
    m.run()
    segment = m.segments[0]
    out_i, out_q = m.composite(segment)
    b = np.abs(out_i) + np.abs(out_q)
    isolated = [e for e in m.entries if e.length == 1]
    if len(isolated) < 16:
        return "latency case has fewer than 16 isolated bursts"
    for entry in isolated:
        quiet = b[entry.first_sample - 64:entry.first_sample]
        if np.any(quiet) or b[entry.first_sample] == 0:
            return f"tag {entry.tag}: the composite at the port is not zero before sample {entry.first_sample} and nonzero at it"
    delays = sorted({e.delay for e in isolated})
    print(f"first samples: {len(isolated)} isolated bursts start on their timeline, "
          f"{len(delays)} different start delays")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency-case", type=pathlib.Path, default=ROOT / "tests/cases/latency.stim")
    args = parser.parse_args()
    rng = np.random.default_rng(7)
    coef = model.load_coefficients()
    for check in (lambda: check_folding(coef, rng), lambda: check_channels(coef, rng),
                  lambda: check_first_samples(args.latency_case)):
        problem = check()
        if problem:
            print("FAIL:", problem)
            return 1
    print("folding: the pre-added first stage equals the direct formula")
    return 0


if __name__ == "__main__":
    sys.exit(main())
