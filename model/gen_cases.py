#!/usr/bin/env python3
"""Writes every test case of tests/cases from the reference model."""

import argparse
import copy
import os
import random
import sys

import cascade
import lane
import scene
import top

DRAM_BYTES = 1 << 20
SCRIPT_ENTRIES = 4096
COMMAND = "python3 model/gen_cases.py --out tests/cases"

OP_WRITE = 1
OP_READ = 2
OP_FRAME = 3
OP_BOX = 4
OP_STATS = 5
OP_END = 15
DURING_FRAME = 1 << 32      # in a WRITE entry: made while the frame before it runs

# CYCLE ESTIMATE
LANES = 4
BAND_START = 33     # cycles before a band's first window row, with 8 rows built ahead
FRAME_START = 50
TRACK_PREDICT = 24
TRACK_UPDATE = 60

DEFAULT_SETTINGS = {
    top.IRQ_ENABLE: 0x1,
    top.KF_Q_POS: 2048,
    top.KF_Q_VEL: 1024,
    top.KF_R: 8192,
    top.KF_P_POS: 16384,
    top.KF_P_VEL: 65536,
    top.NORM_FLOOR: cascade.NORM_FLOOR,
}


def track_cfg(confirm, max_misses, min_hits, margin):
    return confirm | max_misses << 4 | min_hits << 8 | margin << 16


def quota(no_track, tracking):
    return no_track << 16 | tracking


def round16(value):
    return (value + 15) & ~15


def estimate(result, tracks_before):
    finish = [0] * LANES
    live = 0
    for band in result.bands:
        cycles = BAND_START + sum(band.result.row_cycles)
        lane_index = finish.index(min(finish))
        finish[lane_index] += cycles
        live += band.result.live_slots
    interval = max(finish)
    busy = max(interval, result.beats)
    updates = sum(1 for chosen in result.chosen if chosen is not None)
    overhead = (FRAME_START + TRACK_PREDICT * tracks_before + 2 * result.groups
                + tracks_before * len(result.detections) + TRACK_UPDATE * updates + 4 * len(result.boxes))
    share = live / (LANES * lane.N_WIN * interval) if interval else 0.0
    return busy + overhead, interval, live, share


