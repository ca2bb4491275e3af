"""Synthetic Haar cascade, chosen greedily against windows of the project's own scenes."""

import random
from fractions import Fraction
from math import isqrt

import lane
import scene

NORM_FLOOR = 2880
STAGES = 32
STAGE_FEATURES = [2, 3, 3, 4, 4, 4] + [4] * 6 + [5] * 8 + [6] * 12
# Early stages aim at a pass rate rather than the least one, so that plain
# background lives a few stages and the lanes stay busy on it.
STAGE_TARGETS = {0: 0.55, 1: 0.55, 2: 0.55, 3: 0.55}
# Early stages take large cells only, so that windows one pixel apart
# mostly get the same verdict.
EARLY_STAGES = 4
EARLY_AREA = 36
# Its sum is zero in every window, so with threshold 0 it always takes the
# right leaf and shows whether the feature compare is strict.
ZERO_FEATURE = ((4, 4, 16, 16, 2), (4, 4, 16, 16, -1), (4, 4, 16, 16, -1))
ACTIVE_NEGATIVES = 1500
REFILL_BELOW = 300
REFILL_SCAN = 30000


# SAMPLE WINDOWS
class Picture:
    def __init__(self, pixels):
        self.width = len(pixels[0])
        self.height = len(pixels)
        stride = self.width + 1
        self.stride = stride
        self.sums = [0] * (stride * (self.height + 1))
        self.squares = [0] * (stride * (self.height + 1))
        for y, line in enumerate(pixels):
            running = 0
            running_sq = 0
            above = y * stride
            here = above + stride
            for x, p in enumerate(line):
                running += p
                running_sq += p * p
                self.sums[here + x + 1] = self.sums[above + x + 1] + running
                self.squares[here + x + 1] = self.squares[above + x + 1] + running_sq

    def box(self, table, x, y, w, h):
        a = y * self.stride + x
        b = a + h * self.stride
        return table[b + w] - table[a + w] - table[b] + table[a]

    def norm(self, x, y):
        total = self.box(self.sums, x, y, 24, 24)
        return max(isqrt(576 * self.box(self.squares, x, y, 24, 24) - total * total), NORM_FLOOR)


