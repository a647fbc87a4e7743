#!/usr/bin/env python3
"""Write the coefficient scene: distinct darks and gains and a frame whose results show each of them."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import hsd_model as model

PREFIX = "coefficient_scene"
PEAK_MIN = 400
INDEX = 0x0B6D
BLOCKS = 1


def coefficients():
    """64 darks and 64 gains, each value used once, none at its reset value."""
    rng = random.Random(31)
    dark_steps = list(range(64))
    gain_steps = list(range(64))
    rng.shuffle(dark_steps)
    rng.shuffle(gain_steps)
    dark = [[40 + 29 * dark_steps[16 * lane + band] for band in range(16)] for lane in range(4)]
    gain = [[round(192 * 1.022 ** gain_steps[16 * lane + band]) for band in range(16)] for lane in range(4)]
    every_dark = [value for row in dark for value in row]
    every_gain = [value for row in gain for value in row]
    assert len(set(every_dark)) == 64 and 0 not in every_dark
    assert len(set(every_gain)) == 64 and 0x100 not in every_gain
    return dark, gain


def scene(coefficient_set):
    """Two peaks about seven bands apart, the lower one sweeping from band 0.5 to 7.5 and back along each lane."""
    rng = random.Random(17)
    dark, gain = coefficient_set
    frame = []
    for y in range(16 * BLOCKS):
        row = []
        strip = y // 4
        for x in range(model.ROW_WIDTH):
            lane = x // model.LANE_WIDTH
            column = (x % model.LANE_WIDTH) // 4
            b = model.band_of(y, x)
            phase = ((column + 37 * strip) % model.LANE_COLUMNS) / model.LANE_COLUMNS
            sweep = (1 - math.cos(2 * math.pi * phase)) / 2
            centre0 = 0.55 + 7.0 * sweep
            centre1 = centre0 + 6.9 + 0.5 * math.sin(2 * math.pi * (column + 11 * lane) / 41)
            amplitude1 = 1100 + 300 * math.sin(2 * math.pi * (column + 5 * strip) / 29)
            light = gen_cases.two_peak_light(y, x, b, centre0, centre1, 1450, amplitude1, 1.15, 1.05, 110)
            light += rng.gauss(0, 6)
            row.append(gen_cases.raw_pixel(light, dark[lane][b], gain[lane][b]))
        frame.append(row)
    return frame


def changes_results(frame, config, stacks, peaks, lane, table, band, value):
    """Whether a lane's points, or column 0 of its east neighbour, change when one coefficient takes value."""
    kept = table[lane][band]
    table[lane][band] = value
    try:
        own = model.lane_stacks(frame, lane, config)
    finally:
        table[lane][band] = kept
    west = stacks[lane - 1] if lane > 0 else None
    for strip in range(len(frame) // 4):
        for column in range(model.LANE_COLUMNS):
            values = model.co_register(*model.corner_stacks(own, west, strip, column))
            if model.peak_fit(values, PEAK_MIN) != peaks[strip][lane][column]:
                return True
        if lane < 3:
            values = model.co_register(*model.corner_stacks(stacks[lane + 1], own, strip, 0))
            if model.peak_fit(values, PEAK_MIN) != peaks[strip][lane + 1][0]:
                return True
    return False


def check_sensitivity(frame, config):
    """Coefficients that leave every result as it is when set to another value of their kind or one step off."""
    stacks = [model.lane_stacks(frame, lane, config) for lane in range(4)]
    peaks = model.frame_peaks(frame, config)
    missed = []
    for kind, table in (("dark", config.dark), ("gain", config.gain)):
        values = sorted({value for row in table for value in row})
        for lane in range(4):
            for band in range(16):
                own = table[lane][band]
                for value in [value for value in values if value != own] + [own - 1, own + 1]:
                    if not changes_results(frame, config, stacks, peaks, lane, table, band, value):
                        missed.append((kind, lane, band, own, value))
    return missed


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// made by model/gen_coefficient_scene.py, do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "..", "tests", "cases"))
    parser.add_argument("--skip-check", action="store_true", help="leave out the sensitivity check (minutes)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    dark, gain = coefficients()
    config = model.Config(dark, gain, PEAK_MIN, INDEX, BLOCKS)
    frame = scene((dark, gain))
    calibration = gen_cases.calibration_table()

    if not args.skip_check:
        missed = check_sensitivity(frame, config)
        for kind, lane, band, own, value in missed[:20]:
            print("no result changes with %s[%d][%d] = %d instead of %d" % (kind.upper(), lane, band, value, own))
        if missed:
            sys.exit("%d coefficient values leave the results as they are" % len(missed))
        print("every coefficient changes a result when it takes any other value of its kind or is one step off")

    # Pixels, one line per clk_core cycle: tap 3 to tap 0
    lines = []
    for y in range(len(frame)):
        for x in range(model.LANE_WIDTH):
            word = 0
            for lane in range(4):
                word |= frame[y][lane * model.LANE_WIDTH + x] << (12 * lane)
            lines.append("%012x" % word)
    write_lines(os.path.join(args.out, PREFIX + "_pixels.hex"), lines)

    # Coefficients, DARK then GAIN, lane by lane, band by band
    lines = ["%04x" % dark[lane][band] for lane in range(4) for band in range(16)]
    lines += ["%04x" % gain[lane][band] for lane in range(4) for band in range(16)]
    write_lines(os.path.join(args.out, PREFIX + "_coefficients.hex"), lines)

    # PEAK_MIN, INDEX, BLOCKS
    write_lines(os.path.join(args.out, PREFIX + "_config.hex"), ["%04x%04x%02x" % (PEAK_MIN, INDEX, BLOCKS)])

    words = model.decode_frame(frame, config, calibration)
    write_lines(os.path.join(args.out, PREFIX + "_expected.hex"), ["%016x" % word for word in words])

    # Calibration entries that the results read, closed by address FFFF
    used = model.used_positions(frame, config)
    lines = ["%04x%08x" % (address, calibration[address]) for address in sorted(used)]
    lines.append("%04x%08x" % (gen_cases.SENTINEL, 0))
    write_lines(os.path.join(args.out, PREFIX + "_calibration.hex"), lines)

    found = sum(1 for word in words if (word >> 61) & 3 == 3)
    print("%d words, %d with both peaks, %d calibration entries" % (len(words), found, len(used)))


if __name__ == "__main__":
    main()
