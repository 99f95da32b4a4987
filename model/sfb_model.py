#!/usr/bin/env python3
"""Bit-exact reference model of the Stilt-SFB synthesis filter bank."""

import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import collections
import dataclasses
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl/lib/sfb_coef_pkg.sv"

LATENCY = 42
FRAME = 32
FRAME_START = 16
TIME_MODULO = 1 << 24
TIME_HALF = 1 << 23
LATE_TICKS = 6
FULL_LEVEL = 56
PLAN_DEPTH = 256
STALE_MAX = 511
TAIL_SYMBOLS = 8
PHASE_ONE = 1 << 24

CORE_FIRST_PS = 5000
MOD_FIRST_PS = 2000
MOD_PERIOD_PS = 10000
NCR_FIRST_PS = 3000
NCR_PERIOD_PS = 37037

REG_OUT_SHIFT = 0x0001
IQ_SWAP_BIT = 3
REG_RANGE_RATE = 0x0002
REG_PLAN_LOW = 0x0010
REG_PLAN_HIGH = 0x0011
REG_RF_FREQ = 0x0020
REG_NOMINAL_STEP = 0x0030
GROUP_SPACE = 0x1000
BROADCAST_SPACE = 0x2000
LOCAL_NCO = 0x200


# Arithmetic helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(turns, i, q):
    """Multiply (i, q) by j^turns."""
    turns &= 3
    if turns == 0:
        return i, q
    if turns == 1:
        return -q, i
    if turns == 2:
        return -i, -q
    return q, -i


def rotate_arrays(turns, i, q):
    turns &= 3
    if turns == 0:
        return i, q
    if turns == 1:
        return -q, i
    if turns == 2:
        return -i, -q
    return q, -i


def saturate_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# Coefficient package

@dataclasses.dataclass
class Coefficients:
    taps_per_branch: int
    stage2_taps: int
    h1: np.ndarray
    h2: np.ndarray
    sine: list


def _vector(text, name):
    match = re.search(rf"\b{name}\s*=\s*\{{(.*?)\}}\s*;", text, re.S)
    if not match:
        raise ValueError(f"{name} not found in the coefficient package")
    values = [signed(int(v, 16), 16) for v in re.findall(r"16'h([0-9a-fA-F]+)", match.group(1))]
    return values[::-1]


