#!/usr/bin/env python3
"""Write the edge ring scene: a frame whose results show every bit of every edge ring word, stuck at 0 or at 1."""

import argparse
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import hsd_model as model

PREFIX = "edge_ring_scene"
PEAK_MIN = 0x0C35
INDEX = 0x0A3D
BLOCKS = 4
LAST_COLUMN = model.LANE_COLUMNS - 1
TRIES = 200
STRIDE = 1031

# Column-0 point of every odd strip in lanes 1 to 3. Its ring words (UL and DL) are all ones ("full") or all zeros
# ("empty"), and its own stacks (UR and DR, strips s - 1 and s) set each band value exactly. The even strips' points
# take what follows. Bands come in groups that share a value, given as (band, offset above that value), and the
# values fall from group to group. A stuck ring bit then makes a band a local maximum, or moves or removes the
# only one. Odd strip s reads ring slots s - 1 and s, so each slot meets each kind once.
PAIRS_FROM_0 = [[(band, 0), (band + 1, 0)] for band in range(0, 14, 2)]
PAIRS_FROM_1 = [[(band, 0), (band + 1, 0)] for band in range(1, 13, 2)]
PAIRS_FROM_3 = [[(band, 0), (band + 1, 0)] for band in range(3, 15, 2)]
KINDS = [
    ("full", PAIRS_FROM_0 + [[(14, 0), (15, 0)]]),
    ("full", PAIRS_FROM_0 + [[(14, 0), (15, 0)]]),
    ("full", [[(0, 0)]] + PAIRS_FROM_1 + [[(13, 0), (14, 1), (15, 0)]]),
    ("full", [[(0, 0)]] + PAIRS_FROM_1 + [[(13, 0), (14, 1), (15, 0)]]),
    ("empty", PAIRS_FROM_0[:6] + [[(12, 0), (13, 0), (14, 1), (15, 0)]]),
    ("empty", PAIRS_FROM_0[:6] + [[(12, 0), (13, 0), (14, 1), (15, 0)]]),
    ("empty", [[(0, 0), (1, 1), (2, 0)]] + PAIRS_FROM_3 + [[(15, 0)]]),
    ("empty", [[(0, 0), (1, 1), (2, 0)]] + PAIRS_FROM_3 + [[(15, 0)]]),
]


def coefficients():
    """Darks and gains that take a pixel to 0 at the dark and to 65,535 well below full scale."""
    rng = random.Random(41)
    dark = [[rng.randrange(0, 200) for _ in range(16)] for _ in range(4)]
    gain = [[rng.randrange(0x1400, 0x1C00) for _ in range(16)] for _ in range(4)]
    for lane in range(4):
        for band in range(16):
            assert model.correct(4095, dark[lane][band], gain[lane][band]) == 65535
    return dark, gain


def corner_weights(band):
    """Weights of UL, DL, UR and DR in the corner sum of a band, whose top bits above 6 give the value."""
    r = band // 4
    j = band % 4
    return (1 + 2 * r) * (1 + 2 * j), (7 - 2 * r) * (1 + 2 * j), (1 + 2 * r) * (7 - 2 * j), (7 - 2 * r) * (7 - 2 * j)


