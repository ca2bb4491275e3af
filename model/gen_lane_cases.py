#!/usr/bin/env python3
"""Writes the lane test cases tests/cases/lane_* from the reference model in model/lane.py."""

import argparse
import os
import random
import sys

import cascade
import lane
import scene

COMMAND = "python3 model/gen_lane_cases.py --out tests/cases"

OP_CSC = 1
OP_BAND = 2
OP_DRAIN = 3
OP_RESET = 4
OP_LEAD = 5
OP_STALL = 6
OP_END = 15

FLAG_STATS = 1
FLAG_DONE = 2

CONFIG_ADDRESS = 0x200
HIT = 1
DONE = 2
STATS = 3

# BUILDER LEAD
# Beats that a band may have sent, besides two a window row, when the hits of
# a window row arrive and no idle cycle falls between window rows: the header,
# the rows that the next two window rows need (27 past the row itself), five
# beats in the builder's stages and two in its row write register, the
# receiver's 8 beats and the two link registers. It holds from the window
# row after the square-sum queue's 8 rows of lead from the band's start.
LEAD_BEATS = 1 + 2 * 27 + 5 + 2 + 8 + 2
LEAD_FROM = 8

def hit_record(level, x, y):
    return HIT << 30 | level << 24 | (y & 0xFFF) << 12 | (x & 0xFFF)


def done_record(level, hits, tag):
    return DONE << 30 | level << 24 | min(hits, 4095) << 8 | tag


# CASCADES
def pass_feature(stage_end=True, last=False):
    """Both leaves reach the stage threshold, so every window passes."""
    return lane.Feature([(0, 0, 24, 24, 1), (0, 0, 12, 24, -1)], 0, 1, 1, stage_end, last, 1)


def fail_feature(stage_end=True, last=False):
    """Neither leaf reaches the stage threshold, so every window fails."""
    return lane.Feature([(0, 0, 24, 24, 1), (0, 0, 12, 24, -1)], 0, -1, -1, stage_end, last, 0)


def zero_feature(rng, mirrored, threshold=0):
    """Three rectangles whose weighted sum is 0 on any picture: a rectangle less its two parts."""
    w = rng.randrange(2, 25)
    h = rng.randrange(2, 25)
    x = rng.randrange(0, 25 - w)
    y = rng.randrange(0, 25 - h)
    sign = -1 if mirrored else 1
    if rng.randrange(2):
        part = rng.randrange(1, w)
        rects = [(x, y, w, h, sign), (x, y, part, h, -sign), (x + part, y, w - part, h, -sign)]
    else:
        part = rng.randrange(1, h)
        rects = [(x, y, w, h, sign), (x, y, w, part, -sign), (x, y + part, w, h - part, -sign)]
    return lane.Feature(rects, threshold, -100, 1)


def pair_feature(rng):
    """One rectangle taken once with each sign: two issue cycles that sum to 0."""
    w = rng.randrange(1, 25)
    h = rng.randrange(1, 25)
    x = rng.randrange(0, 25 - w)
    y = rng.randrange(0, 25 - h)
    return lane.Feature([(x, y, w, h, 1), (x, y, w, h, -1)], 0, -100, 1)


def exact_program(rng, sizes, pairs_below=0, norm_features=0):
    """Every window passes only when each rectangle sum is exact."""
    program = []
    for stage, size in enumerate(sizes):
        features = []
        for n in range(size):
            if len(program) + n < pairs_below and n % 2 == 0:
                features.append(pair_feature(rng))
            elif n < norm_features:
                # a threshold of 1 takes the left leaf exactly when the normalizer is above 0
                features.append(zero_feature(rng, n % 2 == 1, threshold=1))
            else:
                features.append(zero_feature(rng, n % 2 == 1))
        features[-1].stage_end = True
        features[-1].stage_threshold = size
        features[-1].last = stage == len(sizes) - 1
        program.extend(features)
    return program


