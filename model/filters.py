"""Fixed filters of the bank: root-Nyquist pulse, first and second stage prototypes."""

import numpy as np

CORE_MHZ = 140.0
CARRIER_RATE_MHZ = CORE_MHZ / 32
SUBBAND_RATE_MHZ = 4 * CARRIER_RATE_MHZ
COMPOSITE_RATE_MHZ = 4 * SUBBAND_RATE_MHZ
SYMBOL_RATE_MHZ = 3.0
ROLL_OFF = 0.25

PHASES = 128
SPANS = 8
PULSE_PEAK = 1 << 14
KAISER_BETA = 2.0
PROTOTYPE_SUM = 4 << 14


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=float) + 0.5).astype(np.int64)


def root_nyquist(t, alpha):
    """Square-root raised cosine at time t in symbols, unity symbol rate."""
    t = np.asarray(t, dtype=float)
    result = np.empty_like(t)
    four_at = 4 * alpha * t
    centre = np.isclose(t, 0.0)
    corner = np.isclose(np.abs(four_at), 1.0)
    regular = ~(centre | corner)
    tr = t[regular]
    result[regular] = (np.sin(np.pi * tr * (1 - alpha)) + 4 * alpha * tr * np.cos(np.pi * tr * (1 + alpha))) \
        / (np.pi * tr * (1 - (4 * alpha * tr) ** 2))
    result[centre] = 1 - alpha + 4 * alpha / np.pi
    result[corner] = alpha / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * alpha))
                                            + (1 - 2 / np.pi) * np.cos(np.pi / (4 * alpha)))
    return result


def root_nyquist_psd(f, alpha=ROLL_OFF):
    """Power spectrum of the root-Nyquist pulse, f in units of the symbol rate."""
    f = np.abs(np.asarray(f, dtype=float))
    low = (1 - alpha) / 2
    high = (1 + alpha) / 2
    psd = np.zeros_like(f)
    psd[f <= low] = 1.0
    taper = (f > low) & (f < high)
    psd[taper] = 0.5 * (1 + np.cos(np.pi / alpha * (f[taper] - low)))
    return psd


def pulse_taps(alpha=ROLL_OFF, peak=PULSE_PEAK):
    """Resampler pulse on 128 phases over 8 symbol spans, index 128 k + p.

    The pulse is scaled to unity peak, the transmitter scale factor of Harris,
    Multirate Signal Processing for Communication Systems, section 4.3, and
    then by PULSE_PEAK. A Kaiser window (beta 2) over the 8 spans trades a
    little intersymbol interference (-35 dB) for less leakage into the next
    channel (-52 dB). Both ends are set to 0, because the hardware takes the
    entry at +4 symbols as 0.
    """
    index = np.arange(SPANS * PHASES + 1)
    t = index / PHASES - SPANS / 2
    window = np.kaiser(len(index), KAISER_BETA)
    pulse = root_nyquist(t, alpha) * window / root_nyquist(np.array([0.0]), alpha)[0]
    taps = round_half_up(peak * pulse)
    taps[0] = 0
    taps[-1] = 0
    return taps


def coefficient_words(pulse):
    """256 coefficient words of 64 bits, word 2 p + h holding taps 4 h to 4 h + 3 of phase p.

    Phase p, tap k is pulse entry 128 k + p, the polyphase partition of Harris,
    Multirate Signal Processing for Communication Systems, section 7.2.1.
    """
    words = []
    for phase in range(PHASES):
        for half in range(2):
            word = 0
            for k in range(4):
                tap = int(pulse[PHASES * (4 * half + k) + phase])
                word |= (tap & 0xFFFF) << (16 * k)
            words.append(word)
    return words


def _cosine_basis(frequencies, length):
    half = length // 2
    n = np.arange(half) + 0.5
    return 2 * np.cos(2 * np.pi * np.outer(frequencies, n))


def weighted_least_squares(length, frequencies, desired, weight):
    """Even-length symmetric FIR minimising sum weight |H - desired|^2 on the grid."""
    basis = _cosine_basis(frequencies, length)
    root = np.sqrt(weight)
    half, *_ = np.linalg.lstsq(basis * root[:, None], desired * root, rcond=None)
    return np.concatenate([half[::-1], half])


def fix_branch_sums(taps, paths=4):
    """Round a symmetric prototype and make each branch sum to PROTOTYPE_SUM / paths.

    The largest tap of each branch and its mirror take the rounding error, so
    symmetry is kept and a constant input leaves no image tone.
    """
    length = len(taps)
    scaled = taps * PROTOTYPE_SUM / np.sum(taps)
    rounded = round_half_up(scaled)
    target = PROTOTYPE_SUM // paths
    for branch in range(paths // 2):
        members = np.arange(branch, length, paths)
        largest = members[np.argmax(np.abs(scaled[members]))]
        error = target - int(np.sum(rounded[members]))
        rounded[largest] += error
        rounded[length - 1 - largest] += error
    assert np.array_equal(rounded, rounded[::-1])
    assert int(np.sum(rounded)) == PROTOTYPE_SUM
    for branch in range(paths):
        assert int(np.sum(rounded[branch::paths])) == target
    return rounded


def _design_prototype(taps_per_branch, rate, input_rate, input_psd):
    length = 4 * taps_per_branch
    frequencies = np.linspace(0, 0.5, 4096)
    mhz = frequencies * rate
    folded = np.zeros_like(mhz)
    for image in range(-4, 5):
        folded += input_psd(mhz - image * input_rate)
    desired = (np.abs(mhz) < input_rate / 2).astype(float)
    # The weight is the input spectrum with its images, so the error counts where carrier power
    # lands. The floor keeps the response bounded in the gaps between carriers.
    weight = folded + 1e-3
    return fix_branch_sums(weighted_least_squares(length, frequencies, desired, weight))


def carrier_psd(offset_mhz):
    return root_nyquist_psd(np.asarray(offset_mhz) / SYMBOL_RATE_MHZ)


def subband_psd(offset_mhz):
    offset_mhz = np.asarray(offset_mhz, dtype=float)
    total = np.zeros_like(offset_mhz)
    for centre in (-6.5625, -2.1875, 2.1875, 6.5625):
        total += carrier_psd(offset_mhz - centre)
    return total


def design_h1(taps_per_branch):
    """First stage, 4.375 to 17.5 MS/s, weighted by the carrier spectrum and its images."""
    return _design_prototype(taps_per_branch, SUBBAND_RATE_MHZ, CARRIER_RATE_MHZ, carrier_psd)


def design_h2(stage2_taps):
    """Second stage, 17.5 to 70 MS/s, weighted by the rotated sub-band spectrum and its images."""
    return _design_prototype(stage2_taps, COMPOSITE_RATE_MHZ, SUBBAND_RATE_MHZ, subband_psd)


def sine_quarter():
    return round_half_up(32767 * np.sin(2 * np.pi * np.arange(257) / 1024))
