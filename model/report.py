#!/usr/bin/env python3
"""Prints the channel map and the image levels of both synthesizer stages."""

import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse

import numpy as np

import filters

OCCUPIED_MHZ = filters.SYMBOL_RATE_MHZ * (1 + filters.ROLL_OFF) / 2


def channel_centre(tag):
    """Centre of a tag on the composite, in MHz.

    A slot's offset folds into its group's sub-band (-8.75 to 8.75 MHz at
    17.5 MS/s) before the second stage moves the group to 17.5 g, so slots 2
    and 3 sit below the group centre.
    """
    group, slot = tag >> 2, tag & 3
    offset = ((4.375 * slot + 2.1875 + 8.75) % 17.5) - 8.75
    return ((17.5 * group + offset + 35) % 70) - 35


def response_power(taps, rate, frequencies):
    n = np.arange(len(taps))
    response = np.exp(-2j * np.pi * np.outer(frequencies / rate, n)) @ taps
    return np.abs(response) ** 2


def image_levels(taps, rate, input_rate, centre):
    """Power of each image of a carrier at `centre` (MHz), relative to the carrier, in dB.

    Image k of a carrier lands on the channel k input rates away, which is
    another carrier's occupied band, so the whole image counts.
    """
    offsets = np.linspace(-OCCUPIED_MHZ, OCCUPIED_MHZ, 2001)
    weight = filters.carrier_psd(offsets)
    wanted = np.sum(weight * response_power(taps, rate, centre + offsets))
    levels = {}
    for k in range(1, int(round(rate / input_rate))):
        image = np.sum(weight * response_power(taps, rate, centre + k * input_rate + offsets))
        levels[k] = 10 * np.log10(image / wanted)
    return levels


def in_band_error(taps, rate, centre):
    """Shape error of a carrier's own band, relative to its power, in dB."""
    offsets = np.linspace(-OCCUPIED_MHZ, OCCUPIED_MHZ, 2001)
    weight = filters.carrier_psd(offsets)
    n = np.arange(len(taps))
    response = np.exp(-2j * np.pi * np.outer((centre + offsets) / rate, n)) @ taps
    response *= np.exp(2j * np.pi * (centre + offsets) / rate * (len(taps) - 1) / 2)
    reference = np.sum(weight * response.real) / np.sum(weight)
    error = np.sum(weight * np.abs(response - reference) ** 2) / np.sum(weight * reference ** 2)
    return 10 * np.log10(error)


def total_db(levels):
    return 10 * np.log10(sum(10 ** (v / 10) for v in levels.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first-stage", type=int, nargs="+", default=[8, 10, 12])
    parser.add_argument("--second-stage", type=int, nargs="+", default=[8, 16, 24, 28])
    args = parser.parse_args()

    print("Channel centres (MHz)")
    print("  tag  group  slot  centre (MHz)")
    for tag in range(16):
        print(f"  {tag:3d}  {tag >> 2:5d}  {tag & 3:4d}  {channel_centre(tag):12.4f}")

    print()
    print("First stage, 4.375 to 17.5 MS/s: images on the other carriers of the group (dB)")
    print("  taps/branch  image +1  image +2  image +3  total  in-band error")
    for taps_per_branch in args.first_stage:
        taps = filters.design_h1(taps_per_branch).astype(float)
        levels = image_levels(taps, filters.SUBBAND_RATE_MHZ, filters.CARRIER_RATE_MHZ, 0.0)
        error = in_band_error(taps, filters.SUBBAND_RATE_MHZ, 0.0)
        print(f"  {taps_per_branch:11d}  {levels[1]:8.1f}  {levels[2]:8.1f}  {levels[3]:8.1f}  "
              f"{total_db(levels):5.1f}  {error:13.1f}")

    print()
    print("Second stage, 17.5 to 70 MS/s: images on the carriers of the other groups (dB)")
    print("  taps/branch  sub-band centre  image +1  image +2  image +3  total  in-band error")
    for stage2_taps in args.second_stage:
        taps = filters.design_h2(stage2_taps).astype(float)
        for centre in (2.1875, 6.5625):
            levels = image_levels(taps, filters.COMPOSITE_RATE_MHZ, filters.SUBBAND_RATE_MHZ, centre)
            error = in_band_error(taps, filters.COMPOSITE_RATE_MHZ, centre)
            print(f"  {stage2_taps:11d}  {centre:15.4f}  {levels[1]:8.1f}  {levels[2]:8.1f}  {levels[3]:8.1f}  "
                  f"{total_db(levels):5.1f}  {error:13.1f}")


if __name__ == "__main__":
    main()
