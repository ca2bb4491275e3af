#!/usr/bin/env python3
"""Checks the reference model against direct re-derivations and replays the committed cases."""

import argparse
import os
import random
import sys
from decimal import Decimal, getcontext
from fractions import Fraction
from math import isqrt

import arith
import lane
import top

DRAM_WORDS = 65536

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# ARITHMETIC
def check_mac():
    low, high = -(1 << 31), (1 << 31) - 1
    check(arith.mac(high, 2, 0, 0) == high, "mac does not saturate high")
    check(arith.mac(low, 2, 0, 0) == low, "mac does not saturate low")
    check(arith.mac(low, -1, 0, 0) == high, "mac of -2^31 * -1 does not saturate")
    check(arith.mac(-3, 1, 0, 1) == -1, "mac shift does not round towards minus infinity")
    check(arith.mac(3, 1, 0, 1) == 2, "mac rounding of +1.5")
    check(arith.mac(5, 7, 0, 0) == 35 and arith.mac(5, 7, 0, 0, 1) == -35, "mac without shift")
    check(arith.mac(1, 1, 100, 16) == 100, "mac with c and a small product")
    rng = random.Random(1)
    for _ in range(2000):
        a = rng.randrange(-(1 << 31), 1 << 31)
        c = rng.randrange(-(1 << 31), 1 << 31)
        check(arith.add(a, c) == arith.sat32(a + c), "addition through mac is not exact")


def check_tables():
    getcontext().prec = 60
    half = Decimal(1) / 2
    for k in range(arith.LEVELS):
        scale = Decimal(5 ** k) / Decimal(4 ** k)
        check(arith.SCALE16[k] == int(scale * 65536 + half), "SCALE16[%d]" % k)
        check(arith.INV16[k] == int(Decimal(4 ** k) / Decimal(5 ** k) * 65536 + half), "INV16[%d]" % k)
        check(arith.SIZE12[k] == int(24 * scale * 4096 + half), "SIZE12[%d]" % k)
        if k:
            split = 24 * scale / Decimal("1.25").sqrt() * 4096
            check(arith.SPLIT12[k] == int(split + half), "SPLIT12[%d]" % k)
            check(arith.SIZE12[k - 1] < arith.SPLIT12[k] < arith.SIZE12[k], "SPLIT12[%d] out of order" % k)
            check(arith.SCALE16[k] > arith.SCALE16[k - 1] and arith.INV16[k] < arith.INV16[k - 1],
                  "scale tables not monotonic at %d" % k)
    for j in range(8):
        check(arith.Y0[j] == int(Decimal(1 << 33) / (17 + 2 * j) + half), "Y0[%d]" % j)


def check_reciprocal():
    rng = random.Random(2)
    values = [1, 2, 3, 4095, 4096, (1 << 29) - 1, 1 << 29, (1 << 30) - 1, 1 << 30, (1 << 31) - 1]
    values += [rng.randrange(1, 1 << 31) for _ in range(3000)]
    for s in values:
        y, e = arith.reciprocal(s)
        error = abs(Fraction(y * s, 1 << (29 + e)) - 1)
        check(error < Fraction(1, 1 << 15), "reciprocal of %d is off by %s" % (s, float(error)))


def exact_update(axis, z, r_noise):
    p, v, p00, p01, p11 = [Fraction(value, 4096) for value in axis]
    s = p00 + Fraction(r_noise, 4096)
    k0 = p00 / s
    k1 = p01 / s
    residual = Fraction(z, 4096) - p
    return [p + k0 * residual, v + k1 * residual, p00 - k0 * p00, p01 - k0 * p01, p11 - k1 * p01]