def own_pair(low, high, band, own, rng):
    """Raw pixels of UR and DR whose weighted samples add up to a value in low to high, or None."""
    _, _, weight_upper, weight_lower = corner_weights(band)

    # Both weights carry the factor 7 - 2 j
    common = math.gcd(weight_upper, weight_lower)
    if -(-low // common) * common > high:
        return None

    values, pixels = own[band]
    index = rng.randrange(len(values))
    for _ in range(TRIES):
        index = (index + STRIDE) % len(values)
        least = -((weight_upper * values[index] - low) // weight_lower)
        found = bisect.bisect_left(values, least)
        if found < len(values) and weight_upper * values[index] + weight_lower * values[found] <= high:
            return pixels[index], pixels[found]
    return None


def band_pair(level, value, band, own, rng):
    """UR and DR pixels that give a band its value, with the corner sum just above a multiple of 64 for a full
    ring and just below one for an empty ring, so that the smallest step of a stuck ring bit changes the value."""
    weight_ul, weight_dl, _, _ = corner_weights(band)
    step = min(weight_ul, weight_dl)
    ring = 65535 if level == "full" else 0
    low = 64 * value - 32 - (weight_ul + weight_dl) * ring
    if level == "full":
        return own_pair(low, low + step - 1, band, own, rng)
    return own_pair(low + 64 - step, low + 63, band, own, rng)


def seam_point(level, groups, own, rng):
    """Ring pixel and UR and DR pixels per band, group values falling from the top of the ring's range."""
    value = 64900 if level == "full" else 8100
    floor = 57400 if level == "full" else 1000
    pairs = [None] * 16
    for group in groups:
        while True:
            found = []
            for band, offset in group:
                pair = band_pair(level, value + offset, band, own, rng)
                if pair is None:
                    break
                found.append(pair)
            if len(found) == len(group):
                break
            value -= 1
            if value < floor:
                sys.exit("no values for the bands of a %s ring point" % level)
        for (band, _), pair in zip(group, found):
            pairs[band] = pair
    return (4095 if level == "full" else 0), pairs


def background(y, x, b, dark, gain):
    """Two peaks six bands apart, at one of four places that change every 16 lane columns and every block."""
    lane = x // model.LANE_WIDTH
    column = (x % model.LANE_WIDTH) // 4
    centre0 = 2.0 + (column // 16 + y // 16 + lane) % 4
    light = gen_cases.two_peak_light(y, x, b, centre0, centre0 + 6.0, 30000, 22000, 1.2, 1.0, 3000)
    return gen_cases.raw_pixel(light, dark[lane][b], gain[lane][b])


def scene(coefficient_set):
    """Background frame with the seam columns of lanes 1 to 3 and their west neighbours set point by point."""
    dark, gain = coefficient_set
    rng = random.Random(43)
    rows = 16 * BLOCKS
    frame = [[background(y, x, model.band_of(y, x), dark, gain) for x in range(model.ROW_WIDTH)]
             for y in range(rows)]
    for lane in range(1, 4):

        # Each sample value that a band of the lane reaches, with the first pixel that gives it
        own = []
        for band in range(16):
            first = {}
            for pixel in range(4096):
                first.setdefault(model.correct(pixel, dark[lane][band], gain[lane][band]), pixel)
            values = sorted(first)
            own.append((values, [first[value] for value in values]))
        for point in range(rows // 8):
            level, groups = KINDS[point]
            ring_pixel, pairs = seam_point(level, groups, own, rng)
            strip = 2 * point + 1

            # UR and DR in lane column 0, the ring words in the west lane's column 127
            for band in range(16):
                r = band // 4
                j = band % 4
                for upper, pixel in ((1, pairs[band][0]), (0, pairs[band][1])):
                    y = 4 * (strip - upper) + r
                    frame[y][lane * model.LANE_WIDTH + j] = pixel
                    frame[y][(lane - 1) * model.LANE_WIDTH + 4 * LAST_COLUMN + j] = ring_pixel
    return frame


def seam_words(stacks, west, config, calibration, lane):
    """Result words of the column-0 points of a lane, strip by strip."""
    words = []
    for strip in range(len(stacks[lane])):
        values = model.co_register(*model.corner_stacks(stacks[lane], west, strip, 0))
        peaks = model.peak_fit(values, config.peak_min)
        words.append(model.result_word(0, peaks, calibration, config.index))
    return words


def check_ring(frame, config, calibration):
    """Ring bits of lanes 1 to 3 whose stuck value leaves every column-0 word of the lane as it is."""
    stacks = [model.lane_stacks(frame, lane, config) for lane in range(4)]
    missed = []
    for lane in range(1, 4):
        expected = seam_words(stacks, stacks[lane - 1], config, calibration, lane)
        for word in range(16):
            slot = word // 4
            r = word % 4
            for bit in range(64):
                band = 4 * r + bit // 16
                mask = 1 << (bit % 16)
                for stuck in (0, 1):
                    west = []
                    for strip, strip_stacks in enumerate(stacks[lane - 1]):
                        stack = list(strip_stacks[LAST_COLUMN])
                        if strip % 4 == slot:
                            stack[band] = (stack[band] | mask) if stuck else (stack[band] & ~mask)
                        west.append(strip_stacks[:LAST_COLUMN] + [stack])
                    if seam_words(stacks, west, config, calibration, lane) == expected:
                        missed.append((lane, word, bit, stuck))
    return missed


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// made by model/gen_edge_ring_scene.py, do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "..", "tests", "cases"))
    parser.add_argument("--skip-check", action="store_true", help="leave out the stuck-bit check")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    dark, gain = coefficients()
    config = model.Config(dark, gain, PEAK_MIN, INDEX, BLOCKS)
    frame = scene((dark, gain))
    calibration = gen_cases.calibration_table()

    if not args.skip_check:
        missed = check_ring(frame, config, calibration)
        for lane, word, bit, stuck in missed[:20]:
            print("no result changes with u_lane%d.u_edge.g_word[%d].word[%d] stuck at %d" % (lane, word, bit, stuck))
        if missed:
            sys.exit("%d stuck ring bits leave the results as they are" % len(missed))
        print("every bit of every edge ring word in lanes 1 to 3 changes a result when stuck at 0 or at 1")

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
