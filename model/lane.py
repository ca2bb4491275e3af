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
        self.least_live_slots = 0   # without the issues after a failing stage
        self.dead_slots = 0
        self.stages_passed = []
        self.fates = []             # per window row: (word, passed) of each window, None where masked


def run_band(pixels, level, x0, y0, mask, program, norm_floor):
    """Hits (level, x, y) in link order, with the walk counts used for the cycle estimate."""
    rows_count = len(pixels)
    assert rows_count >= 1 and all(len(line) == BAND_WIDTH for line in pixels)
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
        leave = [None] * N_WIN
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
                        leave[i] = index
                        result.stages_passed.append(stage)
                    elif feature.last:
                        live[i] = False
                        passed[i] = True
                        finish[i] = ends[index]
                        leave[i] = index
                        result.stages_passed.append(stage + 1)
                    stage_sum[i] = 0
            if feature.stage_end:
                stage += 1

        result.fates.append([(leave[i], passed[i]) if mask >> i & 1 else None for i in range(N_WIN)])

        # walk counts
        evaluated = [i for i in range(N_WIN) if mask >> i & 1]
        row_end = max((finish[i] for i in evaluated), default=0)
        issued = min(row_end + VERDICT_LATENCY, total_rects)
        result.row_cycles.append(row_end + VERDICT_LATENCY + ROW_OVERHEAD)
        # A failing window counts until its verdict reaches the sequencer.
        # Grants that stall the walker are not modelled, so this is an estimate.
        live_slots = sum(min(finish[i] + FAIL_LIVE_ISSUES, issued) for i in evaluated)
        result.live_slots += live_slots
        result.least_live_slots += sum(finish[i] for i in evaluated)
        result.dead_slots += N_WIN * issued - live_slots
        for i in range(N_WIN):
            if passed[i]:
                result.hits.append((level, x0 + i, y0 + w))
    return result



# CYCLE TIMING
# The cycles that each band takes at the lane's ports, for the band cycle
# check of the lane's testbench. The constants below are those that the
# count depends on and that the specification leaves open.
RECEIVE_DEPTH = 8         # beats in the band receiver, which is ready while it holds at most 4
BUILDER_STAGES = 5        # beat stages ahead of the row write register
ROWS_AHEAD = 60           # rows the builder may be past the window row in evaluation
SQUARE_QUEUE = 8          # window rows of square sums
ROOT_CYCLES = 15          # corner read grant to the normalizer result
VERDICT_CYCLES = 8        # last rectangle of a stage-end word to its verdict at the sequencer
HOLD_AGE = 12             # cycles a wanted grant waits before the walker holds its fetches
SOON_ROWS = WINDOW + 2    # rows from the next window row whose write is wanted at once
HIT_DEPTH = 8             # records in the testbench's hit queue, which is ready while it holds at most 4

FREE, RUN, FINISH, DONE = range(4)


def random_below(state, limit):
    """The testbench's xorshift generator: the next state and a draw below limit."""
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state, (state % limit if limit else 0)


class TimedBand:
    def __init__(self, rows, mask, fates, program, hits):
        self.rows = rows
        self.mask = mask
        self.fates = fates        # from run_band
        self.program = program
        self.hits = hits          # hit count of each window row
        self.header_cycle = None
        self.done_cycle = None


def word_facts(program, addr):
    """stage_end, last and rectangle count of the word at addr."""
    if addr < len(program):
        feature = program[addr]
        stage_end, last, count = feature.stage_end, feature.stage_end and feature.last, len(feature.rects)
    else:
        stage_end, last, count = False, False, 2
    if addr == 511:
        stage_end = last = True
    return stage_end, last, count


class Slot:
    def __init__(self):
        self.state = FREE
        self.tag = 0
        self.band = None
        self.row = 0
        self.live = [False] * N_WIN
        self.hits = 0
        self.hits_known = False
        self.last_row = False


