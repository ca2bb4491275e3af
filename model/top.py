"""Frame controller of the top: bands, grouping, association, Kalman tracks and box records."""

import arith
import lane

ID_VALUE = 0x46445410 + lane.N_WIN
TRACKS = 64
GROUPS = 64

GATE_INCLUSIVE = True        # a distance equal to the gate is inside it

# REGISTER OFFSETS
ID = 0x000
CTRL = 0x004
DOORBELL = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
PYRAMID = 0x018
RASTER_QUOTA = 0x01C
TRACK_CFG = 0x020
KF_Q_POS = 0x024
KF_Q_VEL = 0x028
KF_R = 0x02C
KF_P_POS = 0x030
KF_P_VEL = 0x034
NORM_FLOOR = 0x038
FRAME_STATS = 0x03C
CSC_ADDR = 0x040
CSC_DATA0 = 0x044
PERF_CYCLES = 0x058
PERF_SLOTS = 0x05C


def lvl_base(k):
    return 0x100 + 16 * k


def lvl_size(k):
    return 0x104 + 16 * k


def lvl_stride(k):
    return 0x108 + 16 * k


READ_MASKS = {
    CTRL: 0x3, IRQ_ENABLE: 0x1F, PYRAMID: 0x1F, RASTER_QUOTA: 0xFFFFFFFF, TRACK_CFG: 0x00FF0FFF,
    KF_Q_POS: 0xFFFFFFFF, KF_Q_VEL: 0xFFFFFFFF, KF_R: 0xFFFFFFFF, KF_P_POS: 0xFFFFFFFF,
    KF_P_VEL: 0xFFFFFFFF, NORM_FLOOR: 0x1FFFF, CSC_ADDR: 0x1FF,
}
for _k in range(arith.LEVELS):
    READ_MASKS[lvl_base(_k)] = 0xFFFFFFFF
    READ_MASKS[lvl_size(_k)] = 0x0FFF0FFF
    READ_MASKS[lvl_stride(_k)] = 0x0000FFFF

IRQ_FRAME_DONE = 1
IRQ_GROUP_OVERFLOW = 4
IRQ_TRACK_OVERFLOW = 8


class Track:
    def __init__(self, z, p_pos, p_vel):
        self.axes = [[value, 0, p_pos, 0, p_vel] for value in z]
        self.hits = 1
        self.misses = 0

    def position(self):
        return [axis[0] for axis in self.axes]


class Band:
    def __init__(self, kind, level, x0, y0, rows, mask):
        self.kind = kind
        self.level = level
        self.x0 = x0
        self.y0 = y0
        self.rows = rows
        self.mask = mask
        self.result = None


class FrameResult:
    pass


def distance(detection, position):
    return abs(detection[0] - position[0]) + abs(detection[1] - position[1])


def inside_gate(dist, gate, ties=None):
    if dist == gate and ties is not None:
        ties.append(dist)
    return dist <= gate if GATE_INCLUSIVE else dist < gate