# CASE
class Case:
    def __init__(self, name, purpose, seed):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.dram = bytearray(DRAM_BYTES)
        self.engine = top.Engine(self.dram)
        self.entries = []
        self.notes = []
        self.frames = []
        self.next_free = 0x1000
        self.levels = []
        self.words = 0
        self.problems = []
        self.chained = False

    # script
    def write(self, address, value):
        self.expect(not self.chained, "a write between a frame and the frame pending behind it")
        self.engine.write(address, value)
        self.entries.append((OP_WRITE, address, 0, value & 0xFFFFFFFF))

    def read(self, address, mask=None):
        if mask is None:
            mask = top.READ_MASKS.get(address, 0xFFFFFFFF)
        value = self.engine.read(address)
        self.entries.append((OP_READ, address, mask, value & mask))
        return value

    def load_cascade(self, words):
        self.write(top.CSC_ADDR, 0)
        for word in words:
            for part in range(4):
                self.write(top.CSC_DATA0 + 4 * part, word >> (32 * part) & 0xFFFFFFFF)
        self.words = len(words)

    def configure(self, ctrl, pyramid, raster_quota, cfg):
        self.write(top.CTRL, ctrl)
        self.write(top.PYRAMID, pyramid)
        self.write(top.RASTER_QUOTA, raster_quota)
        self.write(top.TRACK_CFG, cfg)
        for address, value in DEFAULT_SETTINGS.items():
            self.write(address, value)

    def read_back(self):
        self.read(top.ID, 0xFFFFFFFF)
        for address in (top.CTRL, top.IRQ_ENABLE, top.PYRAMID, top.RASTER_QUOTA, top.TRACK_CFG, top.KF_Q_POS,
                        top.KF_Q_VEL, top.KF_R, top.KF_P_POS, top.KF_P_VEL, top.NORM_FLOOR, top.CSC_ADDR):
            self.read(address)
        for k in range(len(self.levels)):
            for address in (top.lvl_base(k), top.lvl_size(k), top.lvl_stride(k)):
                self.read(address)

    # images
    def store_pyramid(self, levels, canvas=None):
        """Places one frame's levels in DRAM and points LVL_* at them."""
        for k, pixels in enumerate(levels):
            width = len(pixels[0])
            height = len(pixels)
            stride = round16(width) if canvas is None or k else round16(len(canvas[0]))
            base = self.next_free
            for y in range(height):
                start = base + y * stride
                if canvas is not None and k == 0:
                    line = canvas[y][:stride]
                else:
                    line = pixels[y] + [self.rng.randrange(256) for _ in range(stride - width)]
                self.dram[start:start + stride] = bytes(line)
            self.next_free = round16(base + height * stride + 48 + self.rng.randrange(0, 200))
            assert self.next_free < DRAM_BYTES - 4096
            geometry = (width, height, stride)
            if k == len(self.levels):
                self.levels.append(None)
            if self.levels[k] != geometry:
                self.levels[k] = geometry
                self.write(top.lvl_size(k), width | height << 16)
                self.write(top.lvl_stride(k), stride)
            self.write(top.lvl_base(k), base)

    def scene_levels(self, width, height, faces, texture=1.0, objects=6, grain=8, canvas_width=None, limit=24):
        canvas_width = canvas_width or width
        image = scene.background(canvas_width, height, self.rng, texture=texture, objects=objects, grain=grain)
        scene.draw_faces(image, faces, self.rng)
        return scene.pyramid(image, width, height, limit), image

    # frames
    def frame(self, compare=True, note="", during=(), chain=False):
        """One frame. The writes of during are made while it runs. With chain, the doorbell of the next frame
        is written first among them, so that the next frame starts as soon as this one ends."""
        tracks_before = self.engine.live_count()
        result = self.engine.frame()
        self.expect(result.gate_ties == 0, "frame %d has a distance equal to a gate" % (len(self.frames) + 1))
        flags = (0 if compare else 1) | (2 if self.chained else 0)
        self.entries.append((OP_FRAME, top.DOORBELL, 0, flags))
        if compare:
            for record in result.boxes + [result.end_record]:
                self.entries.append((OP_BOX, 0, 0, record))
        self.entries.append((OP_STATS, top.FRAME_STATS, 0xFFFFFFFF, result.stats))
        # the testbench clears FRAME_DONE after each frame
        self.engine.irq_status &= ~top.IRQ_FRAME_DONE
        if compare:
            self.read(top.STATUS, 0x007FFF00)
        # the testbench makes these writes while the frame runs, and only its results are read after it
        for address, value in during:
            self.engine.write(address, value)
            self.entries.append((OP_WRITE, address, 0, DURING_FRAME | value & 0xFFFFFFFF))
        self.chained = chain
        result.cycles, result.interval, result.live_slots, result.share = estimate(result, tracks_before)
        result.note = note
        result.compare = compare
        self.frames.append(result)
        return result

    def expect(self, condition, message):
        if not condition:
            self.problems.append(message)

    # output
    def script_lines(self):
        assert len(self.entries) < SCRIPT_ENTRIES
        lines = []
        for op, address, mask, data in self.entries + [(OP_END, 0, 0, 0)]:
            lines.append("%032x" % (op << 124 | address << 112 | mask << 64 | data))
        return lines

    def dram_lines(self):
        # Trailing zero words are left out, because the testbench clears its memory before loading.
        used = len(self.dram.rstrip(b"\0"))
        lines = []
        for n in range((used + 15) // 16):
            lines.append(self.dram[16 * n:16 * n + 16][::-1].hex())
        return lines

    def summary(self):
        out = ["Generated by %s from the reference model in model/. Do not edit." % COMMAND, ""]
        out.append("Case %s: %s" % (self.name, self.purpose))
        out.append("")
        out.append("Levels (width x height, stride):")
        for k, (width, height, stride) in enumerate(self.levels):
            out.append("  %2d  %4d x %-4d  %4d" % (k, width, height, stride))
        program = lane.cascade_program(self.engine.cascade)
        out.append("Cascade: %d words, %d stages, normalizer floor %d."
                   % (self.words, sum(feature.stage_end for feature in program), cascade.NORM_FLOOR))
        out.append("Script: %d entries, %d frames." % (len(self.entries) + 1, len(self.frames)))
        for notes in self.notes:
            out.append(notes)
        total = 0
        for n, frame in enumerate(self.frames):
            total += frame.cycles
            tracking = sum(1 for band in frame.bands if band.kind == "track")
            out.append("")
            out.append("Frame %d (tag %d)%s" % (n + 1, frame.tag, ": " + frame.note if frame.note else ""))
            out.append("  bands %d (%d tracking, %d raster of quota %d), hits %d, groups %d, detections %d"
                       % (len(frame.bands), tracking, len(frame.bands) - tracking, frame.quota, frame.hits,
                          frame.groups, len(frame.detections)))
            out.append("  distinct group keys %d" % frame.keys_seen)
            out.append("  FRAME_STATS 0x%08x, tracks dropped %d, live after %d, group overflow %d, track overflow %d"
                       % (frame.stats, frame.dropped, frame.live, frame.group_overflow, frame.track_overflow))
            out.append("  estimated %d core cycles, lanes busy %d cycles, live slots %d, slot use %.1f%%, NoC beats %d"
                       % (frame.cycles, frame.interval, frame.live_slots, 100 * frame.share, frame.beats))
            passed = [count for band in frame.bands for count in band.result.stages_passed]
            out.append("  windows evaluated %d, stages passed on average %.2f"
                       % (len(passed), sum(passed) / max(1, len(passed))))
            if not frame.compare:
                out.append("  Records are not compared (FRAME with data[0] = 1): the surviving groups")
                out.append("  depend on the order in which the lanes return their hits.")
            hits = sorted(hit for band in frame.bands for hit in band.result.hits)
            if len(hits) <= 300:
                out.append("  hits (level, x, y): " + " ".join("(%d,%d,%d)" % hit for hit in hits))
            for cx, cy, size, key in frame.detections[:40]:
                out.append("  detection key 0x%06x  centre %.2f, %.2f  size %.2f"
                           % (key, cx / 4096, cy / 4096, size / 4096))
            if len(frame.detections) > 40:
                out.append("  ... %d detections in all" % len(frame.detections))
            if frame.compare:
                for record in frame.boxes:
                    out.append("  box 0x%016x  track %d hits %d misses %d centre %d, %d size %d"
                               % (record, record >> 56 & 63, record >> 52 & 15, record >> 8 & 15,
                                  record >> 40 & 4095, record >> 28 & 4095, record >> 16 & 4095))
                out.append("  end 0x%016x" % frame.end_record)
        out.append("")
        out.append("Estimated core cycles for the case: %d." % total)
        return "\n".join(out) + "\n"

    def save(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "dram.hex"), "w") as handle:
            handle.write("\n".join(self.dram_lines()) + "\n")
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write("\n".join(self.script_lines()) + "\n")
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write(self.summary())


