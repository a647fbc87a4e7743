"""Bit-exact reference model of the Nisava-HSD decoder datapath."""

LANES = 4
BANDS = 16
LANE_COLUMNS = 128
LANE_WIDTH = 512
ROW_WIDTH = LANES * LANE_WIDTH


class Config:
    """Decoder settings that one frame is decoded with."""

    def __init__(self, dark, gain, peak_min=0, index=0x1000, blocks=1):
        self.dark = [list(row) for row in dark]
        self.gain = [list(row) for row in gain]
        self.peak_min = peak_min
        self.index = index
        self.blocks = blocks


def default_config():
    return Config([[0] * BANDS for _ in range(LANES)],
                  [[0x100] * BANDS for _ in range(LANES)])


def band_of(row, column):
    return 4 * (row % 4) + (column % 4)


def correct(pixel, dark, gain):
    level = max(pixel - dark, 0)
    return min(65535, (level * gain) >> 8)


def lane_stacks(frame, lane, config):
    """Corrected stacks of one lane, indexed [strip][lane column][band]."""
    strips = len(frame) // 4
    stacks = [[[0] * BANDS for _ in range(LANE_COLUMNS)] for _ in range(strips)]
    dark = config.dark[lane]
    gain = config.gain[lane]
    for y, pixels in enumerate(frame):
        strip = y // 4
        r = y % 4
        base = lane * LANE_WIDTH
        for x in range(LANE_WIDTH):
            j = x % 4
            b = 4 * r + j
            stacks[strip][x // 4][b] = correct(pixels[base + x], dark[b], gain[b])
    return stacks


def co_register(upper_left, upper_right, lower_left, lower_right):
    values = []
    for b in range(BANDS):
        r = b // 4
        j = b % 4
        weight_row = 7 - 2 * r
        weight_column = 7 - 2 * j
        upper = (8 - weight_column) * upper_left[b] + weight_column * upper_right[b]
        lower = (8 - weight_column) * lower_left[b] + weight_column * lower_right[b]
        values.append(((8 - weight_row) * upper + weight_row * lower + 32) >> 6)
    return values


def corner_stacks(stacks, west_stacks, strip, column):
    """UL, UR, DL, DR of point (strip, column) with the edge and first-strip rules."""
    lower_right = stacks[strip][column]
    upper_right = stacks[strip - 1][column] if strip > 0 else None
    if column > 0:
        lower_left = stacks[strip][column - 1]
        upper_left = stacks[strip - 1][column - 1] if strip > 0 else None
    elif west_stacks is not None:
        lower_left = west_stacks[strip][LANE_COLUMNS - 1]
        upper_left = west_stacks[strip - 1][LANE_COLUMNS - 1] if strip > 0 else None
    else:
        lower_left = lower_right
        upper_left = upper_right
    if strip == 0:
        upper_left = lower_left
        upper_right = lower_right
    return upper_left, upper_right, lower_left, lower_right


def local_maxima(values, peak_min):
    found = []
    for i in range(1, BANDS - 1):
        if values[i] > values[i - 1] and values[i] >= values[i + 1] and values[i] >= peak_min:
            found.append(i)
    return found


def fit_position(values, band):
    below = values[band - 1]
    middle = values[band]
    above = values[band + 1]
    denominator = 2 * middle - below - above
    numerator = abs(above - below)
    offset = (32 * numerator) // denominator
    if above >= below:
        return 64 * band + offset
    return 64 * band - offset


def peak_fit(values, peak_min):
    """Return (found0, position0, found1, position1), lower band first."""
    maxima = local_maxima(values, peak_min)
    strongest = sorted(maxima, key=lambda band: (-values[band], band))[:2]
    strongest.sort()
    positions = [fit_position(values, band) for band in strongest]
    found = [True] * len(positions)
    while len(positions) < 2:
        positions.append(0)
        found.append(False)
    return found[0], positions[0], found[1], positions[1]


def result_word(first, peaks, calibration, index):
    found0, position0, found1, position1 = peaks
    height0 = calibration[position0] & 0xFFFFF if found0 else 0
    height1 = calibration[position1] & 0xFFFFF if found1 else 0
    clipped = 0
    thickness = 0
    if found0 and found1:
        thickness = (abs(height1 - height0) * index) >> 12
        if thickness > 0xFFFFF:
            thickness = 0xFFFFF
            clipped = 1
    return ((first << 63) | (int(found0) << 62) | (int(found1) << 61) | (clipped << 60)
            | (height0 << 40) | (height1 << 20) | thickness)


def frame_peaks(frame, config):
    """Peak fit of every point, indexed [strip][lane][lane column]."""
    assert len(frame) == 16 * config.blocks
    stacks = [lane_stacks(frame, lane, config) for lane in range(LANES)]
    strips = len(frame) // 4
    peaks = []
    for strip in range(strips):
        strip_peaks = []
        for lane in range(LANES):
            west = stacks[lane - 1] if lane > 0 else None
            lane_peaks = []
            for column in range(LANE_COLUMNS):
                corners = corner_stacks(stacks[lane], west, strip, column)
                values = co_register(*corners)
                lane_peaks.append(peak_fit(values, config.peak_min))
            strip_peaks.append(lane_peaks)
        peaks.append(strip_peaks)
    return peaks


def decode_frame(frame, config, calibration):
    """Result words of one frame in output order."""
    peaks = frame_peaks(frame, config)
    words = []
    for strip, strip_peaks in enumerate(peaks):
        for column in range(LANE_COLUMNS):
            for lane in range(LANES):
                first = int(strip == 0 and column == 0 and lane == 0)
                words.append(result_word(first, strip_peaks[lane][column], calibration, config.index))
    return words


def used_positions(frame, config):
    """Calibration addresses that the frame's results read."""
    positions = set()
    for strip_peaks in frame_peaks(frame, config):
        for lane_peaks in strip_peaks:
            for found0, position0, found1, position1 in lane_peaks:
                if found0:
                    positions.add(position0)
                if found1:
                    positions.add(position1)
    return positions
