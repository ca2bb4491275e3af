"""Cascade lane: integral image by line sums, normalizer and cascade walk over one band."""

from math import isqrt

N_WIN = 2
BAND_WIDTH = 23 + N_WIN
WINDOW = 24
MODULUS = 1 << 18
VERDICT_LATENCY = 11
FAIL_LIVE_ISSUES = 8    # issue cycles a failing window still counts after its stage's last rectangle
ROW_OVERHEAD = 2
WEIGHTS = (-1, 1, 2, 3)


# CASCADE WORD
class Feature:
    def __init__(self, rects, threshold, leaf_left, leaf_right, stage_end=False, last=False, stage_threshold=0):
        self.rects = list(rects)  # (x, y, w, h, weight)
        self.threshold = threshold
        self.leaf_left = leaf_left
        self.leaf_right = leaf_right
        self.stage_end = stage_end
        self.last = last
        self.stage_threshold = stage_threshold

    def check(self):
        assert len(self.rects) in (2, 3)
        for x, y, w, h, weight in self.rects:
            assert 0 <= x <= 23 and 0 <= y <= 23 and 1 <= w and 1 <= h
            assert x + w <= 24 and y + h <= 24 and weight in WEIGHTS
        assert -2048 <= self.leaf_left < 2048 and -2048 <= self.leaf_right < 2048
        assert -32768 <= self.threshold < 32768 and -32768 <= self.stage_threshold < 32768
        assert self.stage_end or not self.last


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_rect(rect):
    x, y, w, h, weight = rect
    return x | y << 5 | w << 10 | h << 15 | WEIGHTS.index(weight) << 20


def unpack_rect(field):
    return (field & 31, field >> 5 & 31, field >> 10 & 31, field >> 15 & 31, WEIGHTS[field >> 20 & 3])


def pack_word(feature):
    feature.check()
    word = 0
    for index, rect in enumerate(feature.rects):
        word |= pack_rect(rect) << (22 * index)
    word |= (len(feature.rects) == 3) << 66
    word |= feature.stage_end << 67
    word |= feature.last << 68
    word |= signed_field(feature.leaf_left, 12) << 72
    word |= signed_field(feature.leaf_right, 12) << 84
    word |= signed_field(feature.threshold, 16) << 96
    if feature.stage_end:
        word |= signed_field(feature.stage_threshold, 16) << 112
    return word


def unpack_word(word):
    count = 3 if word >> 66 & 1 else 2
    rects = [unpack_rect(word >> (22 * index) & 0x3FFFFF) for index in range(count)]
    stage_end = bool(word >> 67 & 1)
    return Feature(rects, from_field(word >> 96, 16), from_field(word >> 72, 12), from_field(word >> 84, 12),
                   stage_end, bool(word >> 68 & 1) and stage_end, from_field(word >> 112, 16) if stage_end else 0)


def cascade_program(words):
    """Decoded words up to and including the last stage's end."""
    program = []
    for word in words:
        feature = unpack_word(word)
        program.append(feature)
        if feature.stage_end and feature.last:
            return program
    raise ValueError("cascade has no last stage")


# INTEGRAL IMAGE
# Line sums as in Hardware Architecture for Object Detection Based on
# AdaBoost Algorithm, section 2.2.
def integral_rows(pixels):
    width = len(pixels[0])
    rows = [[0] * (width + 1)]
    for line in pixels:
        above = rows[-1]
        row = [0] * (width + 1)
        running = 0
        for c in range(width):
            running += line[c]
            row[c + 1] = (above[c + 1] + running) % MODULUS
        rows.append(row)
    return rows


def square_sums(pixels, window_count):
    """SQ of every window, [window row][window], from sliding 24-row sums."""
    line_sums = []
    for line in pixels:
        squares = [p * p for p in line]
        line_sums.append([sum(squares[i:i + WINDOW]) for i in range(window_count)])
    result = []
    running = [0] * window_count
    for r, sums in enumerate(line_sums):
        for i in range(window_count):
            running[i] += sums[i]
            if r >= WINDOW:
                running[i] -= line_sums[r - WINDOW][i]
        if r >= WINDOW - 1:
            result.append(list(running))
    return result


def corner_sum(rows, top, left, width, height):
    return (rows[top + height][left + width] - rows[top][left + width]
            - rows[top + height][left] + rows[top][left]) % MODULUS


def normalizer(rows, squares, w, i, norm_floor):
    total = corner_sum(rows, w, i, WINDOW, WINDOW)
    variance = 576 * squares[w][i] - total * total
    assert 0 <= variance < 1 << 33
    return max(isqrt(variance), norm_floor)


# CASCADE WALK
def feature_sum(rows, feature, w, i):
    return sum(weight * corner_sum(rows, w + y, i + x, width, height)
               for x, y, width, height, weight in feature.rects)


class BandResult:
    def __init__(self):
        self.hits = []
        self.row_cycles = []
        self.live_slots = 0
        self.dead_slots = 0
        self.stages_passed = []


def run_band(pixels, level, x0, y0, mask, program, norm_floor):
    """Hits (level, x, y) in link order, with the walk counts used for the cycle estimate."""
    rows_count = len(pixels)
    assert rows_count >= WINDOW and all(len(line) == BAND_WIDTH for line in pixels)
    rows = integral_rows(pixels)
    squares = square_sums(pixels, N_WIN)
    ends = []
    count = 0
    for feature in program:
        count += len(feature.rects)
        ends.append(count)
    total_rects = count

    result = BandResult()
    for w in range(rows_count - WINDOW + 1):
        live = [bool(mask >> i & 1) for i in range(N_WIN)]
        norms = [normalizer(rows, squares, w, i, norm_floor) if live[i] else 0 for i in range(N_WIN)]
        finish = [0] * N_WIN
        passed = [False] * N_WIN
        stage_sum = [0] * N_WIN
        stage = 0
        for index, feature in enumerate(program):
            if not any(live):
                break
            for i in range(N_WIN):
                if not live[i]:
                    continue
                value = feature_sum(rows, feature, w, i)
                assert -(1 << 21) <= value < 1 << 21
                left = value * 4096 < feature.threshold * norms[i]
                stage_sum[i] += feature.leaf_left if left else feature.leaf_right
                if feature.stage_end:
                    if stage_sum[i] < feature.stage_threshold:
                        live[i] = False
                        finish[i] = ends[index]
                        result.stages_passed.append(stage)
                    elif feature.last:
                        live[i] = False
                        passed[i] = True
                        finish[i] = ends[index]
                        result.stages_passed.append(stage + 1)
                    stage_sum[i] = 0
            if feature.stage_end:
                stage += 1

        # walk counts
        evaluated = [i for i in range(N_WIN) if mask >> i & 1]
        row_end = max(finish[i] for i in evaluated)
        issued = min(row_end + VERDICT_LATENCY, total_rects)
        result.row_cycles.append(row_end + VERDICT_LATENCY + ROW_OVERHEAD)
        # A failing window counts until its verdict reaches the sequencer.
        # Grants that stall the walker are not modelled, so this is an estimate.
        live_slots = sum(min(finish[i] + FAIL_LIVE_ISSUES, issued) for i in evaluated)
        result.live_slots += live_slots
        result.dead_slots += N_WIN * issued - live_slots
        for i in range(N_WIN):
            if passed[i]:
                result.hits.append((level, x0 + i, y0 + w))
    return result