# CASES
def case_basic(words):
    case = Case("basic", "two faces over three frames. The raster covers the pyramid in frame 1 and goes on "
                "with 16 bands a frame while the faces are tracked. Boxes from frame 2 on.", 11)
    case.load_cascade(words)
    width, height = 96, 72
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    case.configure(0x3, len(sizes), quota(passes, 16), track_cfg(2, 1, 3, 6))
    for n in range(3):
        faces = [scene.Face(14 + 3 * n, 20 + n, 24), scene.Face(54 - 2 * n, 28 + 2 * n, 30, tone=110)]
        levels, _ = case.scene_levels(width, height, faces)
        case.store_pyramid(levels)
        if n == 0:
            case.read_back()
        result = case.frame()
        case.expect(len(result.detections) >= 2, "faces not found in frame %d" % (n + 1))
    case.expect(len(case.frames[2].boxes) == 2, "two boxes expected in frame 3")
    return case


def case_track(words):
    case = Case("track", "one face moves steadily, one leaves the picture and is dropped, a third enters and is "
                "found by the raster, which resumes its cursor from frame to frame.", 12)
    case.load_cascade(words)
    width, height = 96, 72
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    level_zero = (width - 24) // lane.N_WIN + 1

    # Frame 1 takes level 0 alone. Frames 2 to 5 share the rest of the pass,
    # so that the cursor comes back to the entering face's band in frame 5.
    entering = scene.Face(4, 47, 24, tone=115)
    reach = passes - level_zero + entering.x // lane.N_WIN + 1
    tracking = (reach + 3) // 4
    case.configure(0x3, len(sizes), quota(level_zero, tracking), track_cfg(2, 1, 3, 8))
    for n in range(6):
        faces = [scene.Face(10 + 3 * n, 12 + 2 * n, 24), scene.Face(58 + 7 * n, 40, 24, tone=150)]
        if n >= 2:
            faces.append(entering)
        levels, _ = case.scene_levels(width, height, faces)
        case.store_pyramid(levels)
        if n == 0:
            case.read_back()
        case.frame()
    case.notes.append("Raster pass of %d bands. A frame with no track, or after a lost one, takes %d (level 0 in "
                      "frame 1) and any other frame %d, so the cursor comes back to level 0 in frame 5."
                      % (passes, level_zero, tracking))
    case.notes.append("The leaving face starts at column 58 and moves 7 pixels a frame. The entering face "
                      "is drawn at column 4 from frame 3 on and is reached when the raster comes back to level 0.")

    found = set()
    followed = set()
    for n, frame in enumerate(case.frames):
        for band in frame.bands:
            if not any(x < 12 and y > 40 for _, x, y in band.result.hits):
                continue
            if band.kind == "raster":
                found.add(n + 1)
            else:
                followed.add(n + 1)
    case.expect(any(frame.dropped for frame in case.frames), "no track was dropped")
    case.expect(found and min(found) > 3, "the raster does not find the entering face after the frame it enters")
    case.expect(followed, "entering face not tracked")
    case.expect(case.frames[-1].live >= 2, "fewer than two tracks at the end")
    return case