class LaneTiming:
    """Cycle model of one lane between the testbench's link ends."""

    def __init__(self):
        self.cycle = 0
        self.beat_base = 0               # beats of the case queued before the last reset
        self.stream = []
        # testbench stalls, off until stall()
        self.gap_percent = 0
        self.hold_limit = 0
        self.gap_random = 0
        self.hold_random = 0
        self.draining = True
        self.drain_left = 0
        self.reset()

    def reset(self):
        # beats not yet sent are dropped, as the testbench does
        self.beat_base += len(self.stream)
        self.stream = []
        self.sent = 0
        self.ready_copy = False
        self.pin = None
        self.link = None
        self.queue = []
        self.band_ready = False
        # hit link: the lane's copy of hit_ready, the testbench's register, hit_valid and the queue
        self.ready_q = False
        self.bench_ready = False
        self.hit_link = None
        self.hit_queue = []
        # builder
        self.stages = [None] * BUILDER_STAGES
        self.pending = None               # (row, pushes)
        self.write_soon = True
        self.last_pending = (0, False)
        self.next_row = 0
        self.rows_left = 0
        self.second_next = False
        self.row_count = 0
        self.parity = 0
        self.pushes_in_flight = 0
        self.squares = []
        # normalizer
        self.busy = False
        self.root_at = None
        self.root_row = None
        self.head = None
        self.spare = None
        # sequencer
        self.entries = [None, None]       # [band, walked]
        self.emit_band = 0
        self.emit_phase = 0
        self.emit_tag = 0
        self.slots = [Slot(), Slot()]
        self.verdicts = []                # (cycle, tag, addr)
        # walker
        self.first_stage_end = True
        self.walking = False
        self.next_addr = 0
        self.walk_tag = 0
        self.walk_top = 0
        self.next_tag = 0
        self.next_top = 0
        self.next_index = 0
        self.next_band = 0
        self.fetch_pending = False
        self.pending_start = False
        self.pending_addr = 0
        self.first_issued = False
        self.word = None                  # [addr, phase, program]
        self.walk_program = None
        self.last_seen = False
        self.issue_tag = 0
        self.age = 0

    # script
    def cascade_write(self):
        self.first_stage_end = True

    def stall(self, gap_percent, hold_limit, gap_seed, hold_seed):
        """Band gaps and hit_ready holds of the testbench, drawn from the next cycle on."""
        self.gap_percent = gap_percent
        self.hold_limit = hold_limit
        self.gap_random = gap_seed
        self.hold_random = hold_seed

    def send_band(self, band):
        self.stream.append((band, "header"))
        for _ in range(band.rows):
            self.stream += [(band, "first"), (band, "second")]

    def busy_lane(self):
        return (self.sent < len(self.stream) or self.pin is not None or self.link is not None or self.queue
                or any(self.stages) or self.pending is not None or any(self.entries)
                or self.hit_link is not None or self.hit_queue)

    def drain(self, limit=100000):
        start = self.cycle
        while self.busy_lane():
            self.step()
            if self.cycle - start > limit:
                raise RuntimeError("lane cycle model does not finish")

    def run_to_beat(self, beats):
        while self.beat_base + self.sent < beats:
            self.step()

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def step(self):
        t = self.cycle

        # WALKER
        walk_slot = self.slots[self.walk_tag & 1]
        all_dead = not any(walk_slot.live)
        if self.word is not None:
            word_stage_end, word_last, word_count = word_facts(self.word[2], self.word[0])
            phase = self.word[1]
        else:
            word_stage_end, word_last, word_count = False, False, 2
            phase = 0
        last_phase = phase == word_count - 1
        fetch_window = phase >= word_count - 2
        window_top = self.walk_top if self.walking else self.next_top

        abandon = self.walking and all_dead and self.first_issued
        word_live = self.word is not None and not abandon
        pending_clear = not self.fetch_pending or abandon or (self.pending_start and not self.first_stage_end)
        grant_window = (not word_live and pending_clear) or \
            (not self.fetch_pending and self.word is not None and phase == 0 and not word_stage_end)

        take = self.fetch_pending and self.pending_start
        norm_request = bool(self.squares) and not self.busy and (self.spare is None or take)
        write_request = self.pending is not None
        norm_grant = norm_request and grant_window
        write_grant = write_request and grant_window and not norm_request and (not word_live or self.write_soon)
        grant = norm_grant or write_grant
        issue = word_live and not grant
        hold = self.age >= HOLD_AGE

        row_over = word_last if self.word is not None else self.last_seen
        continue_row = self.walking and not row_over and not all_dead
        fetch_slot = (not self.fetch_pending or abandon) and (not word_live or (issue and fetch_window))
        entry = self.entries[self.next_band]
        start_ready = skip = False
        if entry is not None and not entry[1]:
            band = entry[0]
            start_ready = (band.rows >= WINDOW and self.head == self.next_top
                           and self.slots[self.next_tag & 1].state == FREE)
            skip = band.rows < WINDOW and self.next_index == 0 and self.next_row - self.next_top > band.rows
        fetch = fetch_start = row_end = False
        fetch_addr = self.next_addr
        if fetch_slot and not hold:
            if continue_row:
                fetch = True
            else:
                row_end = self.walking
                if start_ready:
                    fetch = fetch_start = True
                    fetch_addr = 0
        elif fetch_slot and self.walking and not continue_row:
            row_end = True

        # BUILDER
        head_kind = None
        if self.queue:
            head_kind = "second" if self.second_next else ("header" if self.rows_left == 0 else "first")
        ahead = self.next_row - window_top
        room = len(self.squares) + self.pushes_in_flight < SQUARE_QUEUE
        if head_kind == "header":
            admit = self.entries[self.parity] is None and ahead < ROWS_AHEAD
        elif head_kind == "first":
            admit = ahead < ROWS_AHEAD and (self.row_count < WINDOW - 1 or room)
        else:
            admit = head_kind == "second"
        advance = self.pending is None or write_grant
        take_beat = advance and admit
        finishing = self.stages[-1] if advance else None
        if finishing is not None and finishing[0] != "first":
            soon_row, soon_pushes = finishing[1], finishing[0] == "second" and finishing[2] >= WINDOW - 1
        elif self.pending is not None:
            soon_row, soon_pushes = self.pending
        else:
            soon_row, soon_pushes = self.last_pending
        write_soon = not soon_pushes or soon_row - self.next_top < SOON_ROWS

        # SEQUENCER
        arrived = [v for v in self.verdicts if v[0] == t]
        self.verdicts = [v for v in self.verdicts if v[0] > t]
        released = None
        send = None
        emit = self.entries[self.emit_band]
        if self.ready_q and emit is not None:
            slot = self.slots[self.emit_tag & 1]
            waiting = slot.state == DONE and slot.tag == self.emit_tag
            if self.emit_phase == 0:
                if emit[0].rows < WINDOW:
                    if emit[1]:
                        self.emit_phase = 1
                elif waiting and slot.hits_known and slot.hits > 0:
                    send = ("hit", emit[0])
                    slot.hits -= 1
                elif waiting:
                    released = slot
                    self.emit_tag = (self.emit_tag + 1) & 3
                    if slot.last_row:
                        self.emit_phase = 1
            elif self.emit_phase == 1:
                send = ("stats", emit[0])
                self.emit_phase = 2
            else:
                send = ("done", emit[0])
                self.entries[self.emit_band] = None
                self.emit_band ^= 1
                self.emit_phase = 0
        for slot in self.slots:
            live_next = list(slot.live)
            last_verdict = False
            for _, tag, addr in arrived:
                if slot.tag == tag and slot.state in (RUN, FINISH):
                    stage_end, last, _ = word_facts(slot.band.program, addr)
                    fates = slot.band.fates[slot.row]
                    passes = [f is not None and (f[1] or f[0] > addr) for f in fates]
                    live_next = [a and b for a, b in zip(live_next, passes)]
                    if last:
                        slot.hits = sum(live_next)
                        slot.hits_known = True
                        slot.state = DONE
                        last_verdict = True
                    elif slot.state == FINISH and not any(live_next):
                        slot.state = DONE
            state_before = slot.state
            slot.live = live_next
            if row_end and slot is walk_slot and slot.tag == self.walk_tag and not last_verdict \
                    and state_before == RUN:
                slot.state = DONE if not any(live_next) else FINISH
            if slot is released:
                slot.state = FREE
        if fetch_start:
            band = entry[0]
            slot = self.slots[self.next_tag & 1]
            slot.state = RUN
            slot.tag = self.next_tag
            slot.band = band
            slot.row = self.next_index
            slot.last_row = self.next_index == band.rows - WINDOW
            slot.live = [f is not None for f in band.fates[self.next_index]]
            slot.hits = 0
            slot.hits_known = False

        # TESTBENCH HIT RECEIVER
        # A band is done when the testbench takes its band-done record from the queue.
        if self.hit_link is not None:
            assert len(self.hit_queue) < HIT_DEPTH, "hit record overflows the testbench's queue"
            self.hit_queue.append(self.hit_link)
        if self.hold_limit:
            if self.drain_left == 0:
                self.draining = not self.draining
                limit = self.hold_limit // 4 + 1 if self.draining else self.hold_limit
                self.hold_random, draw = random_below(self.hold_random, limit)
                self.drain_left = 1 + draw
            self.drain_left -= 1
        if self.draining and self.hit_queue:
            kind, band = self.hit_queue.pop(0)
            if kind == "done":
                band.done_cycle = t
        self.hit_link = send
        # the lane registers hit_ready one edge after the testbench sets it
        self.ready_q = self.bench_ready
        self.bench_ready = len(self.hit_queue) <= HIT_DEPTH - 4

        # WALKER REGISTERS
        if fetch_start:
            self.first_issued = False
        elif issue and last_phase and self.issue_tag == self.walk_tag:
            self.first_issued = True
        if self.word is not None and self.word[0] == 0:
            self.first_stage_end = word_stage_end
        if grant or not (norm_request or (write_request and self.write_soon)):
            self.age = 0
        elif not hold:
            self.age += 1
        pending, pending_start, pending_addr = self.fetch_pending, self.pending_start, self.pending_addr
        self.fetch_pending = fetch
        self.pending_start = fetch_start
        self.pending_addr = fetch_addr
        if fetch:
            self.next_addr = fetch_addr + 1
        if row_end:
            self.walking = False
        if fetch_start:
            band = entry[0]
            self.walking = True
            self.walk_tag = self.next_tag
            self.walk_top = self.next_top
            self.walk_program = band.program
            self.next_tag = (self.next_tag + 1) & 3
            if self.next_index == band.rows - WINDOW:
                self.next_index = 0
                self.next_top += WINDOW + 1
                entry[1] = True
                self.next_band ^= 1
            else:
                self.next_index += 1
                self.next_top += 1
        elif skip:
            entry[1] = True
            self.next_top += entry[0].rows + 1
            self.next_band ^= 1
        if self.word is not None:
            self.last_seen = word_last
        if issue:
            if last_phase:
                if word_stage_end:
                    self.verdicts.append((t + VERDICT_CYCLES, self.issue_tag, self.word[0]))
                self.word = None
            else:
                self.word[1] += 1
        if abandon:
            self.word = None
        if pending and not abandon:
            self.word = [pending_addr, 0, self.walk_program]
            if pending_start:
                self.last_seen = False
                self.issue_tag = self.walk_tag

        # NORMALIZER REGISTERS
        done = self.root_at == t
        fill_head = done and (self.head is None or (take and self.spare is None))
        if take:
            self.head, self.spare = self.spare, None
        if fill_head:
            self.head = self.root_row
        elif done:
            self.spare = self.root_row
        if done:
            self.busy = False
        if norm_grant:
            self.busy = True
            self.root_row = self.squares.pop(0)
            self.root_at = t + ROOT_CYCLES

        # BUILDER REGISTERS
        self.write_soon = write_soon
        if write_grant:
            row, pushes = self.pending
            if pushes:
                self.squares.append(row - WINDOW)
                self.pushes_in_flight -= 1
            self.pending = None
        if finishing is not None and finishing[0] != "first":
            self.pending = (finishing[1], finishing[0] == "second" and finishing[2] >= WINDOW - 1)
            self.last_pending = self.pending
        if advance:
            stage = None
            if take_beat:
                band, kind = self.queue.pop(0)
                if kind == "header":
                    stage = ("header", self.next_row, 0)
                    self.rows_left = band.rows
                    self.row_count = 0
                    self.next_row += 1
                    self.entries[self.parity] = [band, False]
                    self.parity ^= 1
                elif kind == "first":
                    stage = ("first", self.next_row, self.row_count)
                    self.second_next = True
                    if self.row_count >= WINDOW - 1:
                        self.pushes_in_flight += 1
                else:
                    stage = ("second", self.next_row, self.row_count)
                    self.second_next = False
                    self.rows_left -= 1
                    self.row_count += 1
                    self.next_row += 1
            self.stages = [stage] + self.stages[:-1]

        # RECEIVER AND TESTBENCH SENDER
        if self.link is not None:
            self.queue.append(self.link)
        band_ready = len(self.queue) <= RECEIVE_DEPTH - 4
        self.link = self.pin
        load = self.ready_copy and self.sent < len(self.stream)
        if load and self.gap_percent:
            self.gap_random, draw = random_below(self.gap_random, 100)
            load = draw >= self.gap_percent
        if load:
            band, kind = self.stream[self.sent]
            if kind == "header":
                band.header_cycle = t
            self.pin = (band, kind)
            self.sent += 1
        else:
            self.pin = None
        self.ready_copy = self.band_ready
        self.band_ready = band_ready
        self.cycle += 1