class Samples:
    def __init__(self, windows):
        self.windows = windows  # (picture, x, y)
        self.norms = [picture.norm(x, y) for picture, x, y in windows]

    def values(self, feature):
        out = []
        for (picture, x, y), norm in zip(self.windows, self.norms):
            stride = picture.stride
            sums = picture.sums
            total = 0
            for rx, ry, w, h, weight in feature:
                a = (y + ry) * stride + x + rx
                b = a + h * stride
                total += weight * (sums[b + w] - sums[a + w] - sums[b] + sums[a])
            out.append(total * 4096 // norm)
        return out


# SCENES FOR TRAINING
def face_pictures(rng, count, shifts):
    windows = []
    for _ in range(count):
        k = rng.choice((0, 0, 1, 1, 2))
        scale = float(Fraction(5, 4) ** k)
        size = 24 * scale * (0.93 + 0.14 * rng.random())
        side = int(size * 1.8) + 8
        canvas = scene.background(side, side, rng, texture=0.5 + rng.random(), objects=3)
        x = (side - size) / 2 + rng.random() - 0.5
        y = (side - size) / 2 + rng.random() - 0.5
        face = scene.Face(x, y, size, tone=95 + rng.randrange(70), contrast=0.75 + 0.45 * rng.random())
        scene.draw_faces(canvas, [face], rng)
        levels = scene.pyramid(canvas, side, side, k + 1)
        picture = Picture(levels[k])
        left = int((x + size / 2) / scale - 12 + 0.5)
        top = int((y + size / 2) / scale - 12 + 0.5)
        for dx in shifts:
            for dy in shifts:
                if 0 <= left + dx <= picture.width - 24 and 0 <= top + dy <= picture.height - 24:
                    windows.append((picture, left + dx, top + dy))
    return windows


def background_windows(rng, count):
    windows = []
    for _ in range(count):
        canvas = scene.background(160, 120, rng, texture=0.5 + rng.random(), objects=8)
        for pixels in scene.pyramid(canvas, 160, 120):
            picture = Picture(pixels)
            for y in range(0, picture.height - 23, 2):
                for x in range(0, picture.width - 23, 2):
                    windows.append((picture, x, y))
    rng.shuffle(windows)
    return windows


# FEATURE POOL
def feature_pool(rng, count):
    pool = []
    seen = set()
    while len(pool) < count:
        kind = rng.choice(("h2", "v2", "h3", "v3"))
        parts = 3 if kind.endswith("3") else 2
        if kind[0] == "h":
            w = rng.randrange(2, 24 // parts + 1)
            h = rng.randrange(2, 15)
            x = rng.randrange(0, 24 - parts * w + 1)
            y = rng.randrange(0, 24 - h + 1)
            cells = [(x + n * w, y, w, h) for n in range(parts)]
        else:
            w = rng.randrange(2, 19)
            h = rng.randrange(2, 24 // parts + 1)
            x = rng.randrange(0, 24 - w + 1)
            y = rng.randrange(0, 24 - parts * h + 1)
            cells = [(x, y + n * h, w, h) for n in range(parts)]
        if w * h < 12:
            continue
        weights = (1, -1) if parts == 2 else (-1, 2, -1)
        feature = tuple(cell + (weight,) for cell, weight in zip(cells, weights))
        if feature not in seen:
            seen.add(feature)
            pool.append(feature)
    return pool


# STUMPS
def face_side(positive, negative):
    """Threshold and side that keep every training face, with a margin of a quarter of their spread."""
    ordered = sorted(positive)
    low = ordered[0]
    high = ordered[-1]
    median = ordered[len(ordered) // 2]
    if median >= sum(negative) / max(1, len(negative)):
        return low - (median - low) // 4 - 64, True
    return high + (high - median) // 4 + 65, False


def passes(value, threshold, face_right):
    return value >= threshold if face_right else value < threshold


class Trainer:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.positives = Samples(face_pictures(rng, 90, (-1, 0, 1)))
        self.pool_windows = background_windows(rng, 10)
        self.base = Samples(self.pool_windows[:ACTIVE_NEGATIVES])
        self.scan_at = ACTIVE_NEGATIVES
        self.features = feature_pool(rng, 520)
        self.base_values = [self.base.values(f) for f in self.features]
        self.stumps = [face_side(self.positives.values(f), values) for f, values in zip(self.features, self.base_values)]
        self.active = self.base
        self.active_values = self.base_values
        self.chosen = []

    # Training takes every stage as needing all of its votes.
    def cascade_passes(self, picture, x, y, stages):
        norm = picture.norm(x, y)
        for stage in stages:
            for n in stage:
                total = sum(weight * picture.box(picture.sums, x + rx, y + ry, w, h)
                            for rx, ry, w, h, weight in self.features[n])
                threshold, face_right = self.stumps[n]
                if not passes(total * 4096 // norm, threshold, face_right):
                    return False
        return True

    def refill(self, stages):
        found = []
        scanned = 0
        while len(found) < ACTIVE_NEGATIVES and scanned < REFILL_SCAN and self.scan_at < len(self.pool_windows):
            window = self.pool_windows[self.scan_at]
            self.scan_at += 1
            scanned += 1
            if self.cascade_passes(*window, stages):
                found.append(window)
        if len(found) < 20:
            return False
        self.active = Samples(found)
        self.active_values = [self.active.values(f) for f in self.features]
        return True

    def build(self):
        stages = []
        alive = list(range(len(self.active.windows)))
        used = set()
        for s in range(STAGES):
            if len(alive) < REFILL_BELOW and self.active is not None:
                if self.refill(stages):
                    alive = list(range(len(self.active.windows)))
                else:
                    self.active = None
            stage = []
            survivors = alive
            for slot in range(STAGE_FEATURES[s]):
                remaining = STAGE_FEATURES[s] - slot
                share = len(survivors) / max(1, len(alive))
                best = None
                for n, feature in enumerate(self.features):
                    if n in used or (s == 0 and len(feature) != 2):
                        continue
                    if s < EARLY_STAGES and min(w * h for _, _, w, h, _ in feature) < EARLY_AREA:
                        continue
                    threshold, face_right = self.stumps[n]
                    if self.active is not None and survivors:
                        values = self.active_values[n]
                        kept = [i for i in survivors if passes(values[i], threshold, face_right)]
                        rate = len(kept) / len(survivors)
                    else:
                        values = self.base_values[n]
                        kept = []
                        rate = sum(passes(v, threshold, face_right) for v in values) / len(values)
                    if s in STAGE_TARGETS and self.active is not None:
                        expected = share
                        for _ in range(remaining):
                            expected *= rate
                        score = abs(expected - STAGE_TARGETS[s])
                    else:
                        score = rate
                    if best is None or score < best[0]:
                        best = (score, n, kept, rate)
                score, n, kept, rate = best
                used.add(n)
                stage.append((n, rate))
                if self.active is not None:
                    survivors = kept
            alive = survivors if self.active is not None else []
            stages.append([n for n, _ in stage])
            self.chosen.append(stage)
        return stages

    def words(self):
        features = []
        split = 0
        for s, stage in enumerate(self.chosen):
            # odd stages end on a three-rectangle word where they have one
            ending = 3 if s % 2 else 2
            order = sorted(stage, key=lambda item: len(self.features[item[0]]) == ending)
            stage_features = []
            for position, (n, rate) in enumerate(order):
                threshold, face_right = self.stumps[n]
                vote = max(64, min(1000, int(900 * (1.0 - rate)) + 64))
                left, right = (-vote, vote) if face_right else (vote, -vote)
                rects = self.features[n]
                if len(rects) == 3 and position < len(order) - 1:
                    split += 1
                    if split % 2:
                        rects = whole_and_centre(rects)
                stage_features.append(lane.Feature(rects, threshold, left, right))
            if s == STAGES - 1:
                stage_features.insert(0, lane.Feature(ZERO_FEATURE, 0, -1000, 1000))
            votes = [abs(f.leaf_left) for f in stage_features]

            # Even stages need every vote and odd ones forgive the weakest, so
            # that passing windows meet both thresholds with equality.
            stage_features[-1].stage_end = True
            stage_features[-1].stage_threshold = sum(votes) - (2 * min(votes) if s % 2 else 0)
            stage_features[-1].last = s == STAGES - 1
            features += stage_features
        return features


def whole_and_centre(rects):
    """The same sum as (-1, +2, -1) cells, as the whole span at -1 and the centre at +3."""
    left, centre, right = rects
    if left[1] == right[1]:
        whole = (left[0], left[1], left[2] + centre[2] + right[2], left[3], -1)
    else:
        whole = (left[0], left[1], left[2], left[3] + centre[3] + right[3], -1)
    return (whole, centre[:4] + (3,))


def build(seed=2026):
    trainer = Trainer(seed)
    trainer.build()
    return trainer.words(), trainer