def heavy_feature(rng):
    """Weights of +3 and +2 over large rectangles, a threshold at the signed limits."""
    rects = [(0, 0, 24, 24, 3), (rng.randrange(0, 12), 0, 12, 24, 2), (0, rng.randrange(0, 12), 24, 12, -1)]
    threshold = rng.choice((-32768, 32767, 0, rng.randrange(-32768, 32768)))
    return lane.Feature(rects, threshold, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))


# CASE
class Case:
    def __init__(self, name, purpose, seed):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.words = []          # 128-bit data of cascade and configuration writes
        self.beats = []
        self.expect = []         # (flags, record, low, high)
        self.script = []
        self.program = None
        self.floor = 0
        self.notes = []
        self.bands = 0
        self.hits = 0
        self.timing = []         # what the lane's cycle model replays: (kind, argument)

    # writes
    def csc(self, address, data, gap=0):
        self.script.append((OP_CSC, address, len(self.words), gap, 0))
        self.words.append(data)
        self.timing.append(("write", address))

    def load(self, program, words=None, gap=0):
        if words is None:
            words = [lane.pack_word(feature) for feature in program]
        for address, word in enumerate(words):
            self.csc(address, word, gap)
        self.program = lane.cascade_program([lane.pack_word(feature) for feature in program])

    def configure(self, floor, gap=0):
        self.csc(CONFIG_ADDRESS, floor, gap)
        self.floor = floor

    def drain(self, timeout=200000):
        self.script.append((OP_DRAIN, timeout, len(self.expect), 0, 0))
        self.timing.append(("drain", None))

    # bands
    def band_beats(self, pixels, level, x0, y0, mask, tag, rows):
        header = tag | level << 8 | x0 << 16 | y0 << 32 | rows << 48 | mask << 64
        beats = [header]
        for line in pixels:
            first = 0
            for j in range(16):
                first |= line[j] << (8 * j)
            second = 0
            for j in range(16):
                value = line[16 + j] if 16 + j < lane.BAND_WIDTH else self.rng.randrange(256)
                second |= value << (8 * j)
            beats += [first, second]
        return beats

    def band(self, pixels, level=0, x0=0, y0=0, mask=(1 << lane.N_WIN) - 1, tag=None, program=None, floor=None):
        """Sends one band and appends the records that the model expects, in link order."""
        if tag is None:
            tag = self.rng.randrange(256)
        program = program or self.program
        floor = self.floor if floor is None else floor
        rows = len(pixels)
        result = lane.run_band(pixels, level, x0, y0, mask, program, floor)
        first_record = len(self.expect)
        for hit in result.hits:
            self.expect.append((0, hit_record(*hit), 0, 0))
        self.expect.append((FLAG_STATS, STATS << 30, result.least_live_slots, result.live_slots))
        self.expect.append((FLAG_DONE, done_record(level, len(result.hits), tag), 0, 0))
        hits = [sum(1 for fate in fates if fate is not None and fate[1]) for fates in result.fates]
        timed = lane.TimedBand(rows, mask, result.fates, program, hits)
        self.timing.append(("band", (len(self.script), timed)))
        self.script.append((OP_BAND, len(self.beats), 2 * rows + 1, 0, first_record))
        self.beats += self.band_beats(pixels, level, x0, y0, mask, tag, rows)
        self.bands += 1
        self.hits += len(result.hits)
        return result

    def lead(self):
        """Bounds the beats of the next band by the builder lead."""
        self.script.append((OP_LEAD, LEAD_FROM, LEAD_BEATS, 0, 0))

    def reset(self, after_beats, length, next_record, writes_in_reset):
        """A core reset once after_beats beats have been sent. The next writes_in_reset writes are made in it."""
        assert length >= 1
        assert not any(kind == "stall" for kind, _ in self.timing), "the model replays no reset under stalls"
        self.script.append((OP_RESET, after_beats, length, next_record, writes_in_reset))
        self.timing.append(("reset", after_beats))

    def stall(self, gap_percent, hold_limit, gap_seed, hold_seed):
        """Random band gaps and hit_ready holds from here on, from generators that the model replays."""
        assert 0 <= gap_percent < 100 and hold_limit >= 0 and gap_seed and hold_seed
        self.script.append((OP_STALL, gap_percent, hold_limit, gap_seed, hold_seed))
        self.timing.append(("stall", (gap_percent, hold_limit, gap_seed, hold_seed)))

    # band cycles
    def band_cycles(self):
        """Replays the case on the lane's cycle model and puts each band's cycle count into its script entry.

        The count runs from the later of the band's header beat and the previous band-done record to
        the band's own band-done record, as the testbench counts it. Bands cut by a reset get none.
        """
        model = lane.LaneTiming()
        model.idle(8)
        entries = []
        for kind, argument in self.timing:
            if kind == "write":
                if argument < CONFIG_ADDRESS:
                    model.cascade_write()
                model.idle(1)
            elif kind == "band":
                model.send_band(argument[1])
                entries.append(argument)
            elif kind == "drain":
                model.drain()
                model.idle(1)
            elif kind == "stall":
                model.stall(*argument)
                model.idle(1)
            else:
                model.run_to_beat(argument)
                model.idle(1)
                model.reset()
                model.idle(6)
        last_done = 0
        total = 0
        for index, timed in entries:
            if timed.done_cycle is None:
                continue
            cycles = timed.done_cycle - max(timed.header_cycle, last_done)
            last_done = timed.done_cycle
            entry = self.script[index]
            self.script[index] = entry[:3] + (cycles,) + entry[4:]
            total += cycles
        return total

    # output
    def save(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by %s from model/lane.py. Do not edit." % COMMAND
        self.total_cycles = self.band_cycles()
        script = self.script + [(OP_END, 0, 0, 0, 0)]
        files = {
            "script.hex": ["%x%07x%08x%08x%08x" % entry for entry in script],
            "words.hex": ["%032x" % word for word in self.words] or ["0" * 32],
            "beats.hex": ["%032x" % beat for beat in self.beats] or ["0" * 32],
            "expect.hex": ["%08x%08x%08x%08x" % entry for entry in self.expect] or ["0" * 32],
        }
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header + "\n" + "\n".join(lines) + "\n")
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(self.summary())

    def summary(self):
        out = ["Generated by %s from the reference model in model/lane.py. Do not edit." % COMMAND, ""]
        out.append("Case %s: %s" % (self.name, self.purpose))
        out.append("")
        out.append("Script %d entries, %d cascade and configuration writes, %d bands, %d beats, %d records "
                   "expected, %d hits." % (len(self.script) + 1, len(self.words), self.bands, len(self.beats),
                                           len(self.expect), self.hits))
        out.append("Sum of the band cycle counts of the lane's cycle model: %d." % self.total_cycles)
        out += self.notes
        return "\n".join(out) + "\n"