def load_coefficients(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    taps_per_branch = int(re.search(r"TAPS_PER_BRANCH\s*=\s*(\d+)", text).group(1))
    stage2_taps = int(re.search(r"STAGE2_TAPS\s*=\s*(\d+)", text).group(1))
    h1 = np.array(_vector(text, "H1"), dtype=np.int64)
    h2 = np.array(_vector(text, "H2"), dtype=np.int64)
    sine = [v & 0xFFFF for v in _vector(text, "SINE_QUARTER")]
    assert len(h1) == 4 * taps_per_branch and len(h2) == 4 * stage2_taps and len(sine) == 257
    return Coefficients(taps_per_branch, stage2_taps, h1, h2, sine)


# Carrier datapath

def nco_cos_sin(phase, sine):
    address = (phase >> 14) & 0x3FF
    index = address & 0xFF
    quadrant = address >> 8
    if quadrant == 0:
        return sine[256 - index], sine[index]
    if quadrant == 1:
        return -sine[index], sine[256 - index]
    if quadrant == 2:
        return -sine[256 - index], -sine[index]
    return sine[index], -sine[256 - index]


def resample(table, line, mu):
    """Resampler output Y, interpolated between two neighbouring phases.

    The interpolation is the two-neighbour form of Harris, Multirate Signal
    Processing for Communication Systems, section 7.5.2.
    """
    phase = mu >> 17
    weight = (mu >> 9) & 0xFF
    low = table[phase]
    high = table[phase + 1]
    outputs = []
    for part in (0, 1):
        sum_low = 0
        sum_high = 0
        for k in range(8):
            sample = line[k][part]
            sum_low += sample * low[k]
            sum_high += sample * high[k]
        y_low = saturate((sum_low + 2048) >> 12, 16)
        y_high = saturate((sum_high + 2048) >> 12, 16)
        outputs.append(saturate(y_low + ((weight * (y_high - y_low) + 128) >> 8), 16))
    return outputs


def carrier_sample(table, line, mu, gain, phase, sine):
    y_i, y_q = resample(table, line, mu)
    g_i = (y_i * gain + 128) >> 8
    g_q = (y_q * gain + 128) >> 8
    cos, sin = nco_cos_sin(phase, sine)
    m_i = saturate((g_i * cos - g_q * sin + (1 << 14)) >> 15, 16)
    m_q = saturate((g_i * sin + g_q * cos + (1 << 14)) >> 15, 16)
    return m_i, m_q


def phase_table(words):
    """Taps c_p[k] for p = 0..128 from 256 coefficient words."""
    table = []
    for phase in range(128):
        taps = []
        for k in range(8):
            word = words[2 * phase + k // 4]
            taps.append(signed(word >> (16 * (k % 4)), 16))
        table.append(taps)
    table.append([table[0][k + 1] for k in range(7)] + [0])
    return table


# First stage, second stage and output

def first_stage_direct(h1, taps_per_branch, m_i, m_q):
    """A[n] for one group from m_s[j] arrays of shape (4, frames), exactly as written."""
    frames = m_i.shape[1]
    a_i = np.zeros(4 * frames, dtype=np.int64)
    a_q = np.zeros(4 * frames, dtype=np.int64)
    for n in range(4 * frames):
        q, r = divmod(n, 4)
        for s in range(4):
            b = (r - s) % 4
            e = 1 if r < s else 0
            for k in range(taps_per_branch):
                j = q - k - e
                if j < 0:
                    continue
                w_i, w_q = rotate(s * n, int(m_i[s, j]), int(m_q[s, j]))
                a_i[n] += h1[4 * k + b] * w_i
                a_q[n] += h1[4 * k + b] * w_q
    return a_i, a_q


def _delayed(values, delay):
    if delay == 0:
        return values
    out = np.zeros_like(values)
    if delay < len(values):
        out[delay:] = values[:len(values) - delay]
    return out


def first_stage_folded(h1, taps_per_branch, m_i, m_q):
    """A[n] with branches b and 3 - b pre-added, as the group computes it."""
    frames = m_i.shape[1]
    a_i = np.zeros((4, frames), dtype=np.int64)
    a_q = np.zeros((4, frames), dtype=np.int64)
    for r in range(4):
        branch_input = {}
        for s in range(4):
            b = (r - s) % 4
            e = 1 if r < s else 0
            w_i, w_q = rotate_arrays(s * r, m_i[s], m_q[s])
            branch_input[b] = (w_i, w_q, e)
        for b in (0, 1):
            x_i, x_q, x_e = branch_input[b]
            y_i, y_q, y_e = branch_input[3 - b]
            for k in range(taps_per_branch):
                mirror = taps_per_branch - 1 - k
                pre_i = _delayed(x_i, k + x_e) + _delayed(y_i, mirror + y_e)
                pre_q = _delayed(x_q, k + x_e) + _delayed(y_q, mirror + y_e)
                a_i[r] += h1[4 * k + b] * pre_i
                a_q[r] += h1[4 * k + b] * pre_q
    return a_i.T.reshape(-1), a_q.T.reshape(-1)


def half_channel_rotation(a_i, a_q):
    u_i = saturate_array((a_i + (1 << 15)) >> 16, 16)
    u_q = saturate_array((a_q + (1 << 15)) >> 16, 16)
    n = np.arange(len(u_i))
    odd = (n & 1) == 1
    c = 23170
    r_i = np.where(odd, saturate_array(((u_i - u_q) * c + (1 << 14)) >> 15, 16), u_i)
    r_q = np.where(odd, saturate_array(((u_i + u_q) * c + (1 << 14)) >> 15, 16), u_q)
    turns = (n >> 1) & 3
    v_i = np.select([turns == 0, turns == 1, turns == 2, turns == 3], [r_i, -r_q, -r_i, r_q])
    v_q = np.select([turns == 0, turns == 1, turns == 2, turns == 3], [r_q, r_i, -r_q, -r_i])
    return saturate_array(v_i, 16), saturate_array(v_q, 16)


def second_stage(h2, stage2_taps, v_i, v_q):
    """B[4 q + r] from the four groups' V_g[q], arrays of shape (4, samples)."""
    samples = v_i.shape[1]
    b_i = np.zeros((4, samples), dtype=np.int64)
    b_q = np.zeros((4, samples), dtype=np.int64)
    for r in range(4):
        p_i = np.zeros(samples, dtype=np.int64)
        p_q = np.zeros(samples, dtype=np.int64)
        for g in range(4):
            w_i, w_q = rotate_arrays(g * r, v_i[g], v_q[g])
            p_i += w_i
            p_q += w_q
        for k in range(stage2_taps):
            b_i[r] += h2[4 * k + r] * _delayed(p_i, k)
            b_q[r] += h2[4 * k + r] * _delayed(p_q, k)
    return b_i.T.reshape(-1), b_q.T.reshape(-1)


def output_stage(b, shift):
    z = 11 + shift
    return saturate_array((b + (1 << (z - 1))) >> z, 14)


def output_pair(b_i, b_q, shift, swap):
    out_i = output_stage(b_i, shift)
    out_q = output_stage(b_q, shift)
    return (out_q, out_i) if swap else (out_i, out_q)


# Bench clocks

class Clocks:
    def __init__(self, core_period_ps=7142):
        self.core_period = core_period_ps

    def core_time(self, k):
        return CORE_FIRST_PS + self.core_period * k

    def core_after(self, t):
        """Index of the first core edge strictly after time t."""
        if t < CORE_FIRST_PS:
            return 0
        return (t - CORE_FIRST_PS) // self.core_period + 1

    @staticmethod
    def mod_time(k):
        return MOD_FIRST_PS + MOD_PERIOD_PS * k

    @staticmethod
    def mod_after(t):
        if t < MOD_FIRST_PS:
            return 0
        return (t - MOD_FIRST_PS) // MOD_PERIOD_PS + 1

    @staticmethod
    def ncr_time(k):
        return NCR_FIRST_PS + NCR_PERIOD_PS * k

    @staticmethod
    def ncr_after(t):
        if t < NCR_FIRST_PS:
            return 0
        return (t - NCR_FIRST_PS) // NCR_PERIOD_PS + 1


# Stimulus files

@dataclasses.dataclass
class Beat:
    earliest: int
    kind: int
    data: int
    index: int = 0


@dataclasses.dataclass
class ResetEvent:
    time_ps: int
    name: str
    value: int


@dataclasses.dataclass
class Stimulus:
    beats: list
    resets: list
    end_ps: int


def parse_time_ps(text):
    whole, _, fraction = text.partition(".")
    fraction = (fraction + "000")[:3]
    return int(whole) * 1000 + int(fraction)


def read_stimulus(path):
    beats = []
    resets = []
    end_ps = None
    for line in pathlib.Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "beat":
            beats.append(Beat(int(fields[1]), int(fields[2], 16), int(fields[3], 16), len(beats)))
        elif fields[0] == "reset":
            resets.append(ResetEvent(parse_time_ps(fields[1]), fields[2], int(fields[3])))
        elif fields[0] == "end":
            end_ps = parse_time_ps(fields[1])
        else:
            raise ValueError(f"unknown record: {line}")
    return Stimulus(beats, resets, end_ps)


# Implementation latencies

@dataclasses.dataclass
class Corner:
    name: str = "nominal"
    symbol_visible_ps: int = 60000
    space_visible_ps: int = 60000
    ready_extra: int = 1
    config_depth: int = 8
    config_cross_ps: int = 60000
    decoder_cycles: int = 1
    arm_cycles: int = 3
    next_arm_cycles: int = 4
    op_cycles: int = 3
    mod_seen_late: int = 0
    resume_ps: int = 150000
    ready_fall_cycles: int = 2


CORNERS = {
    "fast": Corner(name="fast", symbol_visible_ps=15000, space_visible_ps=15000, ready_extra=0, config_depth=64,
                   config_cross_ps=15000, decoder_cycles=1, arm_cycles=1, next_arm_cycles=1, op_cycles=1, mod_seen_late=0,
                   resume_ps=30000, ready_fall_cycles=0),
    "nominal": Corner(),
    "slow": Corner(name="slow", symbol_visible_ps=150000, space_visible_ps=150000, ready_extra=1, config_depth=8,
                   config_cross_ps=100000, decoder_cycles=2, arm_cycles=6, next_arm_cycles=5, op_cycles=8, mod_seen_late=1,
                   resume_ps=400000, ready_fall_cycles=4),
}


def write_window(core_period_ps):
    """First and last clk_core edge at which the decoder can execute a write, counted from the clk_mod edge
    that took its data beat (the first clk_core edge after it is edge 1), when no word waits ahead of it.

    The word moves on at the next clk_mod edge and crosses in a corner's time, and the decoder takes it at
    the next clk_core edge. The window holds the fast and the slow corner at every phase of the two clocks.
    """
    crossings = [MOD_PERIOD_PS + corner.config_cross_ps for corner in CORNERS.values()]
    return -(-min(crossings) // core_period_ps), -(-max(crossings) // core_period_ps) + 1


# Model state

@dataclasses.dataclass
class Symbol:
    i: int
    q: int
    first: bool
    plan_start: bool
    visible_ps: int


@dataclasses.dataclass
class Entry:
    start: int
    tag: int
    length: int
    gain: int
    order: int
    segment: int = -1
    written: int = -1
    armed: int = -1
    due: int = -1
    release: int = -1
    delay: int = -1
    outcome: str = ""
    first_sample: int = -1
    bounded: bool = False
    given_up: bool = False


@dataclasses.dataclass
class Burst:
    entry: Entry
    line: list
    mu: int
    phase: int
    taken: int
    tail: int = 0
    starved: bool = False
    underflow: bool = False
    step: int = 0
    nco: int = 0


class Carrier:
    def __init__(self):
        self.state = "flushing"
        self.stale = 0
        self.old_symbols = 0
        self.flush_after = False
        self.back_to_flushing = False
        self.burst = None
        self.buffer = collections.deque()
        self.release = None
        self.reset_release = False
        self.writes = 0
        self.frees = collections.deque()
        self.freed_seen = 0


class Segment:
    def __init__(self, number, edge0, start_ps):
        self.number = number
        self.edge0 = edge0
        self.start_ps = start_ps
        self.end_cycle = None
        # (cycle, OUT_SHIFT, IQ_SWAP, time of the clk_mod edge that took the write)
        self.out_shift = [(0, 6, 0, None)]
        self.skips = []
        self.frame_samples = [[dict() for _ in range(4)] for _ in range(4)]


class ModelError(Exception):
    pass


class Model:
    def __init__(self, stimulus, corner=None, coefficients=None, core_period_ps=7142, latency=LATENCY):
        self.stim = stimulus
        self.corner = corner or CORNERS["nominal"]
        self.coef = coefficients or load_coefficients()
        self.clocks = Clocks(core_period_ps)
        self.latency = latency
        self.hazards = []
        self.entries = []
        self.segments = []

        self.reset_low = {"core": True, "mod": True, "ncr": True}
        self.carriers = [[Carrier() for _ in range(4)] for _ in range(4)]
        self.coefficient_words = [[None] * 256 for _ in range(4)]
        self.tables = [None] * 4
        self.coefficient_dirty = [True] * 4
        self.coefficient_holding = [0] * 4
        self.nco_frequency = [[0] * 4 for _ in range(4)]
        self.step = [[0] * 4 for _ in range(4)]

        self._reset_core_state()
        self._reset_input_state()

        self.ncr_counter = 0
        self.ncr_zero_edge = None
        self.core_valid_seen_low_ps = 0
        self.time_updates = collections.deque()
        self.latest_time = (False, 0)
        self.time_seen_from = 1 << 60
        self.pending_edge0 = None
        self.pending_mod_clear_edge = None
        self.pending_mod_stop_edge = None
        self.mod_fall_edge = None
        self.late_skips = []

    # reset handling

    def _reset_core_state(self):
        self.segment = None
        self.cycle = None
        self.time_valid = False
        self.time_valid_from = None
        self.time_value = 0
        self.time_accepted = False
        self.out_shift = 6
        self.iq_swap = 0
        self.range_rate = 0
        self.rf_freq = [0] * 16
        self.nominal_step = [0] * 16
        self.plan = collections.deque()
        self.plan_low = 0
        self.armed = [None] * 16
        self.free_cycle = [-(1 << 30)] * 16
        self.last_arm = -(1 << 30)
        self.predictor_index = None
        self.config_queue = collections.deque()
        self.decoder_busy_until = 0
        self.pending_bus = collections.deque()
        self.ops = []
        for group in range(4):
            self.coefficient_holding[group] = 0
            for slot in range(4):
                self.nco_frequency[group][slot] = 0
                self.step[group][slot] = 0
                carrier = self.carriers[group][slot]
                carrier.state = "flushing"
                carrier.stale = 0
                carrier.flush_after = False
                carrier.back_to_flushing = False
                carrier.burst = None
                carrier.release = None

    def _reset_input_state(self):
        self.parser_address = None
        self.parser_remaining = 0
        self.input_register = None
        self.input_moved_edge = -1
        self.input_stalled = False
        self.discard_until_ps = -1

    def _clear_buffers(self):
        for group in self.carriers:
            for carrier in group:
                carrier.buffer.clear()
                carrier.old_symbols = 0
                carrier.writes = 0
                carrier.frees.clear()
                carrier.freed_seen = 0

    # main loop

    def run(self):
        clocks = self.clocks
        resets = sorted(self.stim.resets, key=lambda r: r.time_ps)
        self.beats = collections.deque(self.stim.beats)
        self.accepted = []
        self.mod_ready_ps = None
        self.core_release_ps = None
        self.mod_release_ps = None
        end = self.stim.end_ps
        core_k = 0
        mod_k = 0
        ncr_k = 0
        reset_index = 0
        while True:
            times = [clocks.core_time(core_k), clocks.mod_time(mod_k), clocks.ncr_time(ncr_k)]
            reset_time = resets[reset_index].time_ps if reset_index < len(resets) else None
            now = min(times)
            if reset_time is not None and reset_time <= now:
                if reset_time in times:
                    raise ModelError(f"reset at {reset_time} ps coincides with a clock edge")
                self._apply_reset(resets[reset_index])
                reset_index += 1
                continue
            if now >= end:
                break
            # Same-instant edges of different clocks sample each other's old values.
            if times[2] == now:
                self._ncr_edge(ncr_k, now)
                ncr_k += 1
            if times[1] == now:
                self._mod_edge(mod_k, now)
                mod_k += 1
            if times[0] == now:
                self._core_edge(core_k, now)
                core_k += 1
        if self.segment is not None:
            self.segment.end_cycle = core_k - self.segment.edge0
        return self

    def _apply_reset(self, event):
        clocks = self.clocks
        low = event.value == 0
        was_low = self.reset_low[event.name]
        self.reset_low[event.name] = low
        t = event.time_ps
        if event.name == "core":
            if low and not was_low:
                if self.segment is not None:
                    self.segment.end_cycle = clocks.core_after(t) - self.segment.edge0
                    self.segment = None
                self._reset_core_state()
                self._clear_buffers()
                self.input_register = None
                self.discard_until_ps = clocks.mod_time(clocks.mod_after(t) + self.corner.ready_fall_cycles - 1) \
                    if self.corner.ready_fall_cycles > 0 else t
                self.mod_ready_ps = None
                self.core_valid_seen_low_ps = clocks.core_time(clocks.core_after(t) + 2)
            elif not low and was_low:
                edge0 = clocks.core_after(t) + 1
                self.pending_edge0 = edge0
                self.core_release_ps = clocks.core_time(edge0)
                self._schedule_resume()
        elif event.name == "mod":
            if low and not was_low:
                self._reset_input_state()
                self.mod_ready_ps = None
                # The scheduler sees the reset in the cycle that the 4th edge after the fall starts, so
                # it acts here from the 5th (a cycle later when the crossing takes one more).
                self.pending_mod_clear_edge = clocks.core_after(t) + 4 + self.corner.mod_seen_late
                # The group sees the write side stopped at the 2nd core edge after the fall. A read cycle
                # that this edge starts was decided while the buffer still ran.
                self.pending_mod_stop_edge = clocks.core_after(t) + 2
                self.mod_fall_edge = clocks.core_after(t) - 1
            elif not low and was_low:
                self.mod_release_ps = clocks.mod_time(clocks.mod_after(t) + 1)
                self._schedule_resume()
        elif event.name == "ncr":
            if low and not was_low:
                self.ncr_zero_edge = None
                seen = clocks.core_after(t) + 2
                self.time_updates.append((seen, False, 0))
                self.core_valid_seen_low_ps = clocks.core_time(seen)
            elif not low and was_low:
                first = clocks.ncr_after(t)
                release_edge = first + 1
                ack_low_seen = clocks.ncr_after(self.core_valid_seen_low_ps) + 1
                self.ncr_zero_edge = max(release_edge + 1, ack_low_seen)

    def _schedule_resume(self):
        if self.reset_low["core"] or self.reset_low["mod"]:
            return
        if self.core_release_ps is None or self.mod_release_ps is None:
            return
        self.mod_ready_ps = max(self.core_release_ps, self.mod_release_ps) + self.corner.resume_ps

    # ncr domain

    def _ncr_edge(self, k, now):
        if self.reset_low["ncr"] or self.ncr_zero_edge is None:
            return
        if k == self.ncr_zero_edge:
            self.ncr_counter = 0
            return
        if k > self.ncr_zero_edge:
            self.ncr_counter = (self.ncr_counter + 1) % TIME_MODULO
            visible = self.clocks.core_after(now) + 2
            self.time_updates.append((visible, True, self.ncr_counter))

    # mod domain

    def _mod_edge(self, k, now):
        if self.reset_low["mod"]:
            return
        resumed = self.mod_ready_ps is not None and now >= self.mod_ready_ps and not self.reset_low["core"]
        if not resumed:
            # in_ready falls a few cycles after rst_core_n, and beats taken meanwhile are lost
            if now <= self.discard_until_ps and self.beats and self.beats[0].earliest <= k:
                self._parse(self.beats.popleft(), k, now, discard=True)
            return
        if self.input_register is not None:
            self._move_input(k, now)
        if self.input_register is not None or not self.beats:
            return
        if self.input_stalled and k < self.input_moved_edge + self.corner.ready_extra:
            return
        beat = self.beats[0]
        if beat.earliest > k:
            return
        self.beats.popleft()
        self._parse(beat, k, now, discard=False)

    def _parse(self, beat, k, now, discard):
        kind = beat.kind
        self.accepted.append((beat.index, k))
        if kind & 0x10:
            if self.parser_remaining == 0:
                self.parser_address = beat.data & 0xFFFF
                self.parser_remaining = ((beat.data >> 16) & 0xFF) + 1
                item = None
            else:
                item = ("config", self.parser_address, beat.data)
                self.parser_address = (self.parser_address + 1) & 0xFFFF
                self.parser_remaining -= 1
        else:
            item = ("symbol", kind & 0xF, beat.data)
        if discard or item is None:
            return
        self.input_register = (item, k)

    def _move_input(self, k, now):
        item, accepted_edge = self.input_register
        if k < accepted_edge + 1:
            return
        if item[0] == "symbol":
            tag = item[1]
            carrier = self.carriers[tag >> 2][tag & 3]
            while carrier.frees and carrier.frees[0] + self.corner.space_visible_ps <= now:
                carrier.frees.popleft()
                carrier.freed_seen += 1
            if carrier.writes - carrier.freed_seen >= FULL_LEVEL:
                return
            data = item[2]
            carrier.buffer.append(Symbol(signed(data, 12), signed(data >> 12, 12), bool(data >> 24 & 1),
                                         bool(data >> 25 & 1), now + self.corner.symbol_visible_ps))
            carrier.writes += 1
        else:
            if len(self.config_queue) >= self.corner.config_depth:
                return
            self.config_queue.append((now + self.corner.config_cross_ps, item[1], item[2],
                                      self.clocks.mod_time(accepted_edge)))
        self.input_stalled = k > accepted_edge + 1
        self.input_register = None
        self.input_moved_edge = k

    # core domain

    def _core_edge(self, k, now):
        if self.reset_low["core"]:
            return
        if self.pending_edge0 is not None:
            if k < self.pending_edge0:
                return
            self.segment = Segment(len(self.segments), self.pending_edge0, self.clocks.core_time(self.pending_edge0))
            self.segments.append(self.segment)
            self.pending_edge0 = None
            self.time_seen_from = k + 3
        if self.segment is None:
            return
        cycle = k - self.segment.edge0
        self.cycle = cycle

        self._update_time(k)
        self._mod_stop(k)
        self._mod_reset_effects(k, cycle)
        self._deliver_ops(cycle, now)
        self._decoder(cycle, now)
        self._bus(cycle)
        self._scheduler(cycle)
        if cycle >= FRAME_START:
            frame_cycle = (cycle - FRAME_START) % FRAME
            if frame_cycle % 8 == 2:
                frame = (cycle - FRAME_START) // FRAME
                slot = frame_cycle // 8
                for group in range(4):
                    self._read_cycle(group, slot, frame, cycle, now)

    def _update_time(self, k):
        while self.time_updates and self.time_updates[0][0] <= k:
            _, valid, value = self.time_updates.popleft()
            self.latest_time = (valid, value)
        if k < self.time_seen_from:
            self.time_valid = False
            return
        valid, value = self.latest_time
        if not valid:
            if self.time_valid:
                self._time_lost()
            self.time_valid = False
            self.time_accepted = False
            return
        if not self.time_accepted or value in (self.time_value, (self.time_value + 1) % TIME_MODULO):
            self.time_value = value
            self.time_accepted = True
        if not self.time_valid:
            self.time_valid_from = self.cycle
        self.time_valid = True

    def _time_lost(self):
        cycle = self.cycle
        for entry in self.plan:
            entry.outcome = "emptied"
        self.plan.clear()
        for tag in range(16):
            entry = self.armed[tag]
            if entry is None:
                continue
            # A release in this very cycle was decided in the cycle before, with the time still valid.
            if self._release_cycle(entry, cycle):
                self._release(entry, cycle)
                continue
            entry.outcome = "disarmed"
            self.armed[tag] = None
            self.free_cycle[tag] = cycle
        for group in range(4):
            self.ops.append((cycle + self.corner.op_cycles, group, 0, "flush"))

    def _flush_all(self):
        for group in self.carriers:
            for carrier in group:
                carrier.stale = 0
                if carrier.state == "active":
                    carrier.flush_after = True
                else:
                    carrier.state = "flushing"
                    carrier.back_to_flushing = False

    def _mod_stop(self, k):
        if self.pending_mod_stop_edge is None or k < self.pending_mod_stop_edge:
            return
        self.pending_mod_stop_edge = None
        self._clear_buffers()
        self._flush_all()

    def _mod_reset_effects(self, k, cycle):
        if self.pending_mod_clear_edge is None or k < self.pending_mod_clear_edge:
            return
        self.pending_mod_clear_edge = None
        self.config_queue.clear()
        # An entry armed in the cycle of the fall or later counts as not yet armed, and is kept.
        fall_cycle = self.mod_fall_edge - self.segment.edge0
        for tag in range(16):
            entry = self.armed[tag]
            if entry is not None and entry.armed < fall_cycle:
                entry.outcome = "disarmed"
                self.armed[tag] = None
                self.free_cycle[tag] = cycle
        # A release or skip that the scheduler decided before it saw the reset still reaches its carrier,
        # and the reset operation behind it sets the stale count to 0 again. So a skip on its way counts
        # for nothing, and a release on its way starts its burst, starved, without a stale count. Either
        # entry is given up, as an armed one is. Only the skip of a late entry armed since the fall is sent
        # again behind the reset operation, so it counts once. A release or skip decided in the cycle in
        # which the scheduler sees the reset comes after this, and counts.
        given_up = [op for op in self.ops if op[3] == "skip" and
                    (op[4].armed < fall_cycle or op[4].outcome != "skipped_late")]
        for op in given_up:
            op[4].given_up = True
        self.ops = [op for op in self.ops if op not in given_up]
        self._flush_all()
        # The skip of a late entry armed since the fall goes out again behind the reset operation.
        for _, carrier, entry in self.late_skips:
            if entry.armed >= fall_cycle:
                carrier.stale = min(carrier.stale + 1, STALE_MAX)
        self.late_skips = []
        for group in self.carriers:
            for carrier in group:
                carrier.reset_release = carrier.release is not None
        for entry in self.entries:
            if entry.segment == self.segment.number and entry.release > fall_cycle and \
                    entry.outcome in ("starved", "skipped_busy"):
                entry.given_up = True

    def _deliver_ops(self, cycle, now):
        if not self.ops:
            return
        keep = []
        for op in self.ops:
            when, group, slot, kind = op[:4]
            if when > cycle:
                keep.append(op)
                continue
            if kind == "skip":
                carrier = self.carriers[group][slot]
                carrier.stale = min(carrier.stale + 1, STALE_MAX)
                self.late_skips = [s for s in self.late_skips if s[0] > cycle - 64]
                if op[4].outcome == "skipped_late":
                    self.late_skips.append((cycle, carrier, op[4]))
            elif kind == "flush":
                # The symbols that the read side sees now belong to the emptied plan. An active
                # burst still reads its own from them, and the rest are dropped after it.
                for carrier in self.carriers[group]:
                    carrier.stale = 0
                    carrier.old_symbols = sum(1 for symbol in carrier.buffer if symbol.visible_ps <= now)
                    # A release sent before the flush starts its burst first, whatever the latency.
                    if carrier.state == "active" or carrier.release is not None:
                        carrier.flush_after = True
                    else:
                        carrier.state = "flushing"
        self.ops = keep

    # configuration decoder and predictor

    def _bus_free(self, cycle):
        return cycle >= 8 and (cycle - FRAME_START) % 8 >= 4

    def _decoder(self, cycle, now):
        corner = self.corner
        if cycle < 8 or cycle < self.decoder_busy_until:
            return
        if self.pending_bus:
            return
        if not self.config_queue or self.config_queue[0][0] > now:
            return
        _, address, data, taken_ps = self.config_queue[0]
        if address >= BROADCAST_SPACE and address < BROADCAST_SPACE + 0x400:
            if self.predictor_index is not None:
                return
            for group in range(4):
                self.pending_bus.append((group, address & 0x3FF, data))
        elif GROUP_SPACE <= address < GROUP_SPACE + 0x1000:
            if self.predictor_index is not None:
                return
            self.pending_bus.append(((address >> 10) & 3, address & 0x3FF, data))
        elif address == REG_OUT_SHIFT:
            self.out_shift = data & 7
            self.iq_swap = data >> IQ_SWAP_BIT & 1
            self.segment.out_shift.append((cycle, self.out_shift, self.iq_swap, taken_ps))
        elif address == REG_RANGE_RATE:
            self.range_rate = signed(data, 20)
            self._start_predictor()
        elif REG_RF_FREQ <= address < REG_RF_FREQ + 16:
            self.rf_freq[address - REG_RF_FREQ] = data & 0xFFFFF
            self._start_predictor()
        elif REG_NOMINAL_STEP <= address < REG_NOMINAL_STEP + 16:
            self.nominal_step[address - REG_NOMINAL_STEP] = data & 0xFFFFFF
            self._start_predictor()
        elif address == REG_PLAN_LOW:
            self.plan_low = data & 0xFFFFFFFF
        elif address == REG_PLAN_HIGH:
            if len(self.plan) >= PLAN_DEPTH:
                return
            value = ((data & 0xFFFF) << 32) | self.plan_low
            length = (value >> 28) & 0xFFF
            entry = Entry(start=value & 0xFFFFFF, tag=(value >> 24) & 0xF, length=max(length, 1),
                          gain=(value >> 40) & 0xFF, order=len(self.entries))
            entry.segment = self.segment.number
            entry.written = cycle
            self.entries.append(entry)
            self.plan.append(entry)
        self.config_queue.popleft()
        self.decoder_busy_until = cycle + corner.decoder_cycles

    def _start_predictor(self):
        self.predictor_index = 0

    def _bus(self, cycle):
        if not self._bus_free(cycle):
            return
        if self.predictor_index is not None:
            index = self.predictor_index
            carrier = index // 2
            group, slot = carrier >> 2, carrier & 3
            rate = self.range_rate
            if index % 2 == 0:
                value = saturate((self.rf_freq[carrier] * rate + (1 << 11)) >> 12, 24) & 0xFFFFFF
                self._group_write(group, LOCAL_NCO + 2 * slot, value, cycle)
            else:
                nominal = self.nominal_step[carrier]
                value = nominal + ((nominal * rate + (1 << 31)) >> 32)
                value = min(max(value, 0), (1 << 24) - 1)
                self._group_write(group, LOCAL_NCO + 2 * slot + 1, value, cycle)
            self.predictor_index = index + 1 if index + 1 < 32 else None
            return
        if self.pending_bus:
            group, local, data = self.pending_bus.popleft()
            self._group_write(group, local, data, cycle)

    def _group_write(self, group, local, data, cycle):
        data &= 0xFFFFFFFF
        if local < 0x200:
            if local % 2 == 0:
                self.coefficient_holding[group] = data
            else:
                word = (data << 32) | self.coefficient_holding[group]
                w = local // 2
                old = self.coefficient_words[group][w]
                if old != word:
                    self._check_quiet(group, None, f"coefficient word {w} of group {group} changed", cycle)
                    self.coefficient_words[group][w] = word
                    self.coefficient_dirty[group] = True
        elif local < 0x208:
            slot = (local - LOCAL_NCO) // 2
            if (local - LOCAL_NCO) % 2 == 0:
                value = signed(data, 24)
                if self.nco_frequency[group][slot] != value:
                    self._check_quiet(group, slot, f"NCO_FREQ of carrier {4 * group + slot} changed", cycle)
                self.nco_frequency[group][slot] = value
            else:
                value = data & 0xFFFFFF
                if self.step[group][slot] != value:
                    self._check_quiet(group, slot, f"STEP of carrier {4 * group + slot} changed", cycle)
                self.step[group][slot] = value

    def _check_quiet(self, group, slot, what, cycle):
        slots = range(4) if slot is None else [slot]
        for s in slots:
            carrier = self.carriers[group][s]
            if carrier.burst is not None or carrier.release is not None:
                self.hazards.append(f"cycle {cycle}: {what} during a burst of carrier {4 * group + s}")

    # scheduler

    def _busy(self, tag):
        carrier = self.carriers[tag >> 2][tag & 3]
        return carrier.burst is not None or carrier.release is not None

    def _scheduler(self, cycle):
        if not self.time_valid:
            return
        for tag in range(16):
            entry = self.armed[tag]
            if entry is None:
                continue
            if entry.due < 0:
                if (self.time_value - entry.start) % TIME_MODULO < TIME_HALF:
                    entry.due = cycle
                    if cycle - entry.armed < 16 and not entry.bounded:
                        self.hazards.append(f"cycle {cycle}: entry {entry.order} due soon after arming")
                continue
            if self._release_cycle(entry, cycle):
                self._release(entry, cycle)
        if self.plan:
            self._arm(cycle)

    def _arm(self, cycle):
        # The specification bounds the arming of an entry behind another (at most 4 cycles, 5 when an
        # append meets the read) and of an entry that waited for its carrier (its release cycle). The
        # time from a plan write to the arming is left open.
        corner = self.corner
        entry = self.plan[0]
        tag = entry.tag
        next_arm = corner.next_arm_cycles
        if next_arm > 4 and not any(self.last_arm - 1 <= other.written <= self.last_arm + 2 for other in self.plan):
            next_arm = 4
        bounded = max(self.free_cycle[tag], self.last_arm + next_arm)
        ready = max(entry.written + corner.arm_cycles, bounded)
        if self.armed[tag] is not None or cycle < ready or cycle < FRAME_START:
            return
        self.plan.popleft()
        self.last_arm = cycle
        entry.armed = cycle
        # An entry that waited at the head for the time to become valid is armed in that cycle at every
        # corner, since the time's crossing is the same at all of them.
        pinned = cycle == self.time_valid_from and ready < cycle
        entry.bounded = bounded >= entry.written + corner.arm_cycles or pinned
        late = (self.time_value - entry.start) % TIME_MODULO
        if LATE_TICKS <= late < TIME_HALF:
            entry.outcome = "skipped_late"
            entry.release = cycle
            self.free_cycle[tag] = cycle
            self.ops.append((cycle + corner.op_cycles, tag >> 2, tag & 3, "skip", entry))
            if late < LATE_TICKS + 8:
                self.hazards.append(f"cycle {cycle}: entry {entry.order} armed close to the late limit")
        else:
            self.armed[tag] = entry
            if late < TIME_HALF and not pinned:
                self.hazards.append(f"cycle {cycle}: entry {entry.order} armed after its start")

    def _release_cycle(self, entry, cycle):
        slot = entry.tag & 3
        return 0 <= entry.due < cycle and cycle >= FRAME_START and (cycle - FRAME_START) % FRAME == 8 * slot

    def _release(self, entry, cycle):
        tag = entry.tag
        slot = tag & 3
        self.armed[tag] = None
        self.free_cycle[tag] = cycle
        entry.release = cycle
        if self._busy(tag):
            entry.outcome = "skipped_busy"
            self.ops.append((cycle + self.corner.op_cycles, tag >> 2, slot, "skip", entry))
        else:
            entry.delay = cycle - entry.due - 1
            frame = (cycle - FRAME_START) // FRAME
            entry.first_sample = 16 * frame + 4 * slot
            entry.outcome = "sent"
            self.carriers[tag >> 2][slot].release = (entry, cycle + 2)

    # group read side

    def _head(self, carrier, now):
        if carrier.buffer and carrier.buffer[0].visible_ps <= now:
            return carrier.buffer[0]
        return None

    def _take(self, carrier, now):
        carrier.buffer.popleft()
        carrier.frees.append(now)
        if carrier.old_symbols > 0:
            carrier.old_symbols -= 1

    def _read_cycle(self, group, slot, frame, cycle, now):
        carrier = self.carriers[group][slot]
        head = self._head(carrier, now)
        sample = None
        if carrier.release is not None:
            entry, read_cycle = carrier.release
            assert read_cycle == cycle
            carrier.release = None
            reset_release = carrier.reset_release
            carrier.reset_release = False
            step = self.step[group][slot]
            burst = Burst(entry=entry, line=[(0, 0)] * 8, mu=(entry.delay * step) >> 5, phase=0, taken=1,
                          step=step, nco=self.nco_frequency[group][slot])
            if carrier.state == "idle" and head is not None and head.first and carrier.stale == 0:
                self._take(carrier, now)
                burst.line = [(head.i, head.q)] + [(0, 0)] * 7
            else:
                burst.starved = True
                entry.outcome = "starved"
                entry.given_up = reset_release
                if not reset_release:
                    carrier.stale = min(carrier.stale + 1, STALE_MAX)
                carrier.back_to_flushing = carrier.state == "flushing"
            carrier.state = "active"
            carrier.burst = burst
            sample = self._burst_sample(group, carrier, burst)
        elif carrier.state == "active":
            burst = carrier.burst
            self._check_values(group, slot, burst, cycle)
            total = burst.mu + burst.step
            ended = False
            if total >= PHASE_ONE:
                burst.mu = total - PHASE_ONE
                value = (0, 0)
                if burst.taken < burst.entry.length:
                    burst.taken += 1
                    if not burst.starved and not burst.underflow:
                        if head is not None and not head.first:
                            self._take(carrier, now)
                            value = (head.i, head.q)
                        else:
                            burst.underflow = True
                            burst.entry.outcome = "underflow"
                else:
                    burst.tail += 1
                    ended = burst.tail == TAIL_SYMBOLS
                burst.line = [value] + burst.line[:7]
            else:
                burst.mu = total
            if ended:
                carrier.burst = None
                if carrier.flush_after or carrier.back_to_flushing:
                    carrier.state = "flushing"
                else:
                    carrier.state = "idle"
                carrier.flush_after = False
                carrier.back_to_flushing = False
                sample = (0, 0)
            else:
                sample = self._burst_sample(group, carrier, burst)
        elif carrier.state == "idle":
            if head is not None:
                if not head.first:
                    self._take(carrier, now)
                elif carrier.stale > 0:
                    self._take(carrier, now)
                    carrier.stale -= 1
        elif carrier.state == "flushing":
            if head is not None:
                if carrier.old_symbols > 0:
                    self._take(carrier, now)
                elif head.first and head.plan_start:
                    if carrier.stale > 0:
                        self._take(carrier, now)
                        carrier.stale -= 1
                    carrier.state = "idle"
                else:
                    self._take(carrier, now)
        if sample is not None and sample != (0, 0):
            self.segment.frame_samples[group][slot][frame] = sample

    def _check_values(self, group, slot, burst, cycle):
        if self.step[group][slot] != burst.step or self.nco_frequency[group][slot] != burst.nco:
            self.hazards.append(f"cycle {cycle}: carrier {4 * group + slot} values changed in a burst")

    def _burst_sample(self, group, carrier, burst):
        if self.coefficient_dirty[group]:
            words = self.coefficient_words[group]
            if any(w is None for w in words):
                self.tables[group] = None
            else:
                self.tables[group] = phase_table(words)
            self.coefficient_dirty[group] = False
        table = self.tables[group]
        if all(v == (0, 0) for v in burst.line):
            sample = (0, 0)
        else:
            if table is None:
                raise ModelError(f"group {group} reads a coefficient word that was never written")
            sample = carrier_sample(table, burst.line, burst.mu, burst.entry.gain, burst.phase, self.coef.sine)
        burst.phase = (burst.phase + burst.nco) % PHASE_ONE
        return sample

    # results

    def _first_sample(self, cycle):
        """First composite sample whose in-phase cycle sees a register written at edge `cycle`."""
        return max(0, -(-(cycle - FRAME_START - self.latency) // 2))

    def _write_window(self, segment, taken_ps):
        """First and last sample that may show a write to OUT_SHIFT either way."""
        first_edge, last_edge = write_window(self.clocks.core_period)
        edge = self.clocks.core_after(taken_ps) - segment.edge0
        return self._first_sample(edge + first_edge - 1), self._first_sample(edge + last_edge - 1) - 1

    def composite(self, segment):
        """Composite out_i and out_q of a segment, every sample that reaches the port before its end."""
        coef = self.coef
        last_cycle = segment.end_cycle
        count = (last_cycle - 2 - FRAME_START - 2 - self.latency) // 2
        if count <= 0:
            return []
        frames = count // 16 + 2
        v_i = np.zeros((4, 4 * frames), dtype=np.int64)
        v_q = np.zeros((4, 4 * frames), dtype=np.int64)
        for group in range(4):
            m_i = np.zeros((4, frames), dtype=np.int64)
            m_q = np.zeros((4, frames), dtype=np.int64)
            for slot in range(4):
                for frame, (i, q) in segment.frame_samples[group][slot].items():
                    if frame < frames:
                        m_i[slot, frame] = i
                        m_q[slot, frame] = q
            a_i, a_q = first_stage_folded(coef.h1, coef.taps_per_branch, m_i, m_q)
            v_i[group], v_q[group] = half_channel_rotation(a_i, a_q)
        b_i, b_q = second_stage(coef.h2, coef.stage2_taps, v_i, v_q)
        b_i = b_i[:count]
        b_q = b_q[:count]
        segment.composite_b = (b_i, b_q)
        shift = np.full(count, 6, dtype=np.int64)
        swap = np.zeros(count, dtype=bool)
        # A change under a running burst lands somewhere in its write's window, which the
        # expected file skips. The case must keep the stream clear ahead of such a write.
        segment.skips = []
        previous = None
        for cycle, value, swapped, taken_ps in segment.out_shift:
            first = self._first_sample(cycle)
            shift[first:] = value
            swap[first:] = bool(swapped)
            if previous is not None and (value, swapped) != previous:
                low, high = self._write_window(segment, taken_ps)
                if not low <= first <= high + 1:
                    self.hazards.append(f"cycle {cycle}: OUT_SHIFT written outside the window of its beat")
                if np.any(b_i[low:high + 1]) or np.any(b_q[low:high + 1]):
                    segment.skips.append((low, high, previous, (value, swapped)))
            previous = (value, swapped)
        out_i = np.zeros(count, dtype=np.int64)
        out_q = np.zeros(count, dtype=np.int64)
        for value in np.unique(shift):
            mask = shift == value
            out_i[mask] = output_stage(b_i[mask], int(value))
            out_q[mask] = output_stage(b_q[mask], int(value))
        return np.where(swap, out_q, out_i), np.where(swap, out_i, out_q)


def simulate(stimulus, corner="nominal", coefficients=None, core_period_ps=7142):
    model = Model(stimulus, CORNERS[corner] if isinstance(corner, str) else corner, coefficients, core_period_ps)
    model.run()
    results = []
    for segment in model.segments:
        out = model.composite(segment)
        results.append((segment, out))
    return model, results


# Output files

def time_ns(ps):
    return f"{ps // 1000}.{ps % 1000:03d}"


def write_expect(path, model, results, comments=()):
    lines = ["# Generated by model/scenarios.py, do not edit."]
    lines += [f"# {c}" for c in comments]
    for segment, out in results:
        lines.append(f"segment {time_ns(segment.start_ps)}")
        lines += [f"skip {first} {last}" for first, last, _, _ in segment.skips]
        if len(out) == 0:
            continue
        out_i, out_q = out
        # inside a window, the sample under the settings before and after the write
        windows = {n: (before, after) for first, last, before, after in segment.skips for n in range(first, last + 1)}
        for n in range(len(out_i)):
            if n in windows:
                b_i, b_q = (b[n:n + 1] for b in segment.composite_b)
                pairs = [output_pair(b_i, b_q, shift, swap) for shift, swap in windows[n]]
                lines.append(f"either {n} " + " ".join(f"{int(i[0])} {int(q[0])}" for i, q in pairs))
            else:
                lines.append(f"n {n} {int(out_i[n])} {int(out_q[n])}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_bursts(path, model):
    lines = ["# Generated by model/scenarios.py, do not edit.",
             "# tag due_cycle release_cycle read_cycle delay first_sample outcome (-1 where it does not apply)"]
    current = None
    for entry in model.entries:
        if entry.outcome in ("emptied", "disarmed", ""):
            lines.append(f"# entry {entry.order} tag {entry.tag} start {entry.start}: {entry.outcome or 'never armed'}")
            continue
        if entry.segment != current:
            current = entry.segment
            lines.append(f"# segment {current}")
        read = entry.release + 2 if entry.outcome in ("sent", "starved", "underflow") else -1
        lines.append(f"{entry.tag} {entry.due} {entry.release} {read} {entry.delay} {entry.first_sample} {entry.outcome}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run a stimulus file through the reference model.")
    parser.add_argument("stim", type=pathlib.Path)
    parser.add_argument("--corner", default="nominal", choices=sorted(CORNERS))
    parser.add_argument("--expect", type=pathlib.Path)
    parser.add_argument("--bursts", type=pathlib.Path)
    args = parser.parse_args()
    model, results = simulate(read_stimulus(args.stim), args.corner)
    if args.expect:
        write_expect(args.expect, model, results)
    if args.bursts:
        write_bursts(args.bursts, model)
    for hazard in model.hazards:
        print("hazard:", hazard, file=sys.stderr)
    return 1 if model.hazards else 0


if __name__ == "__main__":
    sys.exit(main())