class Engine:
    def __init__(self, dram):
        self.dram = dram
        self.registers = {address: 0 for address in READ_MASKS}
        self.cascade = [0] * 512
        self.cascade_word = [0] * 4
        self.irq_status = 0
        self.tag = 0
        self.finished_tag = 0
        self.frame_stats = 0
        self.tracks = [None] * TRACKS
        self.cursor = (0, 0)
        self.lost_track = False

    # CONTROL PORT
    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == DOORBELL:
            raise ValueError("doorbell goes through frame()")
        if address == IRQ_STATUS:
            self.irq_status &= ~value
        elif CSC_DATA0 <= address <= CSC_DATA0 + 12:
            index = (address - CSC_DATA0) // 4
            self.cascade_word[index] = value
            if index == 3:
                slot = self.registers[CSC_ADDR] & 0x1FF
                self.cascade[slot] = sum(part << (32 * n) for n, part in enumerate(self.cascade_word))
                self.registers[CSC_ADDR] = (slot + 1) & 0x1FF
        elif address in READ_MASKS:
            if address >= 0x100 and (address - 0x100) % 16 in (0, 8):
                value &= ~0xF
            self.registers[address] = value & READ_MASKS[address]
        else:
            raise ValueError("no register at 0x%03x" % address)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.finished_tag << 8 | self.live_count() << 16
        if address == IRQ_STATUS:
            return self.irq_status
        if address == FRAME_STATS:
            return self.frame_stats
        return self.registers[address]

    def live_count(self):
        return sum(track is not None for track in self.tracks)

    def level_geometry(self, k):
        size = self.registers[lvl_size(k)]
        return size & 0xFFF, size >> 16 & 0xFFF

    # BANDS
    def search_bands(self, track, settings):
        pyramid = settings["pyramid"]
        margin = settings["margin"]
        px, py, ps = track.position()
        centre = sum(1 for k in range(1, pyramid) if ps >= arith.SPLIT12[k])
        bands = []
        for k in (centre - 1, centre, centre + 1):
            if k < 0 or k >= pyramid:
                continue
            width, height = self.level_geometry(k)
            cx = arith.mac(px, arith.INV16[k], 0, 16) >> 12
            cy = arith.mac(py, arith.INV16[k], 0, 16) >> 12
            x_lo = max(cx - 12 - margin, 0)
            x_hi = min(cx - 12 + margin, width - 24)
            y_lo = max(cy - 12 - margin, 0)
            y_hi = min(cy - 12 + margin, height - 24)
            if x_lo > x_hi or y_lo > y_hi:
                continue
            for x0 in range(x_lo, x_hi + 1, lane.N_WIN):
                bands.append(Band("track", k, x0, y_lo, y_hi - y_lo + 24, self.window_mask(x0, width)))
        return bands

    @staticmethod
    def window_mask(x0, width):
        return sum(1 << i for i in range(lane.N_WIN) if x0 + i <= width - 24)

    def raster_bands(self, quota, pyramid):
        bands = []
        level, x0 = self.cursor
        for _ in range(quota):
            # a cursor left on a level that PYRAMID no longer holds restarts
            if level >= pyramid:
                level, x0 = 0, 0
            while x0 > self.level_geometry(level)[0] - 24:
                level, x0 = (level + 1) % pyramid, 0
            width, height = self.level_geometry(level)
            bands.append(Band("raster", level, x0, 0, height, self.window_mask(x0, width)))
            x0 += lane.N_WIN
        self.cursor = (level, x0)
        return bands

    def band_pixels(self, band):
        base = self.registers[lvl_base(band.level)]
        stride = self.registers[lvl_stride(band.level)]
        pixels = []
        for r in range(band.rows):
            start = base + (band.y0 + r) * stride + band.x0
            pixels.append(list(self.dram[start:start + lane.BAND_WIDTH]))
        return pixels

    def band_beats(self, band):
        base = self.registers[lvl_base(band.level)]
        stride = self.registers[lvl_stride(band.level)]
        beats = 0
        for r in range(band.rows):
            start = base + (band.y0 + r) * stride + band.x0
            beats += (start + lane.BAND_WIDTH - 1) // 16 - start // 16 + 1
        return beats

    # FRAME
    def frame(self):
        ctrl = self.registers[CTRL]
        assert ctrl & 1, "doorbell while ENABLE is 0"
        track_cfg = self.registers[TRACK_CFG]
        settings = {
            "raster": ctrl >> 1 & 1,
            "pyramid": self.registers[PYRAMID] & 0x1F,
            "quota": self.registers[RASTER_QUOTA],
            "confirm": track_cfg & 0xF,
            "max_misses": track_cfg >> 4 & 0xF,
            "min_hits": track_cfg >> 8 & 0xF,
            "margin": track_cfg >> 16 & 0xFF,
            "q_pos": arith.wrap32(self.registers[KF_Q_POS]),
            "q_vel": arith.wrap32(self.registers[KF_Q_VEL]),
            "r": arith.wrap32(self.registers[KF_R]),
            "p_pos": arith.wrap32(self.registers[KF_P_POS]),
            "p_vel": arith.wrap32(self.registers[KF_P_VEL]),
            "norm_floor": self.registers[NORM_FLOOR] & 0x1FFFF,
        }
        assert 1 <= settings["pyramid"] <= arith.LEVELS
        self.tag = (self.tag + 1) & 0xFF
        result = FrameResult()
        result.tag = self.tag
        program = lane.cascade_program(self.cascade)

        # prediction
        live_at_start = self.live_count()
        for track in self.tracks:
            if track is not None:
                track.axes = [arith.predict_axis(axis, settings["q_pos"], settings["q_vel"]) for axis in track.axes]

        # band list
        bands = []
        for track in self.tracks:
            if track is not None:
                bands += self.search_bands(track, settings)
        if live_at_start == 0 or self.lost_track:
            quota = settings["quota"] >> 16 & 0xFFFF
        else:
            quota = settings["quota"] & 0xFFFF
        if settings["raster"]:
            bands += self.raster_bands(quota, settings["pyramid"])

        # lanes and grouping
        groups = {}
        keys_seen = set()
        hit_count = 0
        group_overflow = False
        for band in bands:
            band.result = lane.run_band(self.band_pixels(band), band.level, band.x0, band.y0, band.mask,
                                        program, settings["norm_floor"])
            for k, x, y in band.result.hits:
                hit_count += 1
                key = k << 18 | (y >> 3) << 9 | (x >> 3)
                keys_seen.add(key)
                group = groups.get(key)
                if group is None:
                    if len(groups) == GROUPS:
                        group_overflow = True
                        continue
                    group = groups[key] = [x, x, y, y, 0]
                group[0] = min(group[0], x)
                group[1] = max(group[1], x)
                group[2] = min(group[2], y)
                group[3] = max(group[3], y)
                group[4] = min(group[4] + 1, 15)

        # detections
        detections = []
        for key in sorted(groups):
            x_min, x_max, y_min, y_max, count = groups[key]
            if count < settings["min_hits"]:
                continue
            k = key >> 18
            cxk = (x_min + x_max) * 2048 + 12 * 4096
            cyk = (y_min + y_max) * 2048 + 12 * 4096
            detections.append((arith.mac(cxk, arith.SCALE16[k], 0, 16), arith.mac(cyk, arith.SCALE16[k], 0, 16),
                               arith.SIZE12[k], key))

        # association
        ties = []
        free = [True] * len(detections)
        chosen = [None] * TRACKS
        for index, track in enumerate(self.tracks):
            if track is None:
                continue
            position = track.position()
            gate = position[2] >> 1
            best = None
            for n, detection in enumerate(detections):
                if not free[n]:
                    continue
                dist = distance(detection, position)
                if inside_gate(dist, gate, ties) and (best is None or dist < best[0]):
                    best = (dist, n)
            if best is not None:
                free[best[1]] = False
                chosen[index] = best[1]

        # update and misses
        dropped = 0
        for index, track in enumerate(self.tracks):
            if track is None:
                continue
            if chosen[index] is not None:
                z = detections[chosen[index]][:3]
                track.axes = [arith.update_axis(axis, z[a], settings["r"]) for a, axis in enumerate(track.axes)]
                track.hits = min(track.hits + 1, 15)
                track.misses = 0
            else:
                track.misses = min(track.misses + 1, 15)
                if track.misses > settings["max_misses"]:
                    self.tracks[index] = None
                    dropped += 1
        self.lost_track = dropped > 0

        # new tracks
        track_overflow = False
        opened = []
        for n, detection in enumerate(detections):
            if not free[n]:
                continue
            second_view = False
            for track in self.tracks:
                if track is not None:
                    position = track.position()
                    if inside_gate(distance(detection, position), position[2] >> 1, ties):
                        second_view = True
                        break
            if second_view:
                continue
            if None not in self.tracks:
                track_overflow = True
                continue
            index = self.tracks.index(None)
            self.tracks[index] = Track(detection[:3], settings["p_pos"], settings["p_vel"])
            opened.append(index)

        # box records
        boxes = []
        for index, track in enumerate(self.tracks):
            if track is None or track.hits < settings["confirm"]:
                continue
            fields = [max(0, min(4095, (q + 2048) >> 12)) for q in track.position()]
            boxes.append(1 << 62 | index << 56 | track.hits << 52 | fields[0] << 40 | fields[1] << 28
                         | fields[2] << 16 | track.misses << 8 | self.tag)
        end_record = 2 << 62 | len(boxes) << 8 | self.tag

        # status
        self.irq_status |= IRQ_FRAME_DONE
        if group_overflow:
            self.irq_status |= IRQ_GROUP_OVERFLOW
        if track_overflow:
            self.irq_status |= IRQ_TRACK_OVERFLOW
        self.finished_tag = self.tag
        self.frame_stats = min(hit_count, 0xFFFF) | len(detections) << 16 | min(len(bands), 255) << 24

        result.bands = bands
        result.quota = quota
        result.hits = hit_count
        result.groups = len(groups)
        result.detections = detections
        result.chosen = chosen
        result.opened = opened
        result.boxes = boxes
        result.end_record = end_record
        result.group_overflow = group_overflow
        result.track_overflow = track_overflow
        result.stats = self.frame_stats
        result.live = self.live_count()
        result.dropped = dropped
        result.keys_seen = len(keys_seen)
        result.gate_ties = len(ties)
        result.beats = sum(self.band_beats(band) for band in bands)
        return result