def case_misses(words):
    case = Case("misses", "the miss count of the box records. Track 0 misses from frame 2 on, counts up to 15 and "
                "stays there in frame 17, since MAX_MISSES = 15 never drops a track. Track 1 misses in frames 3 to "
                "6 and is found again in frame 7, which clears its count. MAX_MISSES is then set to 0, so track 0 "
                "is dropped in frame 18 with its count at 15, and track 1 at its first miss in frame 19. With "
                "CONFIRM_HITS = 1 both tracks send records from the frame that opens them. The raster runs only "
                "when no track is live or one was lost.", 19)
    case.load_cascade(words)
    width, height = 64, 48
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    plan = [("both", 15), ("right", 15)] + [("none", 15)] * 4 + [("right", 15)] * 11 + [("right", 0), ("none", 0)]
    case.configure(0x3, len(sizes), quota(passes, 0), track_cfg(1, plan[0][1], 3, 6))

    # three pictures on one background
    background = scene.background(width, height, case.rng)
    left = scene.Face(4, 12, 24)
    right = scene.Face(width - 28, 12, 24, tone=150)
    pictures = {}
    for name, faces in (("both", [left, right]), ("right", [right]), ("none", [])):
        image = copy.deepcopy(background)
        scene.draw_faces(image, faces, case.rng)
        case.store_pyramid(scene.pyramid(image, width, height))
        pictures[name] = [case.engine.registers[top.lvl_base(k)] for k in range(len(sizes))]

    # frames, each with its picture and MAX_MISSES
    notes = {"both": "both faces", "right": "right face only", "none": "no face"}
    shown = None
    limits = []
    for n, (name, limit) in enumerate(plan):
        if limits and limit != limits[-1]:
            case.write(top.TRACK_CFG, track_cfg(1, limit, 3, 6))
        if name != shown:
            for k, base in enumerate(pictures[name]):
                case.write(top.lvl_base(k), base)
            shown = name
        if n == 0:
            case.read_back()
        limits.append(limit)
        case.frame(note="%s, MAX_MISSES %d" % (notes[name], limit))

    # records by track
    seen = {}
    sent = []
    for n, frame in enumerate(case.frames):
        records = {}
        for record in frame.boxes:
            records[record >> 56 & 63] = (record >> 8 & 15, record >> 52 & 15)
            seen.setdefault(record >> 8 & 15, []).append(n + 1)
        sent.append(records)
    missing = [value for value in range(16) if value not in seen]
    case.expect(not missing, "miss counts never sent in a box record: %s" % missing)

    def coasts_and_returns(track):
        run = 0
        for before, now in zip(sent, sent[1:]):
            if track not in before or track not in now:
                run = 0
                continue
            misses, hits = now[track]
            if misses == 0 and run >= 3 and hits == before[track][1] + 1:
                return True
            run = run + 1 if misses == before[track][0] + 1 else 0
        return False

    def dropped_after(count, limit):
        return any(track not in now and misses == count and frame.dropped and frame_limit == limit
                   for before, now, frame, frame_limit in zip(sent, sent[1:], case.frames[1:], limits[1:])
                   for track, (misses, _) in before.items())

    case.expect(any(coasts_and_returns(track) for track in range(top.TRACKS)),
                "no track misses for three frames or more and is then found again")
    case.expect(any(now.get(track) == (15, before[track][1]) and limit == 15
                    for before, now, limit in zip(sent, sent[1:], limits[1:])
                    for track, (misses, _) in before.items() if misses == 15),
                "no track stays at 15 misses with MAX_MISSES = 15")
    case.expect(dropped_after(15, 0), "no track is dropped from 15 misses with MAX_MISSES = 0")
    case.expect(dropped_after(0, 0), "no track is dropped at its first miss with MAX_MISSES = 0")
    case.notes.append("Miss counts sent in box records, with the frames that sent them:")
    for value in sorted(seen):
        case.notes.append("  %2d  frames %s" % (value, frame_list(seen[value])))
    return case


def frame_list(frames):
    """Frame numbers as ranges, such as 1-3, 5."""
    spans = []
    for frame in sorted(set(frames)):
        if spans and frame == spans[-1][1] + 1:
            spans[-1][1] = frame
        else:
            spans.append([frame, frame])
    return ", ".join("%d" % low if low == high else "%d-%d" % (low, high) for low, high in spans)


def case_window_mask(words):
    # 73 is prime, so no N_WIN from 2 to 4 divides the level-0 window count.
    width, height = 96, 44
    last_column = width - 24
    case = Case("window_mask", "level 0 has %d window columns, a count that no N_WIN of 2 to 4 divides, with a face "
                "at the right edge. The padding past column %d continues the face, so a window at column %d would "
                "hit if the band's mask were ignored." % (last_column + 1, width - 1, last_column + 1), 13)
    case.load_cascade(words)
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    case.configure(0x3, len(sizes), quota(passes, passes), track_cfg(2, 1, 2, 4))
    program = lane.cascade_program(words)
    for n in range(2):
        faces = [scene.Face(last_column + 1, 10, 24, tone=140), scene.Face(0, 16, 24, tone=120)]
        levels, canvas = case.scene_levels(width, height, faces, canvas_width=round16(width + 1))
        case.store_pyramid(levels, canvas)
        if n == 0:
            case.read_back()
        result = case.frame()
        columns = [x for band in result.bands for k, x, y in band.result.hits if k == 0]
        case.expect(columns and max(columns) == last_column, "no hit at the last window column")
        last = [band for band in result.bands if band.kind == "raster" and band.level == 0][-1]
        case.expect(last.mask == (1 << (last_column - last.x0 + 1)) - 1 and last.mask != (1 << lane.N_WIN) - 1,
                    "last band of level 0 does not mask the windows past column %d" % last_column)
        unmasked = lane.run_band(case.engine.band_pixels(last), 0, last.x0, 0, (1 << lane.N_WIN) - 1, program,
                                 cascade.NORM_FLOOR)
        case.expect(any(x == last_column + 1 for _, x, _ in unmasked.hits),
                    "column %d would not hit without the mask" % (last_column + 1))
    return case


