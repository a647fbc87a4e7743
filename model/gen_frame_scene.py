#!/usr/bin/env python3
"""Write the frame scene: random frame units, the frames that the frame testbench decodes, and their results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import hsd_model as model

PREFIX = "frame_scene"
UNITS = 6
UNIT_ROWS = 16
DIFFERENT_WORDS_MIN = 200

# PEAK_MIN, INDEX
RUN = (300, 0x1C00)
SETTINGS_OLD = (50, 0x2345)
SETTINGS_NEW = (3500, 0x0B1C)
SETTINGS_BETWEEN = (2400, 0x1800)
SETTINGS_AFTER = (3300, 0x0C00)
SETTINGS_BEFORE = (2800, 0x3000)

# First unit, BLOCKS, settings. The testbench names these entries by number.
FRAMES = [
    (0, 1, RUN),
    (1, 1, RUN),
    (2, 1, RUN),
    (0, 2, RUN),
    (2, 2, RUN),
    (0, 1, SETTINGS_OLD),
    (1, 1, SETTINGS_OLD),
    (2, 2, SETTINGS_NEW),
    (3, 1, SETTINGS_BETWEEN),
    (4, 1, SETTINGS_BETWEEN),
    (4, 2, SETTINGS_AFTER),
    (5, 1, SETTINGS_BEFORE),
]

# Entries whose lane 0 results the lane testbench checks
LANE_FRAMES = [0, 1, 2]


def coefficients():
    rng = random.Random(61)
    dark = [[rng.randrange(0, 150) for _ in range(16)] for _ in range(4)]
    gain = [[rng.randrange(0x0E0, 0x180) for _ in range(16)] for _ in range(4)]
    return dark, gain


def units():
    """Random pixels, so that a row taken from another place or frame changes most results."""
    frames = []
    for unit in range(UNITS):
        rng = random.Random(700 + unit)
        frames.append([[rng.randrange(0, 4096) for _ in range(model.ROW_WIDTH)] for _ in range(UNIT_ROWS)])
    return frames


def frame_rows(unit_frames, first, blocks):
    rows = []
    for unit in range(first, first + blocks):
        rows += unit_frames[unit]
    return rows


def make_config(dark, gain, settings, blocks):
    peak_min, index = settings
    return model.Config(dark, gain, peak_min, index, blocks)


def check_settings(unit_frames, dark, gain, calibration):
    """Each setting that the settings run writes after ENABLE must change many words of the run that it must
    not reach."""
    pairs = [(5, SETTINGS_NEW), (8, SETTINGS_AFTER)]
    for entry, later in pairs:
        first, blocks, settings = FRAMES[entry]
        frame = frame_rows(unit_frames, first, blocks)
        words = model.decode_frame(frame, make_config(dark, gain, settings, blocks), calibration)
        for name, changed in (("PEAK_MIN", (later[0], settings[1])), ("INDEX", (settings[0], later[1]))):
            other = model.decode_frame(frame, make_config(dark, gain, changed, blocks), calibration)
            different = sum(1 for a, b in zip(words, other) if a != b)
            print("entry %d: %s of 0x%04x changes %d of %d words" % (entry, name, changed[0 if name == "PEAK_MIN" else 1],
                                                                   different, len(words)))
            if different < DIFFERENT_WORDS_MIN:
                sys.exit("entry %d: %s changes too few words" % (entry, name))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// made by model/gen_frame_scene.py, do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    dark, gain = coefficients()
    unit_frames = units()
    calibration = gen_cases.calibration_table()
    check_settings(unit_frames, dark, gain, calibration)

    # Pixels, one line per clk_core cycle: tap 3 to tap 0
    lines = []
    for frame in unit_frames:
        for row in frame:
            for x in range(model.LANE_WIDTH):
                word = 0
                for lane in range(4):
                    word |= row[lane * model.LANE_WIDTH + x] << (12 * lane)
                lines.append("%012x" % word)
    write_lines(os.path.join(args.out, PREFIX + "_pixels.hex"), lines)

    # Coefficients, DARK then GAIN, lane by lane, band by band
    lines = ["%04x" % dark[lane][band] for lane in range(4) for band in range(16)]
    lines += ["%04x" % gain[lane][band] for lane in range(4) for band in range(16)]
    write_lines(os.path.join(args.out, PREFIX + "_coefficients.hex"), lines)

    # Entries: first unit, BLOCKS, offset of the first word, PEAK_MIN, INDEX
    expected = []
    table = []
    lane_lines = []
    used = set()
    for entry, (first, blocks, settings) in enumerate(FRAMES):
        frame = frame_rows(unit_frames, first, blocks)
        config = make_config(dark, gain, settings, blocks)
        table.append("%02x%02x%06x%04x%04x" % (first, blocks, len(expected), settings[0], settings[1]))
        expected += ["%016x" % word for word in model.decode_frame(frame, config, calibration)]
        used |= model.used_positions(frame, config)
        if entry in LANE_FRAMES:
            for strip_peaks in model.frame_peaks(frame, config):
                for found0, position0, found1, position1 in strip_peaks[0]:
                    lane_lines.append("%06x" % ((int(found0) << 21) | (int(found1) << 20) | (position0 << 10)
                                                | position1))
    write_lines(os.path.join(args.out, PREFIX + "_frames.hex"), table)
    write_lines(os.path.join(args.out, PREFIX + "_expected.hex"), expected)
    write_lines(os.path.join(args.out, PREFIX + "_lane.hex"), lane_lines)

    # Calibration entries that the results read, closed by address FFFF
    lines = ["%04x%08x" % (address, calibration[address]) for address in sorted(used)]
    lines.append("%04x%08x" % (gen_cases.SENTINEL, 0))
    write_lines(os.path.join(args.out, PREFIX + "_calibration.hex"), lines)

    print("%d units, %d entries, %d words, %d calibration entries" % (UNITS, len(FRAMES), len(expected), len(used)))


if __name__ == "__main__":
    main()