# PICTURES
def picture(rng, width, height, faces=(), texture=1.0, objects=6, noise=4, grain=8):
    image = scene.background(width, height, rng, texture=texture, objects=objects, noise=noise, grain=grain)
    scene.draw_faces(image, list(faces), rng)
    return image


def cut(image, x0, y0, rows):
    return [line[x0:x0 + lane.BAND_WIDTH] for line in image[y0:y0 + rows]]


def flat(rows, value):
    return [[value] * lane.BAND_WIDTH for _ in range(rows)]


def noise_band(rng, rows):
    return [[rng.randrange(256) for _ in range(lane.BAND_WIDTH)] for _ in range(rows)]


def raster(case, image, rows, level=0, step=None, y0=0):
    """Every band of one picture, left to right, with the mask of the last band cut at the edge."""
    width = len(image[0])
    step = step or lane.N_WIN
    results = []
    for x0 in range(0, width - 23, step):
        mask = 0
        for i in range(lane.N_WIN):
            if x0 + i <= width - 24:
                mask |= 1 << i
        padded = [line + [case.rng.randrange(256) for _ in range(lane.N_WIN)] for line in image]
        results.append(case.band(cut(padded, x0, y0, rows), level=level, x0=x0, y0=y0, mask=mask))
    return results


# CASES
def case_workload(trained):
    case = Case("lane_workload", "sustained workload: one level of a scene with three faces, every band of it at "
                "full rate on the band link and with hit_ready held at 1, under the trained cascade.", 21)
    case.load(trained)
    case.configure(cascade.NORM_FLOOR)
    width, height = 57, 64
    faces = [scene.Face(3, 4, 24), scene.Face(30, 20, 26, tone=115), scene.Face(14, 38, 25, tone=150)]
    image = picture(case.rng, width, height, faces, grain=12)
    results = raster(case, image, height)
    case.drain()
    passed = [count for result in results for count in result.stages_passed]
    case.notes.append("Windows evaluated %d, stages passed on average %.2f." % (len(passed),
                      sum(passed) / max(1, len(passed))))
    return case