def check_kalman():
    rng = random.Random(3)
    cases = [([100 * 4096, 2 * 4096, 20 * 4096, 16 * 4096, 16 * 4096], 107 * 4096, 8192)]
    for _ in range(500):
        p00 = rng.randrange(4096, 200 * 4096)
        p11 = rng.randrange(4096, 200 * 4096)
        p01 = rng.randrange(-isqrt(p00 * p11), isqrt(p00 * p11) + 1)
        axis = [rng.randrange(0, 4000 * 4096), rng.randrange(-40000, 40000), p00, p01, p11]
        cases.append((axis, axis[0] + rng.randrange(-80000, 80000), rng.randrange(4096, 64 * 4096)))
    for axis, z, r_noise in cases:
        fixed = arith.update_axis(axis, z, r_noise)
        exact = exact_update(axis, z, r_noise)
        # The gains carry 12 fraction bits, so each term may be off by its
        # multiplier over 4096 besides the rounding of the sequence.
        multipliers = [abs(z - axis[0]), abs(z - axis[0]), axis[2], abs(axis[3]), abs(axis[3])]
        for n, (got, want) in enumerate(zip(fixed, exact)):
            check(abs(got - want * 4096) <= 2 + multipliers[n] / 4096,
                  "Kalman update term %d: %d against %.2f" % (n, got, want * 4096))
    predicted = arith.predict_axis([100, 7, 50, 3, 9], 2, 1)
    check(predicted == [107, 7, 50 + 6 + 9 + 2, 12, 10], "prediction does not add as F P F' + Q")


# LANE
def direct_hits(pixels, level, x0, y0, mask, program, norm_floor):
    """Cascade from plain pixel sums, without the integral image."""
    def box(w, i, x, y, width, height):
        return sum(sum(pixels[r][i + x:i + x + width]) for r in range(w + y, w + y + height))

    hits = []
    for w in range(len(pixels) - 23):
        for i in range(lane.N_WIN):
            if not mask >> i & 1:
                continue
            total = box(w, i, 0, 0, 24, 24)
            squares = sum(p * p for r in range(w, w + 24) for p in pixels[r][i:i + 24])
            norm = max(isqrt(576 * squares - total * total), norm_floor)
            stage_sum = 0
            for feature in program:
                value = sum(weight * box(w, i, x, y, width, height) for x, y, width, height, weight in feature.rects)
                stage_sum += feature.leaf_left if value * 4096 < feature.threshold * norm else feature.leaf_right
                if feature.stage_end:
                    if stage_sum < feature.stage_threshold:
                        break
                    if feature.last:
                        hits.append((level, x0 + i, y0 + w))
                    stage_sum = 0
    return hits


def check_band(pixels, level, x0, y0, mask, program, norm_floor, label):
    rows = lane.integral_rows(pixels)
    for r in range(len(rows)):
        for c in range(lane.BAND_WIDTH + 1):
            direct = sum(sum(line[:c]) for line in pixels[:r]) % lane.MODULUS
            if rows[r][c] != direct:
                check(False, "%s: integral row %d column %d" % (label, r, c))
                return
    squares = lane.square_sums(pixels, lane.N_WIN)
    for w in range(len(pixels) - 23):
        for i in range(lane.N_WIN):
            direct = sum(p * p for line in pixels[w:w + 24] for p in line[i:i + 24])
            check(squares[w][i] == direct, "%s: square sum of window row %d" % (label, w))
    got = lane.run_band(pixels, level, x0, y0, mask, program, norm_floor).hits
    check(got == direct_hits(pixels, level, x0, y0, mask, program, norm_floor), "%s: hits differ" % label)


def check_cascade(words, trained=True):
    program = lane.cascade_program(words)
    for n, word in enumerate(words[:len(program)]):
        check(lane.pack_word(lane.unpack_word(word)) == word, "cascade word %d does not round-trip" % n)
    check(sum(feature.last for feature in program) == 1 and program[-1].last, "last flag misplaced")
    if not trained:
        return program
    ends = [feature for feature in program if feature.stage_end]
    check(len(ends) == 32 and len(program) <= 512, "cascade is not 32 stages in 512 words")
    check(program[1].stage_end and not program[0].stage_end
          and all(len(feature.rects) == 2 for feature in program[:2]),
          "first stage is not two two-rectangle features")
    check({len(feature.rects) for feature in ends} == {2, 3}, "stage ends do not use both word kinds")
    return program


# Cases that end on a cascade of their own instead of the trained one
OWN_CASCADE = {"word_zero"}


# CASE FILES
def read_hex(path, width_bits):
    with open(path) as handle:
        values = [int(line, 16) for line in handle.read().split()]
    check(all(value >> width_bits == 0 for value in values), "%s: value wider than %d bits" % (path, width_bits))
    return values


