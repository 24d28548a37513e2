#!/usr/bin/env python3
"""Bit-exact reference model of the Rupert-TRG datapath, one aligned block at a time."""

import collections
import os
import sys

CROSSING_SLOTS = 2
BLOCK_SAMPLES = 16
FRAME_BLOCKS = 64
TEMPLATE_ENTRIES = 1024
FIT_WINDOW_BLOCKS = 2048
SOLVE_LATENCY_BLOCKS = 60
RESIDUAL_LAG_BLOCKS = 4
MIN_LINE_CROSSINGS = 8
MIN_LINE_SPAN_BLOCKS = 32

STAMP_MASK = (1 << 48) - 1
INTERVAL_LIMIT = 1 << 20
DURATION_MAX = (1 << 28) - 1
LOG_DURATION_MAX = (1 << 24) - 1
TREND_WORDS = 1024
LOG_WORDS = 512
TRIGGER_FREEZE_BLOCKS = 6
HOLDOFF_BITS = 21
COUNT_MAX = 0xFFFF

SUM_WIDTHS = {
    "s0": (13, False),
    "s1": (33, True),
    "s2": (29, False),
    "s3": (52, False),
    "s4": (49, True),
}

REG_CTRL = 0x01
REG_THR_HIGH = 0x03
REG_THR_LOW = 0x04
REG_HOP_TOL = 0x05
REG_TOL_SLOPE = 0x06
REG_TOL_DURATION = 0x07
REG_TOL_FREQ = 0x08
REG_TEMPLATE_LEN = 0x09
REG_HOLDOFF_LO = 0x11
REG_HOLDOFF_HI = 0x12


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def encode_entry(slope20, duration, f_start):
    return ((slope20 & 0xFFFFF) << 44) | ((duration & DURATION_MAX) << 16) | (f_start & 0xFFFF)


def decode_entry(word):
    slope20 = sign_extend(word >> 44, 20)
    duration = (word >> 16) & DURATION_MAX
    f_start = word & 0xFFFF
    return slope20, duration, f_start


def unpack_block(word):
    return [sign_extend(word >> (10 * k), 10) for k in range(BLOCK_SAMPLES)]


def pack_block(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * k)
    return word


def solve_line(sums, origin, t16_start):
    """Exact solver arithmetic; returns (a, b, slope20, f_start)."""
    s0, s1, s2, s3, s4 = sums
    det = s0 * s3 - s1 * s1
    num = s0 * s4 - s1 * s2
    quotient = (abs(num) << 24) // det
    b = saturate(quotient if num >= 0 else -quotient, 28)
    x = (s2 << 24) - b * s1
    quotient = (abs(x) >> 16) // s0
    a = saturate(quotient if x >= 0 else -quotient, 32)
    p = (b * (t16_start - 256 * origin)) >> 16
    f_start = max(0, min(0xFFFF, (a + p) >> 8))
    slope20 = b >> 8
    return a, b, slope20, f_start


# undefined names the results that the specification gives no value (see _detect)
Crossing = collections.namedtuple(
    "Crossing", "block slot k t_abs t16 interval interval_valid f n d frac undefined",
    defaults=(0, 0, 0, ()),
)

Line = collections.namedtuple("Line", "valid segment origin a b slope20 f_start")

INVALID_LINE = Line(False, 0, 0, 0, 0, 0, 0)

ClosedSegment = collections.namedtuple(
    "ClosedSegment",
    "number origin close_block hop_slot hop_k t16_start t16_hop slope20 "
    "duration f_start start_valid compared matched_first fired learned log_word",
)

Fire = collections.namedtuple("Fire", "block word issued held_off")