def case_mask(trained):
    case = Case("lane_mask", "window masks 0, 1 and 2 and 3 on the same pixels, under the trained cascade: a band "
                "with mask 0 issues word 0 in each window row and sends a statistics record of 0 and no hit, and "
                "the last band of a level row (mask 1) never hits in window 1 although its pixels hold a face.", 22)
    case.load(trained)
    case.configure(cascade.NORM_FLOOR)
    image = picture(case.rng, lane.BAND_WIDTH, 40, [scene.Face(1, 6, 24)])
    for mask in (0, 1, 2, 3, 0):
        result = case.band(image, x0=40, y0=100, mask=mask, level=3)
        case.notes.append("Mask %d: %d hits." % (mask, len(result.hits)))
    # the same under a cascade whose word 0 ends a stage
    case.drain()
    case.load([pass_feature()] + trained)
    for mask in (0, 2):
        case.band(image, x0=7, mask=mask)
    case.drain()
    return case


def case_short(trained):
    case = Case("lane_short", "bands of 1, 2, 12 and 23 rows, which have no window row and are skipped once "
                "their rows are built, before, between and after bands of 24 and 30 rows and in pairs. Each "
                "sends a statistics record of 0 and a band-done record with no hit.", 23)
    program = [pass_feature(True, True)]
    case.load(program)
    case.configure(0)
    for rows in (1, 30, 23, 2, 24, 12, 12, 23, 1, 40, 5, 24, 23):
        case.band(noise_band(case.rng, rows), x0=case.rng.randrange(4000), y0=case.rng.randrange(4000),
                  level=case.rng.randrange(24))
    case.drain()
    case.load(trained)
    case.configure(cascade.NORM_FLOOR)
    image = picture(case.rng, lane.BAND_WIDTH, 48, [scene.Face(0, 10, 24)])
    for rows in (48, 3, 48, 22):
        case.band(image[:rows])
    case.drain()
    return case


def case_saturation(trained):
    rows = 2075
    case = Case("lane_saturation", "one band of %d rows under a cascade of one word that every window passes: "
                "%d hits, so the band-done record's hit count saturates at 4095. Its pixels at 255 take every "
                "integral entry round the 2^18 modulus many times. A short band after it checks that the count "
                "starts again at 0." % (rows, 2 * (rows - 23)), 24)
    case.load([pass_feature(True, True)])
    case.configure(0)
    case.band(flat(rows, 255), level=23, x0=4071, y0=0)
    case.band(noise_band(case.rng, 26), level=1, x0=2, y0=2)
    case.drain(400000)
    return case