def replay(folder, name, band_samples):
    # dram.hex stops at the last word that is not zero, and the testbench
    # clears the rest of its 64K-word memory.
    dram_words = read_hex(os.path.join(folder, "dram.hex"), 128)
    check(0 < len(dram_words) <= DRAM_WORDS, "%s: dram.hex has %d words" % (name, len(dram_words)))
    check(dram_words and dram_words[-1] != 0, "%s: dram.hex ends with a zero word" % name)
    dram = bytearray()
    for word in dram_words:
        dram += word.to_bytes(16, "little")
    dram += bytes(max(0, 16 * DRAM_WORDS - len(dram)))
    entries = read_hex(os.path.join(folder, "script.hex"), 128)
    check(len(entries) <= 4096 and entries and entries[-1] >> 124 == 15, "%s: script does not end with END" % name)
    engine = top.Engine(dram)
    tag = 0
    rng = random.Random(name)
    index = 0
    while index < len(entries):
        entry = entries[index]
        op, address = entry >> 124, entry >> 112 & 0xFFF
        mask, data = entry >> 64 & 0xFFFFFFFF, entry & (1 << 64) - 1
        index += 1
        if op == 1:
            engine.write(address, data)
        elif op == 2:
            check(engine.read(address) & mask == data & mask, "%s: read of 0x%03x" % (name, address))
        elif op == 3:
            result = engine.frame()
            engine.irq_status &= ~top.IRQ_FRAME_DONE
            tag += 1
            records = []
            while index < len(entries) and entries[index] >> 124 == 4:
                records.append(entries[index] & (1 << 64) - 1)
                index += 1
            if data & 1:
                check(not records, "%s: records after a frame that is not compared" % name)
            else:
                check(records == result.boxes + [result.end_record], "%s: records of frame %d" % (name, tag))
                check(records[-1] >> 62 == 2 and records[-1] & 0xFF == tag
                      and records[-1] >> 8 & 0x7F == len(records) - 1, "%s: end record of frame %d" % (name, tag))
            check(entries[index] >> 124 == 5 and entries[index] & 0xFFFFFFFF == result.stats,
                  "%s: FRAME_STATS of frame %d" % (name, tag))
            program = lane.cascade_program(engine.cascade)
            for band in rng.sample(result.bands, min(band_samples, len(result.bands))):
                check_band(engine.band_pixels(band), band.level, band.x0, band.y0, band.mask, program,
                           engine.registers[top.NORM_FLOOR], "%s frame %d band %d/%d" % (name, tag, band.level, band.x0))
        elif op == 5:
            pass
        elif op == 15:
            break
        else:
            check(False, "%s: unknown op %d" % (name, op))
    check(tag > 0, "%s: no frame" % name)
    return engine, tag


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--bands", type=int, default=2, help="bands a frame checked by direct sums")
    options = parser.parse_args()

    check_mac()
    check_tables()
    check_reciprocal()
    check_kalman()
    rng = random.Random(4)
    names = sorted(os.listdir(options.cases)) if os.path.isdir(options.cases) else []
    # The lane bench's cases hold band beats, not frames. CI regenerates
    # them and compares, so they are not replayed here.
    lane_cases = [name for name in names if name.startswith("lane_")]
    names = [name for name in names if name not in lane_cases]
    print("%d lane cases left to the regeneration check: %s" % (len(lane_cases), " ".join(lane_cases)))
    check(names, "no cases in %s" % options.cases)
    programs = []
    for name in names:
        engine, frames = replay(os.path.join(options.cases, name), name, options.bands)
        if name in OWN_CASCADE:
            check_cascade(engine.cascade, trained=False)
        else:
            programs.append(check_cascade(engine.cascade))
        print("%-12s %d frames replayed" % (name, frames))
    if programs:
        pixels = [[rng.randrange(256) for _ in range(lane.BAND_WIDTH)] for _ in range(40)]
        alternate = sum(1 << i for i in range(0, lane.N_WIN, 2))
        check_band(pixels, 0, 0, 0, alternate, programs[0], 0, "random band")
        flat = [[255] * lane.BAND_WIDTH for _ in range(60)]
        check_band(flat, 0, 0, 0, (1 << lane.N_WIN) - 1, programs[0], 0, "saturated band")

    for failure in failures:
        print("FAIL " + failure)
    print("self_check: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