def case_long_band(words):
    case = Case("long_band", "one band of 120 rows. Window rows 6 and 84 hold faces and walk all 32 stages. "
                "The variance changes from row to row, so a normalizer of the wrong window row shows. A faint "
                "face on a flat patch at row 45 is below the normalizer floor and must not hit.", 14)
    case.load_cascade(words)
    width, height = lane.BAND_WIDTH, 120
    case.configure(0x3, 1, quota(1, 1), track_cfg(1, 1, 2, 4))
    image = scene.background(width, height, case.rng, texture=1.5, objects=2, noise=2)
    for y in range(height):
        gain = 1 + (y // 9) % 3
        image[y] = [max(0, min(255, 128 + gain * (p - 128))) for p in image[y]]
    for y in range(42, 72):
        image[y] = [120] * width
    faint = scene.Face(1, 45, 24, tone=120, contrast=0.03)
    scene.draw_faces(image, [faint], case.rng, noise=0)
    scene.draw_faces(image, [scene.Face(1, 6, 24, tone=125), scene.Face(1, 84, 24, tone=145, contrast=0.9)],
                     case.rng)
    case.store_pyramid(scene.pyramid(image, width, height))
    case.read_back()
    result = case.frame()
    rows = sorted({y for band in result.bands for _, _, y in band.result.hits})
    case.expect(any(y > 64 for y in rows), "no hit past row 64")
    case.expect(len(result.boxes) >= 2, "two boxes expected")
    case.expect(not any(40 <= y <= 50 for y in rows), "the faint face hits")
    band = result.bands[0]
    program = lane.cascade_program(case.engine.cascade)
    unfloored = lane.run_band(case.engine.band_pixels(band), 0, band.x0, band.y0, band.mask, program, 0)
    case.expect(any(40 <= y <= 50 for _, _, y in unfloored.hits), "the faint face would not hit without the floor")
    case.notes.append("Rectangles walked by a window row that passes every stage: %d."
                      % sum(len(f.rects) for f in program))
    return case


def case_overflow(words):
    case = Case("overflow", "a strip of 64 faces opens every track in frame 1. In frame 2 one face is away and a "
                "new face shows at the left end, so a detection finds no free track and TRACK_OVERFLOW is set. "
                "In frame 3 the new face moves onto a group boundary, so more than 64 groups are wanted with "
                "MIN_GROUP_HITS = 1 and GROUP_OVERFLOW is set. Frame 3 also sets SEARCH_MARGIN to 0, so each track "
                "searches one band. Frame 3's records are not compared.", 15)
    case.load_cascade(words)
    count = 64
    width, height = 20 + 24 * (count + 1) + 4, 24
    bands = (width - 24) // lane.N_WIN + 1
    case.configure(0x3, 1, quota(bands, 4), track_cfg(2, 2, 2, 1))
    # Tracked faces sit at x = 4 mod 8 so that each one keeps its hits in one group cell.
    # Their tones alternate because two equal neighbours also pass as a face between them.
    tracked = [scene.Face(20 + 24 * i, 0, 24, tone=100 + 60 * (i % 2)) for i in range(1, count + 1)]
    plans = (
        (tracked, "64 faces, one track each"),
        (tracked[1:] + [scene.Face(4, 0, 24, tone=128)], "face 1 away, new face at column 4"),
        (tracked + [scene.Face(14, 0, 24, tone=128)], "every face, new face at column 14, search margin 0"),
    )
    for n, (faces, note) in enumerate(plans):
        if n == 2:
            case.write(top.TRACK_CFG, track_cfg(2, 2, 1, 0))
        levels, _ = case.scene_levels(width, height, faces, texture=0.6, objects=10, limit=1)
        case.store_pyramid(levels)
        if n == 0:
            case.read_back()
        case.frame(compare=n < 2, note=note)
        if n == 1:
            case.read(top.IRQ_STATUS, top.IRQ_TRACK_OVERFLOW)
        if n == 2:
            case.read(top.IRQ_STATUS, top.IRQ_GROUP_OVERFLOW)
    first, second, third = case.frames
    case.expect(first.live == count and not first.track_overflow, "frame 1 should open 64 tracks")
    case.expect(second.track_overflow and not second.group_overflow, "frame 2 should overflow the tracks only")
    case.expect(third.group_overflow and len(third.detections) == 64, "frame 3 must fill the group table")
    case.expect(sum(band.kind == "track" for band in third.bands) == count, "frame 3 should search one band a track")
    return case


def case_workload(words):
    case = Case("workload", "sustained workload: the raster covers the whole pyramid in two frames with every lane "
                "busy, and three faces are found and tracked.", 16)
    case.load_cascade(words)
    width, height = 144, 108
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    first = (passes + 1) // 2
    case.configure(0x3, len(sizes), quota(first, passes - first), track_cfg(2, 2, 3, 4))
    for n in range(2):
        faces = [scene.Face(20 + 2 * n, 30, 24), scene.Face(70, 14 + 2 * n, 30, tone=115),
                 scene.Face(96 - 2 * n, 56, 37.5, tone=140)]
        levels, _ = case.scene_levels(width, height, faces, grain=12)
        case.store_pyramid(levels)
        if n == 0:
            case.read_back()
        case.frame()
    case.notes.append("Raster pass of %d bands, %d in frame 1 and %d in frame 2." % (passes, first, passes - first))
    return case


def zero_feature(rng, mirrored, threshold=0):
    """Three rectangles whose weighted sum is 0 for any picture: a rectangle less its two halves."""
    w = rng.randrange(2, 25)
    h = rng.randrange(1, 25)
    x = rng.randrange(0, 25 - w)
    y = rng.randrange(0, 25 - h)
    sign = -1 if mirrored else 1
    if rng.randrange(2):
        part = rng.randrange(1, w)
        rects = [(x, y, w, h, sign), (x, y, part, h, -sign), (x + part, y, w - part, h, -sign)]
    else:
        h = max(h, 2)
        y = min(y, 24 - h)
        part = rng.randrange(1, h)
        rects = [(x, y, w, h, sign), (x, y, w, part, -sign), (x, y + part, w, h - part, -sign)]
    return lane.Feature(rects, threshold, -100, 1)


def pair_feature(rng):
    """One rectangle taken once with each sign, two issue cycles that sum to 0."""
    w = rng.randrange(1, 25)
    h = rng.randrange(1, 25)
    x = rng.randrange(0, 25 - w)
    y = rng.randrange(0, 25 - h)
    return lane.Feature([(x, y, w, h, 1), (x, y, w, h, -1)], 0, -100, 1)


def exact_cascade(rng, sizes, norm_features=0, pairs_below=0):
    """Every window passes only when each sum is exact, and with norm_features only when the normalizer is 0."""
    program = []
    for stage, size in enumerate(sizes):
        features = []
        for n in range(size):
            if len(program) + n < pairs_below and n % 2 == 0:
                features.append(pair_feature(rng))
            elif n < norm_features:
                # a threshold of 1 turns left exactly when the normalizer is above 0
                features.append(zero_feature(rng, n % 2 == 1, threshold=1))
            else:
                features.append(zero_feature(rng, n % 2 == 1))
        features[-1].stage_end = True
        features[-1].stage_threshold = size
        features[-1].last = stage == len(sizes) - 1
        program.extend(features)
    return [lane.pack_word(feature) for feature in program]


def all_pass_slots(case, result):
    program = lane.cascade_program(case.engine.cascade)
    rects = sum(len(feature.rects) for feature in program)
    slots = 0
    for band in result.bands:
        windows = bin(band.mask).count("1")
        case.expect(len(band.result.hits) == windows * (band.rows - 23), "a window of an exact band does not hit")
        slots += windows * (band.rows - 23) * rects
    return slots


def case_exact(words):
    case = Case("exact", "cascades of features that sum to 0 on any picture, so that every window passes only when "
                "its rectangle sums are exact. Frame 1 walks all 512 words, with words of two and three "
                "rectangles below word 256 and of three above, so that a stage crosses from one cascade memory "
                "to the other. Frame 2 takes a band of 100 rows, past the 64-row integral buffer. Frame 3 has a flat "
                "picture and a floor of 0, and its features also need a normalizer of exactly 0. Every window "
                "hits, so PERF_SLOTS is exact. The testbench writes word 511 without its last flag, since the walk "
                "ends after it anyway. Frames 4 to 6 run 24 levels with the last cascade. Frames 7 to 10 make "
                "writes while a frame runs, with the next doorbell pending: a cascade word reloaded, then a new "
                "SEARCH_MARGIN.", 17)
    width = 23 + 4 * lane.N_WIN
    sizes = ((width, 26), (width, 100), (width, 100))
    case.configure(0x3, 1, quota(4, 4), track_cfg(2, 2, 15, 2))
    # 32 stages over 512 words, with a stage across the boundary of the two cascade memories
    long_stages = [17] * 15 + [15] * 16 + [17]
    cascades = (exact_cascade(case.rng, long_stages, pairs_below=256), exact_cascade(case.rng, [4] * 4),
                exact_cascade(case.rng, [4] * 4, norm_features=2))
    for n, ((level_width, level_height), program) in enumerate(zip(sizes, cascades)):
        case.load_cascade(program)
        if n < 2:
            image = scene.background(level_width, level_height, case.rng, texture=1.5, objects=4, noise=6)
        else:
            case.write(top.NORM_FLOOR, 0)
            image = [[255] * level_width for _ in range(level_height)]
        case.store_pyramid([image])
        if n == 0:
            case.read_back()
        result = case.frame()
        slots = all_pass_slots(case, result)
        # a statistics entry, since the model keeps no PERF_ registers
        case.entries.append((OP_STATS, top.PERF_SLOTS, 0xFFFFFFFF, slots))
        case.notes.append("Frame %d: %d cascade words, %d bands of %d rows, PERF_SLOTS %d."
                          % (n + 1, case.words, len(result.bands), level_height, slots))

    # With the last cascade only flat windows hit. Frame 4 drops track 0 and
    # has a second view of a later track. Frame 5 finds faces at level 7 and
    # at levels 16 to 23, and the track of level 7 searches levels 6 to 8 in
    # frame 6.
    case.write(top.PYRAMID, 24)
    case.write(top.RASTER_QUOTA, quota(32, 32))
    case.write(top.TRACK_CFG, track_cfg(1, 0, 1, 2))
    for n in range(3):
        levels = []
        for k in range(24):
            level_width, level_height = (31, 30) if k == 6 else (25, 24)
            if k == 0:
                level_height = 60
            picture = scene.background(level_width, level_height, case.rng, texture=1.5, objects=4, noise=6)
            if (k == 0 and n == 0) or ((k == 7 or k >= 16) and n > 0):
                for y in range(level_height - 30 if k == 0 else 0, level_height):
                    picture[y] = [200] * level_width
            levels.append(picture)
        case.store_pyramid(levels)
        result = case.frame()
        if n == 0:
            case.expect(case.engine.tracks[0] is None and case.engine.live_count() > 0
                        and len(result.detections) > len(result.opened) + sum(c is not None for c in result.chosen),
                        "frame 4 should free track 0 and drop a second view of a later track")
        if n == 2:
            case.expect(any(band.kind == "track" and band.level == 6 for band in result.bands),
                        "frame 6 should search level 6 for the track of level 7")
        case.notes.append("Frame %d: PYRAMID 24, %d bands, %d detections, %d tracks dropped, %d live."
                          % (n + 4, len(result.bands), len(result.detections), result.dropped, result.live))

    # Frames 7 to 10 write while a frame runs, with the next frame's doorbell
    # pending. In frame 7 word 1 is reloaded, and the commit waits for the
    # core, which then starts frame 8. Level 0 is flat, so with a floor of 0
    # no window of frame 8 reaches word 1, and frame 8 comes out the same
    # whichever of the two the core takes first. Frame 9 needs the new word
    # in every lane. In frame 9 SEARCH_MARGIN changes, which frame 10 must
    # copy when it starts behind frame 9.
    flat = [[200] * 39 for _ in range(60)]
    textured = scene.background(39, 26, case.rng, texture=1.5, objects=4, noise=6)
    case.load_cascade([lane.pack_word(gate_feature()), lane.pack_word(verdict_feature(False))])
    case.write(top.PYRAMID, 2)
    case.store_pyramid([flat, textured])
    left = bands_to_pass_end(case.engine, 2)
    case.write(top.RASTER_QUOTA, quota(left, left))
    reload = [(top.RASTER_QUOTA, quota(8, 8))] + word_writes(1, verdict_feature(True))
    seventh = case.frame(during=reload, chain=True, note="word 1 reloaded, frame 8 pending")
    eighth = case.frame(note="started behind frame 7, flat level 0 only")
    case.expect(seventh.hits == 0 and seventh.live == 0, "frame 7 should find nothing and drop every track")
    case.expect(len(eighth.bands) == 8 and all(band.level == 0 for band in eighth.bands) and eighth.hits == 0,
                "frame 8 should take the 8 flat bands of level 0")
    ninth = case.frame(during=[(top.TRACK_CFG, track_cfg(1, 0, 1, 8))], chain=True,
                       note="every window hits through word 1, frame 10 pending")
    case.expect(ninth.hits == 8 * lane.N_WIN * 3 and all(band.level == 1 for band in ninth.bands),
                "every window of the 8 bands of level 1 should hit in frame 9")
    unchanged = copy.deepcopy(case.engine)
    unchanged.write(top.TRACK_CFG, track_cfg(1, 0, 1, 2))
    tenth = case.frame(note="started behind frame 9 with SEARCH_MARGIN 8")
    case.expect(unchanged.frame().stats != tenth.stats, "frame 10 should differ with the margin of frame 9")

    # leave the trained cascade loaded, as the other cases do
    case.load_cascade(words)
    return case


def pass_feature(stage_end, last):
    """A feature whose two leaves both reach the stage threshold, so every window passes it."""
    return lane.Feature([(0, 0, 24, 24, 1), (0, 0, 12, 24, -1)], 0, 1, 1, stage_end, last, 1)


def gate_feature():
    """A stage of one feature that a window passes exactly when its normalizer is above 0."""
    return lane.Feature([(0, 0, 24, 24, 1), (0, 0, 24, 24, -1)], 1, 1, 0, True, False, 1)


def verdict_feature(passes):
    """A last stage that every window passes, or that every window fails."""
    leaf = 1 if passes else 0
    return lane.Feature([(0, 0, 24, 24, 1), (0, 0, 12, 24, -1)], 0, leaf, leaf, True, True, 1)


def word_writes(address, feature):
    word = lane.pack_word(feature)
    writes = [(top.CSC_ADDR, address)]
    for part in range(4):
        writes.append((top.CSC_DATA0 + 4 * part, word >> (32 * part) & 0xFFFFFFFF))
    return writes


def bands_to_pass_end(engine, pyramid):
    """Raster bands from the cursor to the last band of the pass."""
    probe = copy.deepcopy(engine)
    count = 0
    while True:
        band = probe.raster_bands(1, pyramid)[0]
        count += 1
        if band.level == pyramid - 1 and band.x0 + lane.N_WIN > probe.level_geometry(band.level)[0] - 24:
            return count


def case_word_zero(words):
    case = Case("word_zero", "cascades whose word 0 ends a stage, so the walker may take no memory slot in the "
                "cycle that reads it. Frames 1 and 2 put a stage of one feature, which every window passes, in "
                "front of the trained cascade and track a face that moves one pixel up and left. KF_P_POS, "
                "KF_P_VEL and KF_Q_POS make the first prediction of a new track saturate below -2^31, and with "
                "KF_R = 1.0 the innovation variance comes out 0 and is raised to 1, so an error of two units in "
                "the saturated value changes the gain by half and moves the box by about 1,000 pixels. Frame 3 "
                "walks a cascade of one word, which ends the last stage. Every window hits in 65 bands of 512 "
                "window rows, so the hit count of FRAME_STATS saturates at 65535. Frame 4 sets KF_Q_POS to 2^31 - 1, "
                "so the predicted P00 of the tracks opened in frame 3 saturates above 2^31 - 1. Its level 0 is 31 "
                "pixels wide, so two of those tracks find their detection three pixels to the right, and their "
                "boxes move there only with a gain near 1.", 18)
    case.load_cascade([lane.pack_word(pass_feature(True, False))] + words)
    width, height = 96, 72
    sizes = scene.level_sizes(width, height)
    passes = sum((w - 24) // lane.N_WIN + 1 for w, _ in sizes)
    case.configure(0x3, len(sizes), quota(passes, 16), track_cfg(2, 1, 3, 6))
    case.write(top.KF_P_POS, 0x80000000)
    case.write(top.KF_P_VEL, -4096 & 0xFFFFFFFF)
    case.write(top.KF_Q_POS, 0x7FFFF000)
    case.write(top.KF_R, 4096)
    for n in range(2):
        levels, _ = case.scene_levels(width, height, [scene.Face(40 - n, 24 - n, 24)])
        case.store_pyramid(levels)
        if n == 0:
            case.read_back()
        case.frame()
    case.expect(len(case.frames[1].boxes) == 1, "frame 2 should send the box of the tracked face")

    rows = 512 + 23
    bands = 65
    case.load_cascade([lane.pack_word(pass_feature(True, True))])
    for address, value in DEFAULT_SETTINGS.items():
        case.write(address, value)
    case.write(top.PYRAMID, 1)
    case.write(top.RASTER_QUOTA, quota(bands, bands))
    image = scene.background(lane.BAND_WIDTH, rows, case.rng, texture=1.5, objects=4, noise=6)
    case.store_pyramid([image])
    result = case.frame()
    case.expect(result.hits == bands * 2 * (rows - 23) and result.hits > 0xFFFF,
                "frame 3 should have more than 65535 hits")
    case.expect(not result.group_overflow, "frame 3 should fill no more than the group table")
    case.notes.append("Frame 3: %d bands of %d rows, %d hits, FRAME_STATS hits field 0x%04x."
                      % (len(result.bands), rows, result.hits, result.stats & 0xFFFF))

    # positive saturation
    predicted = case.engine.live_count()
    case.write(top.KF_Q_POS, 0x7FFFFFFF)
    case.write(top.RASTER_QUOTA, quota(1, 1))
    image = scene.background(31, 40, case.rng, texture=1.5, objects=4, noise=6)
    case.store_pyramid([image])
    result = case.frame()
    updated = [index for index, choice in enumerate(result.chosen) if choice is not None]
    columns = [box >> 40 & 4095 for box in result.boxes if box >> 56 & 63 in updated]
    case.expect(len(columns) >= 2 and set(columns) == {16}, "frame 4 should move two boxes to column 16")
    case.notes.append("Frame 4: %d tracks predicted, %d updated, %d boxes."
                      % (predicted, len(updated), len(result.boxes)))
    return case


CASES = (case_basic, case_track, case_misses, case_window_mask, case_long_band, case_overflow, case_workload,
         case_exact, case_word_zero)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    failed = False
    features, _ = cascade.build()
    words = [lane.pack_word(feature) for feature in features]
    for make in CASES:
        name = make.__name__[5:]
        if options.only and name not in options.only:
            continue
        case = make(words)
        case.save(options.out)
        print("%-12s %3d frames %6d script entries %8d estimated cycles"
              % (case.name, len(case.frames), len(case.entries) + 1, sum(f.cycles for f in case.frames)))
        for problem in case.problems:
            print("gen_cases: %s: %s" % (case.name, problem))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