def case_stall(trained):
    case = Case("lane_stall", "the workload's kind of bands, with many hits, run with hit_ready held low for "
                "up to 600 cycles and 30% random gaps on the band link, so that both queues of the lane fill.", 25)
    case.stall(30, 600, 0x2545F491, 0x9E3779B9)
    program = [pass_feature(False)] + trained[:20]
    program[-1].stage_end = True
    program[-1].last = True
    case.load(program)
    case.configure(cascade.NORM_FLOOR)
    image = picture(case.rng, 37, 60, [scene.Face(2, 3, 24), scene.Face(10, 30, 25)], grain=12)
    raster(case, image, 60)
    case.drain()
    case.load([pass_feature(True, True)])
    case.configure(0)
    case.band(noise_band(case.rng, 90), x0=11)
    case.band(noise_band(case.rng, 10), x0=12)
    case.band(noise_band(case.rng, 60), x0=13)
    case.drain()
    return case


def case_reset(trained):
    case = Case("lane_reset", "a core reset while a band is received and evaluated. The lane registers rst_n, so "
                "its reset takes one edge more than rst_n is low. A cascade write to word 1 in the middle of the "
                "reset, and a configuration write of a floor of 40000 at the edge where rst_n is first seen high, "
                "are in reset and must be ignored, so the floor is 0 afterwards. A cascade write in the next cycle "
                "changes word 0 from a stage that every window fails to the trained one. The bands are then sent "
                "again and compared with the model, with the rest of the cascade kept through the reset. A second "
                "reset falls between bands, and two bands follow it with no cascade write.", 26)
    case.load([fail_feature()] + trained[1:])
    case.configure(cascade.NORM_FLOOR)
    image = picture(case.rng, 31, 50, [scene.Face(4, 8, 24), scene.Face(6, 22, 25, tone=150)])
    for x0 in (0, 2, 4):
        case.band(cut(image, x0, 0, 50), x0=x0)
    case.reset(2 * case.rng.randrange(110, 130) + 1, 5, len(case.expect), 1)
    case.csc(1, lane.pack_word(pass_feature()))
    case.csc(CONFIG_ADDRESS, 40000)
    case.csc(0, lane.pack_word(trained[0]))
    case.program = lane.cascade_program([lane.pack_word(feature) for feature in trained])
    case.floor = 0
    hits = 0
    differ = False
    for x0 in (0, 2, 4, 6):
        pixels = cut(image, x0, 0, 50)
        result = case.band(pixels, x0=x0)
        hits += len(result.hits)
        floored = lane.run_band(pixels, 0, x0, 0, 3, case.program, 40000)
        differ |= floored.hits != result.hits
    assert hits and differ, "the reset case must show both the word 0 write and the floor reset"
    case.drain()
    # A reset between bands with no cascade write after it. The cascade is
    # kept, and the first window row after the reset must not take a grant in
    # the read cycle of word 0, because the walker no longer knows that word.
    case.reset(len(case.beats), 5, len(case.expect), 0)
    for x0, rows in ((2, 24), (4, 40)):
        case.band(cut(image, x0, 0, rows), x0=x0)
    case.drain()
    case.notes.append("%d hits after the reset, which a floor of 40000 would change." % hits)
    return case


def case_cascade(trained):
    case = Case("lane_cascade", "cascade loads through csc_: the trained cascade, then an exact cascade of 32 "
                "stages over all 512 words that crosses from one cascade memory to the other, and then the "
                "trained cascade again with a changed floor, each followed by bands compared with the model. "
                "Word 511 is written without its last flag, since the walk ends after it anyway.", 27)
    image = picture(case.rng, 35, 40, [scene.Face(3, 5, 24), scene.Face(9, 12, 26)])
    case.load(trained)
    case.configure(cascade.NORM_FLOOR)
    raster(case, image, 40)
    case.drain()
    long_stages = [17] * 15 + [15] * 16 + [17]
    program = exact_program(case.rng, long_stages, pairs_below=256)
    words = [lane.pack_word(feature) for feature in program]
    words[511] &= ~(1 << 68)
    case.load(program, words)
    case.band(cut(image, 4, 0, 25), x0=4)
    case.drain()
    case.load(trained, gap=3)
    case.configure(1000)
    raster(case, image, 40)
    case.drain()
    return case