class Segment:
    def __init__(self, number, origin, t16_start, start_valid):
        self.number = number
        self.origin = origin
        self.t16_start = t16_start
        self.start_valid = start_valid
        self.sums = [0, 0, 0, 0, 0]
        self.first_block = None
        self.last_block = None

    def add(self, crossing, t):
        f = crossing.f
        self.sums[0] += 1
        self.sums[1] += t
        self.sums[2] += f
        self.sums[3] += t * t
        self.sums[4] += t * f
        if self.first_block is None:
            self.first_block = crossing.block
        self.last_block = crossing.block
        for value, (bits, signed) in zip(self.sums, SUM_WIDTHS.values()):
            if not fits(value, bits, signed):
                raise OverflowError("segment sum exceeds its width")


class Model:
    def __init__(self):
        # register reset values
        self.thr_high = 64
        self.thr_low = -64
        self.hop_tol = 256
        self.tol_slope = 256
        self.tol_duration = 64
        self.tol_freq = 64
        self.template_len = 0
        self.template = [0] * TEMPLATE_ENTRIES
        self.learning = False
        self.learn_count = 0

        # crossing detection and intervals
        self.armed = False
        self.last_sample = 0
        self.previous_stamp = None
        self.previous_undefined = False
        self.dropped_since_previous = False
        self.overflow_count = 0

        # fit
        self.segment = None
        self.segment_number = 0xFF
        self.next_start_valid = False
        self.line = INVALID_LINE
        self.line_history = collections.deque([INVALID_LINE] * RESIDUAL_LAG_BLOCKS)
        self.pending = None
        self.pending_writes = {}

        # compare
        self.live = 0
        self.trig_count = 0

        # holdoff
        self.holdoff = 0
        self.holdoff_count = 0
        self.issues = []

        # output stage: fire time t handles the fire of hop block t and the
        # crossings of block t + 6, so it runs six blocks behind A
        self.stage_time = -TRIGGER_FREEZE_BLOCKS
        self.stage_closed = {}
        self.stage_crossings = {}
        self.stage_writes = collections.defaultdict(list)

        # trend and log
        self.frozen = False
        self.trend_count = 0
        self.log_count = 0
        self.trend_wrapped = False
        self.log_wrapped = False

        # results, since the last count restart where noted
        self.trend = []
        self.log = []
        self.triggers = []
        self.fires = []
        self.crossings = []
        self.closed = []
        self.solves = []
        self.block_index = 0
        self.max_residual_time = 0

    # register writes over the ring

    def write_register(self, address, data):
        """A write before the stream, seen by both the blocks and the output stage."""
        self._write_block_side(address, data)
        self._write_output_side(address, data)

    def write_at(self, block, address, data):
        """A write during the stream: before A(block), and in the output stage at fire time block."""
        if block < self.block_index or block < self.stage_time:
            raise ValueError("a write must come after the blocks already run")
        self.pending_writes.setdefault(block, []).append((address, data))
        self.stage_writes[block].append((address, data))

    def _write_block_side(self, address, data):
        data &= 0xFFFF
        if address == REG_CTRL:
            self._write_ctrl(data)
        elif address == REG_THR_HIGH:
            self.thr_high = sign_extend(data, 10)
        elif address == REG_THR_LOW:
            self.thr_low = sign_extend(data, 10)
        elif address == REG_HOP_TOL:
            self.hop_tol = data
        elif address == REG_TOL_SLOPE:
            self.tol_slope = data
        elif address == REG_TOL_DURATION:
            self.tol_duration = data
        elif address == REG_TOL_FREQ:
            self.tol_freq = data
        elif address == REG_TEMPLATE_LEN:
            if not self.learning:
                self._arm(min(data, TEMPLATE_ENTRIES))

    def _write_ctrl(self, data):
        # both bits act only on a change of state, because every CTRL write carries both
        learn = data & 1
        if learn and not self.learning:
            self.learning = True
            self.learn_count = 0
            self.template_len = 0
        elif not learn and self.learning:
            self._end_learning()

    def _write_output_side(self, address, data):
        data &= 0xFFFF
        if address == REG_CTRL:
            freeze = (data >> 1) & 1
            if freeze and not self.frozen:
                self.frozen = True
            elif not freeze and self.frozen:
                self._release()
        elif address == REG_HOLDOFF_LO:
            self.holdoff = (self.holdoff & ~0xFFFF) | data
        elif address == REG_HOLDOFF_HI:
            high = data & ((1 << (HOLDOFF_BITS - 16)) - 1)
            self.holdoff = (self.holdoff & 0xFFFF) | (high << 16)

    def _release(self):
        self.frozen = False
        self.trend_count = 0
        self.log_count = 0
        self.trend_wrapped = False
        self.log_wrapped = False
        self.trend = []
        self.log = []

    def _end_learning(self):
        self.learning = False
        self._arm(self.learn_count)

    def _arm(self, length):
        self.template_len = length
        self.live = 0

    def load_template(self, entries):
        for index, word in enumerate(entries):
            self.template[index] = word

    # template compare

    def _match(self, record, index):
        slope20, duration, f_start = decode_entry(self.template[index])
        return (
            abs(record[0] - slope20) <= self.tol_slope
            and abs(record[1] - duration) <= 16 * self.tol_duration
            and abs(record[2] - f_start) <= self.tol_freq
        )

    def _compare(self, record):
        length = self.template_len
        live = 0
        for index in range(length):
            if not self._match(record, index):
                continue
            if index == 0 or (self.live >> (index - 1)) & 1:
                live |= 1 << index
        fired = bool((live >> (length - 1)) & 1)
        matched_first = bool(live & 1)
        self.live = 0 if fired else live
        return matched_first, fired

    # one aligned block

    def step(self, samples, first=None, frame_pos=None, block_time=None):
        index = self.block_index
        if first is None:
            first = index == 0
        if frame_pos is None:
            frame_pos = index % FRAME_BLOCKS
        if block_time is None:
            block_time = index
        self.block_index += 1
        for address, data in self.pending_writes.pop(index, []):
            self._write_block_side(address, data)
        crossings = self._detect(samples, first, block_time, index)
        flags = self._residuals(crossings)
        closed = self._accumulate(crossings, flags, first, frame_pos, block_time, index)
        if closed is not None:
            self.stage_closed[index] = self._close(closed)
        self.stage_crossings[index] = crossings
        while self.stage_time + TRIGGER_FREEZE_BLOCKS <= index:
            self._output_stage()

    def finish(self):
        """Runs the output stage over the blocks still in flight, which idle blocks follow."""
        while self.stage_time < self.block_index:
            self._output_stage()

    def holding(self, time):
        """STATUS bit 10 in the output stage cycle of the given fire time."""
        return any(1 <= time - issued <= holdoff for issued, holdoff in self.issues)

    def _detect(self, samples, first, block_time, index):
        if first:
            self.armed = False
            self.previous_stamp = None
            self.previous_undefined = False
            self.dropped_since_previous = False
        armed = self.armed
        previous = self.last_sample
        fired = []
        for k, sample in enumerate(samples):
            high = sample >= self.thr_high
            low = sample <= self.thr_low
            if armed and high:
                fired.append((k, sample, previous))
            armed = low or (armed and not high)
            previous = sample
        self.armed = armed
        self.last_sample = samples[-1]

        # With THR_LOW >= THR_HIGH the sample after a crossing can cross again with
        # d <= 0 or n >= d. The formulas are then taken as written, so frac can lie
        # outside 0 to 255. Where they give no value (d = 0, and I = 0 in the
        # reciprocal) the result is named in undefined and 0 stands in for it, so
        # the run goes on. Such a crossing gets no valid interval, and a stamp with
        # an undefined fraction leaves the next interval undefined as well.
        crossings = []
        for slot, (k, sample, before) in enumerate(fired[:CROSSING_SLOTS]):
            n = sample - self.thr_high
            d = sample - before
            undefined = []
            if d == 0:
                frac = 0
                undefined.append("fraction")
            else:
                frac = (256 * n) // d
            t_abs = (block_time * 4096 + 256 * k - frac) & STAMP_MASK
            interval = 0
            valid = False
            if self.previous_stamp is not None and not self.dropped_since_previous:
                if undefined or self.previous_undefined:
                    undefined += ["interval", "frequency"]
                else:
                    interval = (t_abs - self.previous_stamp) & STAMP_MASK
                    valid = interval < INTERVAL_LIMIT
                    if valid and interval == 0:
                        valid = False
                        undefined.append("frequency")
            f = min(0xFFFF, (1 << 25) // interval) if valid else 0
            self.previous_stamp = t_abs
            self.previous_undefined = "fraction" in undefined
            self.dropped_since_previous = False
            crossings.append(Crossing(index, slot, k, t_abs, t_abs >> 4, interval, valid, f,
                                      n, d, frac, tuple(undefined)))
        if len(fired) > CROSSING_SLOTS:
            self.dropped_since_previous = True
            self.overflow_count = min(0xFFFF, self.overflow_count + 1)
        self.crossings.extend(crossings)
        return crossings

    def _residuals(self, crossings):
        # the residual pipeline reads the line three cycles ahead of A
        line = self.line_history[0]
        flags = []
        for crossing in crossings:
            flag = False
            if crossing.interval_valid and line.valid:
                t_rel = crossing.t16 - 256 * line.origin
                self.max_residual_time = max(self.max_residual_time, abs(t_rel))
                predicted = line.a + ((line.b * t_rel) >> 16)
                residual = 256 * crossing.f - predicted
                flag = residual > 256 * self.hop_tol or residual < -256 * self.hop_tol
            flags.append((flag, line.segment))
        return flags

    def _open(self, block_time, crossings, start_valid):
        valid = [crossing for crossing in crossings if crossing.interval_valid]
        self.segment_number = (self.segment_number + 1) & 0xFF
        segment = Segment(self.segment_number, block_time, valid[0].t16 if valid else 0, start_valid)
        for crossing in valid:
            segment.add(crossing, crossing.t16 - 256 * block_time)
        return segment

    def _accumulate(self, crossings, flags, first, frame_pos, block_time, index):
        segment = self.segment
        line = self.line
        has_line = segment is not None and line.valid and line.segment == segment.number
        expired = segment is not None and block_time - segment.origin >= FIT_WINDOW_BLOCKS
        invalidate = False
        closed = None

        if first:
            # step 1, then step 5
            self.segment = None
            self.live = 0
            invalidate = True
            self.next_start_valid = False
            if any(crossing.interval_valid for crossing in crossings):
                self.segment = self._open(block_time, crossings, False)
        elif segment is not None and expired and not has_line:
            # step 2
            self.segment = None
            self.live = 0
            invalidate = True
            self.next_start_valid = True
        else:
            hop = None
            if segment is not None and has_line:
                for slot, crossing in enumerate(crossings):
                    flag, flag_segment = flags[slot]
                    if crossing.interval_valid and flag and flag_segment == segment.number:
                        hop = slot
                        break
            if hop is not None:
                # step 3
                crossing = crossings[hop]
                duration = min(DURATION_MAX, crossing.t16 - segment.t16_start)
                closed = {
                    "segment": segment,
                    "crossing": crossing,
                    "slope20": line.slope20,
                    "duration": duration,
                    "f_start": line.f_start,
                }
                self.segment_number = (self.segment_number + 1) & 0xFF
                new_segment = Segment(self.segment_number, block_time, crossing.t16, True)
                for after in crossings[hop + 1:]:
                    if after.interval_valid:
                        new_segment.add(after, after.t16 - 256 * block_time)
                self.segment = new_segment
                invalidate = True
            elif segment is not None and not expired:
                # step 4
                for crossing in crossings:
                    if crossing.interval_valid:
                        segment.add(crossing, crossing.t16 - 256 * segment.origin)
            elif segment is None:
                # step 5
                if any(crossing.interval_valid for crossing in crossings):
                    self.segment = self._open(block_time, crossings, self.next_start_valid)

        # line register at the end of A(b)
        if invalidate:
            self.line = INVALID_LINE
        if self.pending is not None and self.pending[0] == index:
            _, number, result = self.pending
            self.pending = None
            if not invalidate and self.segment is not None and self.segment.number == number:
                self.line = result

        # solve snapshot
        segment = self.segment
        if (
            frame_pos == FRAME_BLOCKS - 1
            and segment is not None
            and block_time - segment.origin < FIT_WINDOW_BLOCKS
        ):
            self._snapshot(segment, index)

        self.line_history.popleft()
        self.line_history.append(self.line)
        return closed

    def _snapshot(self, segment, index):
        sums = tuple(segment.sums)
        accepted = (
            sums[0] >= MIN_LINE_CROSSINGS
            and segment.last_block - segment.first_block >= MIN_LINE_SPAN_BLOCKS
            and sums[0] * sums[3] - sums[1] * sums[1] > 0
        )
        if not accepted:
            return
        a, b, slope20, f_start = solve_line(sums, segment.origin, segment.t16_start)
        result = Line(True, segment.number, segment.origin, a, b, slope20, f_start)
        self.pending = (index + SOLVE_LATENCY_BLOCKS, segment.number, result)
        self.solves.append((index, segment.number, sums, a, b, slope20, f_start))

    def _output_stage(self):
        """Fire time t: the issue gate, the log word of hop block t, the crossings of block t + 6, then
        the ring writes of the cycle, as the trigger port, the trend writer and the freeze see them."""
        time = self.stage_time
        self.stage_time += 1
        closed = self.stage_closed.pop(time, None)
        crossings = self.stage_crossings.pop(time + TRIGGER_FREEZE_BLOCKS, [])
        writes = self.stage_writes.pop(time, [])

        issued = False
        if closed is not None and closed.fired:
            issued = not self.holding(time)
            if issued:
                self.trig_count = min(COUNT_MAX, self.trig_count + 1)
                self.triggers.append((closed.close_block, closed.t16_hop & 0xFFFFFFFF))
                self.issues.append((time, self.holdoff))
            else:
                self.holdoff_count = min(COUNT_MAX, self.holdoff_count + 1)
            self.fires.append(Fire(closed.close_block, closed.t16_hop & 0xFFFFFFFF, issued, not issued))

        if not self.frozen:
            if closed is not None:
                word = closed.log_word & ~(1 << 2) | (int(issued) << 2)
                self.log.append(word)
                self.log_count += 1
                if self.log_count == LOG_WORDS:
                    self.log_wrapped = True
                self.log_count %= LOG_WORDS
            for crossing in crossings:
                self.trend.append((crossing.t_abs, crossing.f))
                self.trend_count += 1
                if self.trend_count == TREND_WORDS:
                    self.trend_wrapped = True
                self.trend_count %= TREND_WORDS

        # An issued fire wins over a release in its own cycle; a held-off one is not seen.
        for address, data in writes:
            if address == REG_CTRL and not (data >> 1) & 1 and self.frozen and issued:
                continue
            self._write_output_side(address, data)
        if issued:
            self.frozen = True

    def _close(self, closed):
        """The record of a closed segment, compared or learned; log bit 2 is the compare's fire."""
        segment = closed["segment"]
        crossing = closed["crossing"]
        record = (closed["slope20"], closed["duration"], closed["f_start"])
        compared = False
        matched_first = False
        fired = False
        learned = False
        if segment.start_valid:
            if self.learning:
                self.template[self.learn_count] = encode_entry(*record)
                self.learn_count += 1
                learned = True
                if self.learn_count == TEMPLATE_ENTRIES:
                    self._end_learning()
            elif self.template_len:
                compared = True
                matched_first, fired = self._compare(record)
        word = (
            (record[2] << 48)
            | ((record[0] & 0xFFFFF) << 28)
            | (min(LOG_DURATION_MAX, record[1] >> 4) << 4)
            | (int(segment.start_valid) << 3)
            | (int(fired) << 2)
            | (int(learned) << 1)
            | int(matched_first)
        )
        result = ClosedSegment(
            segment.number, segment.origin, crossing.block, crossing.slot, crossing.k,
            segment.t16_start, crossing.t16, record[0], record[1], record[2],
            segment.start_valid, compared, matched_first, fired, learned, word,
        )
        self.closed.append(result)
        return result


# case files

END_SETUP = 0xFFFFFF
END_WORD = 0xFFFFFFFFFFFFFFFF
END_TREND = (1 << 128) - 1


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_list(path, end):
    values = read_hex(path)
    if end not in values:
        raise ValueError(f"{path}: no end line")
    return values[: values.index(end)]


def run_stream(blocks, setup, template, learn_stop=None, writes=()):
    """Runs sample blocks after the ring has written the template and the setup list.

    writes are (block, address, data) of ring writes during the stream (see Model.write_at).
    """
    model = Model()
    model.load_template(template)
    for address, data in setup:
        model.write_register(address, data)
    if learn_stop is not None:
        model.write_at(learn_stop, REG_CTRL, 0)
    for block, address, data in writes:
        model.write_at(block, address, data)
    for samples in blocks:
        model.step(samples)
    model.finish()
    return model


END_WRITE = (1 << 60) - 1
END_COUNT = 0xFFFFFFFF


def read_writes(path):
    """Ring writes during a stream as (block, address, data), from lines of kind, block, address and data."""
    return [((line >> 24) & 0xFFFFFFFF, (line >> 16) & 0xFF, line & 0xFFFF) for line in read_list(path, END_WRITE)]


def run_case(directory):
    template = read_list(os.path.join(directory, "template.hex"), END_WORD)
    setup = [(write >> 16, write & 0xFFFF) for write in read_list(os.path.join(directory, "setup.hex"), END_SETUP)]
    learn_stop = None
    learn_path = os.path.join(directory, "learn_stop.hex")
    if os.path.exists(learn_path):
        learn_stop = read_hex(learn_path)[0]
    writes = []
    writes_path = os.path.join(directory, "writes.hex")
    if os.path.exists(writes_path):
        writes = read_writes(writes_path)
    blocks = [unpack_block(word) for word in read_hex(os.path.join(directory, "blocks.hex"))]
    return run_stream(blocks, setup, template, learn_stop, writes)


def run_scenario(case_directory, directory):
    """A scenario of a case: its own setup list, ring writes during the stream and block limit."""
    template = read_list(os.path.join(case_directory, "template.hex"), END_WORD)
    setup = [(write >> 16, write & 0xFFFF) for write in read_list(os.path.join(directory, "setup.hex"), END_SETUP)]
    writes = read_writes(os.path.join(directory, "writes.hex"))
    counts = read_list(os.path.join(directory, "expect_counts.hex"), END_COUNT)
    blocks = [unpack_block(word) for word in read_hex(os.path.join(case_directory, "blocks.hex"))[: counts[0]]]
    return run_stream(blocks, setup, template, writes=writes), counts


def expectations(model):
    """Expected file contents as lists of integers, end lines included."""
    return {
        "expect_trig.hex": [(block << 32) | word for block, word in model.triggers] + [END_WORD],
        "expect_trend.hex": [(t_abs << 16) | f for t_abs, f in model.trend] + [END_TREND],
        "expect_log.hex": list(model.log) + [END_WORD],
    }


END_CROSSING = (1 << 128) - 1
CROSSING_FLAGS = {
    "interval valid": 0,
    "interval measured": 1,
    "fraction undefined": 2,
    "interval undefined": 3,
    "frequency undefined": 4,
    "fraction outside 0 to 255": 5,
}


def crossing_word(crossing):
    """A crossing as the bench compares it: flags, block, k, slot, n, d, frac, interval and f."""
    undefined = crossing.undefined
    measured = crossing.interval != 0 or crossing.interval_valid or "frequency" in undefined
    flags = {
        "interval valid": crossing.interval_valid or undefined == ("frequency",),
        "interval measured": measured and "interval" not in undefined,
        "fraction undefined": "fraction" in undefined,
        "interval undefined": "interval" in undefined,
        "frequency undefined": "frequency" in undefined,
        "fraction outside 0 to 255": "fraction" not in undefined and not 0 <= crossing.frac <= 255,
    }
    interval = sign_extend(crossing.interval, 48)
    interval = max(-(1 << 23) + 1, min((1 << 23) - 1, interval))
    word = sum(int(value) << CROSSING_FLAGS[name] for name, value in flags.items()) << 120
    word |= (crossing.block & 0xFFFFFF) << 96
    word |= (crossing.k & 0xF) << 92
    word |= (crossing.slot & 0xF) << 88
    word |= (crossing.n & 0xFFF) << 76
    word |= (crossing.d & 0xFFF) << 64
    word |= (crossing.frac & 0xFFFFFF) << 40
    word |= (interval & 0xFFFFFF) << 16
    return word | crossing.f


def crossing_table(model):
    """Every crossing that took a slot, in order, with an end line."""
    return [crossing_word(crossing) for crossing in model.crossings] + [END_CROSSING]


def check_case(directory):
    model = run_case(directory)
    failures = []
    for name, expected in expectations(model).items():
        if read_hex(os.path.join(directory, name)) != expected:
            failures.append(name)
    table_path = os.path.join(directory, "expect_crossings.hex")
    if os.path.exists(table_path) and read_hex(table_path) != crossing_table(model):
        failures.append("expect_crossings.hex")
    template_path = os.path.join(directory, "expect_template.hex")
    if os.path.exists(template_path):
        learned = model.template[: model.template_len] + [END_WORD]
        if read_hex(template_path) != learned:
            failures.append("expect_template.hex")
    for name in sorted(os.listdir(directory)):
        folder = os.path.join(directory, name)
        if not os.path.isfile(os.path.join(folder, "writes.hex")):
            continue
        scenario, counts = run_scenario(directory, folder)
        for file_name, expected in expectations(scenario).items():
            if read_hex(os.path.join(folder, file_name)) != expected:
                failures.append(f"{name}/{file_name}")
        first = scenario.fires[0].block if scenario.fires else 0
        seen = [scenario.trig_count, scenario.holdoff_count, int(scenario.frozen)]
        holding = [int(scenario.holding(first + 500)), int(scenario.holding(counts[0] + 2000))]
        if counts[1:4] != seen or counts[8:10] != holding or not counts[4] <= len(scenario.trend) <= counts[5] \
                or not counts[6] <= len(scenario.log) <= counts[7]:
            failures.append(f"{name}/expect_counts.hex")
    return model, failures


def main(arguments):
    if not arguments:
        print("usage: rupert_model.py CASE_DIRECTORY...")
        return 2
    status = 0
    for directory in arguments:
        model, failures = check_case(directory)
        summary = (
            f"{directory}: blocks {model.block_index} crossings {len(model.crossings)} "
            f"segments {len(model.closed)} triggers {len(model.triggers)} "
            f"overflow {model.overflow_count}"
        )
        undefined = [crossing for crossing in model.crossings if crossing.undefined]
        if undefined:
            summary += f" undefined {len(undefined)}"
        if failures:
            print(f"FAIL {summary} mismatch in {', '.join(failures)}")
            status = 1
        else:
            print(f"PASS {summary}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