def case_long(trained):
    case = Case("lane_long", "a band of 104 rows, past the 64-row integral buffer, under an exact cascade of "
                "32 stages of two-rectangle pairs and three-rectangle words, so that every window row walks all "
                "32 stages and every stage-end word of three rectangles meets row writes and corner reads.", 28)
    sizes = [3, 4] * 16
    program = exact_program(case.rng, sizes)
    case.load(program)
    case.configure(0)
    case.lead()
    case.band(picture(case.rng, lane.BAND_WIDTH, 104, texture=1.5, objects=4, noise=6), x0=5, y0=9)
    case.band(picture(case.rng, lane.BAND_WIDTH, 30, texture=1.5, objects=4, noise=6), x0=7, y0=9)
    case.drain()
    return case


def case_exact(trained):
    case = Case("lane_exact", "arithmetic corners: feature weights of +3 and +2 over whole windows at thresholds "
                "of -32768 and 32767, pixels of 0 and 255, a flat band with a floor of 0 where the normalizer is "
                "exactly 0, rows past the 2^18 modulus, and the largest stage sums.", 29)
    rng = case.rng
    program = []
    for stage in range(6):
        features = [heavy_feature(rng) for _ in range(3)]
        features[-1].stage_end = True
        features[-1].stage_threshold = rng.choice((-6144, -1, 0, 1))
        program += features
    program += exact_program(rng, [4], norm_features=2)
    case.load(program)
    case.configure(0)
    bands = [flat(70, 255), flat(30, 0), noise_band(rng, 40),
             [[255 if (r + c) % 2 else 0 for c in range(lane.BAND_WIDTH)] for r in range(40)],
             [[255 if c < 12 else 0 for c in range(lane.BAND_WIDTH)] for r in range(30)]]
    for pixels in bands:
        case.band(pixels, x0=rng.randrange(4000))
    case.drain()
    case.configure(131071)
    for pixels in bands[2:4]:
        case.band(pixels, x0=rng.randrange(4000))
    case.drain()
    return case


def case_stages(trained):
    case = Case("lane_stages", "cascades of one-word stages. Under 40 stages that every window passes, every word "
                "ends a stage, so a row write or corner read waits inside a window row until the walker holds its "
                "fetches for it, and under 14 such stages a hold also falls on the end of a window row. Under a "
                "stage that every window fails followed by a last stage of one word, the walker issues the last "
                "word before the fail arrives, so the row ends with its windows still live and the fail kills "
                "them afterwards.", 30)
    case.load([pass_feature()] * 39 + [pass_feature(True, True)])
    case.configure(0)
    case.band(noise_band(case.rng, 90), x0=3, y0=5, level=2)
    case.band(noise_band(case.rng, 40), x0=5, y0=5, level=2)
    case.drain()
    # with 14 stages a hold also falls on the end of a window row
    case.load([pass_feature()] * 13 + [pass_feature(True, True)])
    case.band(noise_band(case.rng, 70), x0=3)
    case.drain()
    case.load([fail_feature(), pass_feature(True, True)])
    case.band(noise_band(case.rng, 40), x0=3, y0=5, level=2)
    case.drain()
    case.load([pass_feature(), fail_feature(True, True)])
    case.band(noise_band(case.rng, 30), x0=3, y0=5, level=2)
    case.drain()
    return case


CASES = (case_workload, case_mask, case_short, case_saturation, case_stall, case_reset, case_cascade, case_long,
         case_exact, case_stages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    features, _ = cascade.build()
    for make in CASES:
        name = make.__name__[5:]
        if options.only and name not in options.only:
            continue
        trained = [lane.unpack_word(lane.pack_word(feature)) for feature in features]
        case = make(trained)
        case.save(options.out)
        print("%-16s %4d bands %6d beats %6d records %8d band cycles"
              % (case.name, case.bands, len(case.beats), len(case.expect), case.total_cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
