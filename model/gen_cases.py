#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ and their expected results from the reference model."""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rupert_model

COMMAND = "python3 model/gen_cases.py"
SAMPLE_RATE = 18_000_000_000
PHASE_BITS = 48
PHASE_CYCLE = 1 << PHASE_BITS
AMPLITUDE = 400
MHZ = 1_000_000

# one slope20 unit is 2^-12 frequency codes per sample, and one code is 2^31 phase steps
SLOPE_STEP = 1 << 19


def increment(hertz):
    return (hertz * PHASE_CYCLE + SAMPLE_RATE // 2) // SAMPLE_RATE


def code(hertz):
    return hertz * (1 << 25) // (SAMPLE_RATE * 256)


class Signal:
    def __init__(self, seed, noise=0):
        self.samples = []
        self.phase = PHASE_CYCLE // 2
        self.noise = noise
        self.random = random.Random(seed)

    def _emit(self, count, increments):
        two_pi = 2.0 * math.pi
        for index in range(count):
            value = round(AMPLITUDE * math.sin(two_pi * self.phase / PHASE_CYCLE))
            if self.noise:
                value += self.random.randint(-self.noise, self.noise)
            self.samples.append(max(-512, min(511, value)))
            self.phase = (self.phase + increments(index)) % PHASE_CYCLE

    def tone(self, hertz, count):
        step = increment(hertz)
        self._emit(count, lambda index: step)

    def chirp(self, hertz, slope, count):
        start = increment(hertz)
        step = round(slope * SLOPE_STEP)
        self._emit(count, lambda index: start + step * index)

    def sweep(self, start_hertz, end_hertz, count):
        start = increment(start_hertz)
        span = increment(end_hertz) - start
        self._emit(count, lambda index: start + span * index // count)

    def silence(self, count):
        for _ in range(count):
            value = self.random.randint(-self.noise, self.noise) if self.noise else 0
            self.samples.append(value)

    def fork(self, first_block):
        """A copy that keeps the samples from first_block on, at their original positions."""
        duplicate = Signal.__new__(Signal)
        duplicate.phase = self.phase
        duplicate.noise = self.noise
        duplicate.random = random.Random()
        duplicate.random.setstate(self.random.getstate())
        start = first_block * rupert_model.BLOCK_SAMPLES
        duplicate.samples = [0] * start + self.samples[start:]
        return duplicate

    def restart_phase(self):
        self.phase = PHASE_CYCLE // 2

    @property
    def position(self):
        return len(self.samples)

    def pad_to_block(self):
        remainder = -len(self.samples) % rupert_model.BLOCK_SAMPLES
        self.silence(remainder)

    def blocks(self, start=0, stop=None):
        count = len(self.samples) // rupert_model.BLOCK_SAMPLES
        stop = count if stop is None else min(stop, count)
        return [
            self.samples[rupert_model.BLOCK_SAMPLES * index: rupert_model.BLOCK_SAMPLES * (index + 1)]
            for index in range(start, stop)
        ]


# register setup

def setup_list(hop_tol=256, tol_slope=256, tol_duration=64, tol_freq=64, template_len=None, learn=False):
    writes = [
        (rupert_model.REG_THR_HIGH, 64),
        (rupert_model.REG_THR_LOW, -64 & 0xFFFF),
        (rupert_model.REG_HOP_TOL, hop_tol),
        (rupert_model.REG_TOL_SLOPE, tol_slope),
        (rupert_model.REG_TOL_DURATION, tol_duration),
        (rupert_model.REG_TOL_FREQ, tol_freq),
    ]
    if template_len is not None:
        writes.append((rupert_model.REG_TEMPLATE_LEN, template_len))
    if learn:
        writes.append((rupert_model.REG_CTRL, 1))
    return writes


SLOPE_ONLY = {"tol_slope": 10, "tol_duration": 0xFFFF, "tol_freq": 0xFFFF}


class Case:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.seed = seed
        self.blocks = []
        self.setup = []
        self.template = []
        self.learn_stop = None
        self.writes = []
        self.notes = []
        self.model = None
        self.scenarios = []
        self.crossing_table = False

    def run(self):
        self.model = rupert_model.run_stream(self.blocks, self.setup, self.template, self.learn_stop, self.writes)
        return self.model

    def write(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        model = self.model
        files = {
            "blocks.hex": [f"{rupert_model.pack_block(samples):040x}" for samples in self.blocks],
            "setup.hex": [f"{address:02x}{data:04x}" for address, data in self.setup] + ["ffffff"],
            "template.hex": [f"{word:016x}" for word in self.template] + [f"{rupert_model.END_WORD:016x}"],
        }
        expected = rupert_model.expectations(model)
        files["expect_trig.hex"] = [f"{value:016x}" for value in expected["expect_trig.hex"]]
        files["expect_trend.hex"] = [f"{value:032x}" for value in expected["expect_trend.hex"]]
        files["expect_log.hex"] = [f"{value:016x}" for value in expected["expect_log.hex"]]
        if self.crossing_table:
            files["expect_crossings.hex"] = [f"{word:032x}" for word in rupert_model.crossing_table(model)]
        if self.learn_stop is not None:
            files["learn_stop.hex"] = [f"{self.learn_stop:08x}"]
            learned = model.template[: model.template_len]
            files["expect_template.hex"] = [f"{word:016x}" for word in learned] + [f"{rupert_model.END_WORD:016x}"]
        if self.writes:
            files["writes.hex"] = [f"0{block:08x}{address:02x}{data:04x}" for block, address, data in self.writes] \
                + [f"{END_WRITE:015x}"]
        header = f"// generated by {COMMAND} (seed {self.seed}) from the reference model; do not edit"
        for name, lines in files.items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join([header] + lines) + "\n")
        with open(os.path.join(directory, "meta.txt"), "w") as handle:
            handle.write(self.meta())
        for scenario in self.scenarios:
            folder = os.path.join(directory, scenario.name)
            os.makedirs(folder, exist_ok=True)
            for name, lines in scenario.files(self).items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write("\n".join([header] + lines) + "\n")

    def meta(self):
        model = self.model
        lines = [
            f"case: {self.name}",
            f"generated by: {COMMAND} (seed {self.seed}); do not edit, run the command again",
            "",
            self.summary,
            "",
            f"blocks: {len(self.blocks)}",
            f"crossings: {len(model.crossings)}",
            f"closed segments: {len(model.closed)}",
            f"triggers: {len(model.triggers)}",
            f"trend entries written: {len(model.trend)}",
            f"log entries written: {len(model.log)}",
            f"TRIG_COUNT: {model.trig_count}",
            f"OVERFLOW_COUNT: {model.overflow_count}",
            f"LEARN_COUNT: {model.learn_count}",
            f"TEMPLATE_LEN: {model.template_len}",
            f"TREND_NEXT: {model.trend_count}",
            f"LOG_NEXT: {model.log_count}",
            f"frozen at end: {int(model.frozen)}",
        ]
        if self.learn_stop is not None:
            lines.append(f"learn stop block: {self.learn_stop}")
        for block, address, data in self.writes:
            lines.append(f"ring write at block {block}: register {address:02x} = {data:04x}")
        lines.extend(self.notes)
        return "\n".join(lines) + "\n"


def closed_near(model, block, window=48):
    """The first closed segment whose hop block lies in [block, block + window]."""
    for segment in model.closed:
        if block <= segment.close_block <= block + window:
            return segment
    return None


def build(signal, items):
    """Appends profile items; returns the start sample of each."""
    starts = []
    for item in items:
        starts.append(signal.position)
        kind = item[0]
        if kind == "tone":
            signal.tone(item[1], item[2])
        elif kind == "chirp":
            signal.chirp(item[1], item[2], item[3])
        elif kind == "sweep":
            signal.sweep(item[1], item[2], item[3])
        elif kind == "silence":
            signal.silence(item[1])
        elif kind == "phase":
            signal.restart_phase()
        else:
            raise ValueError(kind)
    return starts


def tune_chirps(seed, setup, items, noise=0):
    """Adjusts every chirp whose item carries a target slope20 until the model measures it exactly.

    Items are ("chirp", hertz, target, samples); samples are whole blocks. Returns the
    items with the slopes that were found, in the same order.
    """
    tuned = list(items)
    offsets = [0.5, 0.35, 0.65, 0.2, 0.8, 0.05, 0.95, -0.1, 1.1, -0.3, 1.3]
    for index, item in enumerate(items):
        if item[0] != "chirp" or not isinstance(item[2], int):
            continue
        target = item[2]
        follow = tuned[index + 1: index + 2]
        found = None
        correction = 0.0
        for attempt in range(len(offsets)):
            slope = target + offsets[attempt] + correction
            trial = tuned[:index] + [("chirp", item[1], slope, item[3])] + follow
            signal = Signal(seed, noise)
            starts = build(signal, trial)
            signal.pad_to_block()
            end_block = (starts[index] + item[3]) // rupert_model.BLOCK_SAMPLES
            stop = end_block + 64
            model = rupert_model.run_stream(signal.blocks(stop=stop), setup, [])
            segment = closed_near(model, end_block, 16)
            if segment is None:
                raise RuntimeError(f"chirp {index} closes no segment")
            if segment.slope20 == target:
                found = slope
                break
            if attempt == 0:
                correction = target - segment.slope20
        if found is None:
            raise RuntimeError(f"chirp {index} never measures slope20 {target}")
        tuned[index] = ("chirp", item[1], found, item[3])
    return tuned


def lineless_tail(hertz, gap_blocks):
    """A short burst that gets no line, two single-period blips, then quiet past the fit window."""
    blip = 2 * SAMPLE_RATE // hertz
    burst = 20 * rupert_model.BLOCK_SAMPLES
    items = [("tone", hertz, burst)]
    used = burst
    for at in (700, 1400):
        items.append(("silence", at * rupert_model.BLOCK_SAMPLES - used))
        items.append(("phase",))
        items.append(("tone", hertz, blip))
        used = at * rupert_model.BLOCK_SAMPLES + blip
    items.append(("silence", gap_blocks * rupert_model.BLOCK_SAMPLES - used))
    items.append(("phase",))
    return items


# cases

def case_tones(seed):
    case = Case(
        "tones",
        "Tones of 30 MHz, 300 MHz (longer than the fit window, so its segment expires with a line and "
        "the hop after it is judged against that line), 1 GHz, 2.24, 2.25 and 2.26 GHz (two crossings "
        "per block at K = 2), "
        "3 GHz (more crossings per block than slots, so OVERFLOW_COUNT rises and the crossing after "
        "each dropped one has no valid interval), then 1 GHz again. Every crossing is expected exactly. "
        "No template is armed.",
        seed,
    )
    signal = Signal(seed, noise=2)
    plan = [
        (30 * MHZ, 1200),
        (300 * MHZ, 2300),
        (1000 * MHZ, 600),
        (2240 * MHZ, 500),
        (2250 * MHZ, 500),
        (2260 * MHZ, 500),
        (3000 * MHZ, 400),
        (1000 * MHZ, 300),
    ]
    for hertz, blocks in plan:
        signal.tone(hertz, blocks * rupert_model.BLOCK_SAMPLES)
    case.blocks = signal.blocks()
    case.setup = setup_list()
    model = case.run()
    assert model.overflow_count > 0
    assert not model.triggers
    assert model.closed[1].close_block - model.closed[1].origin > rupert_model.FIT_WINDOW_BLOCKS
    case.notes.append("tones (MHz, blocks): " + ", ".join(f"{hertz // MHZ} {blocks}" for hertz, blocks in plan))
    return case


def fork(model):
    """A copy of the model state without its result lists."""
    kept = {name: getattr(model, name) for name in ("trend", "log", "triggers", "crossings", "closed", "solves")}
    for name in kept:
        setattr(model, name, [])
    duplicate = copy.deepcopy(model)
    for name, value in kept.items():
        setattr(model, name, value)
    return duplicate


def place_hop(model, signal, fed, position, current, following, change, sample):
    """Runs a trial frequency change; returns the segment it closed, if it was the only one."""
    trial_signal = signal.fork(fed)
    trial_signal.tone(current, change * 16 + sample - position)
    trial_signal.tone(following, 80 * 16)
    trial = fork(model)
    for samples in trial_signal.blocks(fed, change + 80):
        trial.step(samples)
    closed = [segment for segment in trial.closed if segment.close_block >= change]
    if len(closed) != 1 or len(trial.closed) > 2:
        return None
    return closed[0]


def case_hops(seed):
    case = Case(
        "hops",
        "Tone hops placed so that the hop block takes every offset of the 64-block solve period and "
        "the frequency changes at every sample position of a block. The first hops are 300 MHz to "
        "30 MHz and back (twice); the rest run among 300 MHz, 600 MHz, 1.6 GHz and 2.1 GHz, where two "
        "crossings per block put some hops in slot 1. Every hop must give exactly one closed "
        "segment. No template is armed.",
        seed,
    )
    setup = setup_list()
    frequencies = [value * MHZ for value in (300, 30, 300, 30, 300)]
    cycle = [600, 300, 2100, 1600, 2100, 1600, 300, 1600, 600, 2100, 300, 1600]

    signal = Signal(seed, noise=2)
    model = rupert_model.Model()
    for address, data in setup:
        model.write_register(address, data)
    position = 0
    start_block = 0
    fed = 0
    hops = []
    uncovered = set(range(64))
    stride_order = [(5 + 29 * index) % 64 for index in range(64)]
    hop = 0
    while uncovered:
        if hop + 1 >= len(frequencies):
            frequencies.append(cycle[(len(frequencies) - 5) % len(cycle)] * MHZ)
        current = frequencies[hop]
        following = frequencies[hop + 1]
        target_offset = next(offset for offset in stride_order if offset in uncovered)
        preferred = (3 + 7 * hop) % 16
        minimum = 420 if current == 30 * MHZ else 96
        reach = 44 if following == 30 * MHZ else 6
        target = start_block + minimum
        target += (target_offset - target) % 64
        accepted = None
        fallback = None
        samples_order = [preferred] + [value for value in range(16) if value != preferred]
        for round_target in (target, target + 64, target + 128):
            for sample in samples_order:
                lowest = max(round_target - reach, start_block + minimum)
                for change in range(round_target, lowest - 1, -1):
                    found = place_hop(model, signal, fed, position, current, following, change, sample)
                    if found is None:
                        continue
                    if found.close_block == round_target:
                        accepted = (change, sample, found)
                        break
                    if fallback is None and found.close_block % 64 in uncovered:
                        fallback = (change, sample, found)
                if accepted is not None:
                    break
            if accepted is None:
                accepted = fallback
            if accepted is not None:
                break
        if accepted is None:
            raise RuntimeError(f"hop {hop} could not be placed")
        change, sample, found = accepted
        if abs(found.f_start - code(current)) > 40:
            raise RuntimeError(f"hop {hop} closes a segment that is not the {current // MHZ} MHz tone")
        uncovered.discard(found.close_block % 64)
        hop += 1
        signal.tone(current, change * 16 + sample - position)
        position = change * 16 + sample
        for samples in signal.blocks(fed, change):
            model.step(samples)
        fed = change
        start_block = found.close_block
        hops.append(accepted)
    hop_count = hop
    signal.tone(frequencies[hop_count], 200 * 16)
    case.blocks = signal.blocks()
    case.setup = setup
    model = case.run()

    assert len(model.closed) == hop_count
    offsets = {segment.close_block % 64 for segment in model.closed}
    assert offsets == set(range(64))
    for (change, sample, found), segment in zip(hops, model.closed):
        assert segment.close_block == found.close_block
    slots = sorted({segment.hop_slot for segment in model.closed})
    positions = sorted({segment.hop_k for segment in model.closed})
    case.notes.append("hop block offsets covered: all 64")
    case.notes.append(f"hop crossing slots: {slots}")
    case.notes.append(f"hop crossing sample positions: {positions}")
    case.notes.append("frequency changes (block, sample, MHz before, MHz after):")
    for hop, (change, sample, found) in enumerate(hops):
        case.notes.append(
            f"  {change} {sample} {frequencies[hop] // MHZ} {frequencies[hop + 1] // MHZ} "
            f"-> hop block {found.close_block} slot {found.hop_slot} k {found.hop_k}"
        )
    return case


def slope_items(start_hertz, slopes, blocks, shift=0):
    """Chirps with target slope20 values, alternating between two start frequencies."""
    items = []
    for index, target in enumerate(slopes):
        hertz = start_hertz[(index + shift) % len(start_hertz)]
        items.append(("chirp", hertz, target, blocks * rupert_model.BLOCK_SAMPLES))
    return items


def case_overlap(seed):
    case = Case(
        "overlap",
        "Template slope20 100, 109, 200 with TOL_SLOPE = 10 and the other tolerances at their maximum, "
        "so only slopes decide. Part 1: live 100, 109, 200 straight after the stream start; the first "
        "segment has start_valid = 0 and is not compared, so nothing fires although the three would "
        "match. A lineless tail then runs past the fit window and is discarded. Part 2: live 100, 100, "
        "100, 200 (the template's first two entries both match 100, so this is A A B against A A A B) "
        "must fire exactly once, at the 200 segment, which also shows that the tail did not disable the "
        "compare. A 1.5 GHz tone that matches no entry follows. Part 3: live 100, 118, 109, 200 must "
        "not fire (118 matches entry 1 but not entry 0, so no live prefix reaches entry 2).",
        seed,
    )
    setup = setup_list(template_len=3, **SLOPE_ONLY)
    starts = [600 * MHZ, 900 * MHZ]
    chirp_blocks = 256
    items = slope_items(starts, [100, 109, 200], chirp_blocks)
    items += lineless_tail(300 * MHZ, 2350)
    items += slope_items(starts, [100, 100, 100, 200], chirp_blocks)
    items += [("tone", 1500 * MHZ, 256 * 16)]
    items += slope_items(starts, [100, 118, 109, 200], chirp_blocks)
    items += [("tone", 1500 * MHZ, 200 * 16)]
    items = tune_chirps(seed, setup, items)
    signal = Signal(seed)
    build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()
    case.setup = setup
    case.template = [
        rupert_model.encode_entry(100, chirp_blocks * 256, code(600 * MHZ)),
        rupert_model.encode_entry(109, chirp_blocks * 256, code(900 * MHZ)),
        rupert_model.encode_entry(200, chirp_blocks * 256, code(600 * MHZ)),
    ]
    model = case.run()

    slopes = [segment.slope20 for segment in model.closed]
    assert slopes[:3] == [100, 109, 200], slopes
    assert slopes[3:7] == [100, 100, 100, 200], slopes
    assert slopes[8:12] == [100, 118, 109, 200], slopes
    assert not model.closed[0].start_valid and not model.closed[0].compared
    assert [segment.fired for segment in model.closed].count(True) == 1
    assert model.closed[6].fired
    assert len(model.triggers) == 1
    case.notes.append("closed segments (hop block, slope20, start_valid, matched entry 0, fired):")
    for segment in model.closed:
        case.notes.append(
            f"  {segment.close_block} {segment.slope20} {int(segment.start_valid)} "
            f"{int(segment.matched_first)} {int(segment.fired)}"
        )
    return case


def case_learn(seed):
    case = Case(
        "learn",
        "Learn mode (CTRL.learn = 1 in the setup list) with TOL_SLOPE = 10 and the other tolerances at "
        "their maximum. A 1.4 GHz lead-in (the first segment, start_valid = 0, not learned) is followed "
        "by chirps of slope20 100, 115 and 200, which become entries 0 to 2, and a lineless tail that "
        "runs past the fit window. The bench writes CTRL = 0 at the block in learn_stop.hex, inside the "
        "quiet stretch, which arms the three entries (expect_template.hex). The same sequence then "
        "plays again and fires at its 200 segment, and a sequence 100, 107, 115, 200 fires once more "
        "(107 matches entries 0 and 1, and only the live prefix vector keeps both). The CTRL write "
        "leaves the trend and log counts alone, because nothing is frozen at that point.",
        seed,
    )
    setup = setup_list(learn=True, **SLOPE_ONLY)
    starts = [600 * MHZ, 900 * MHZ]
    chirp_blocks = 256
    lead = [("phase",), ("tone", 1400 * MHZ, 192 * 16)]
    sequence = lead + slope_items(starts, [100, 115, 200], chirp_blocks)
    tail = lineless_tail(300 * MHZ, 2368)
    items = sequence + tail + sequence + slope_items(starts, [100, 107, 115, 200], chirp_blocks, shift=1)
    items += [("tone", 1400 * MHZ, 200 * 16)]
    items = tune_chirps(seed, setup, items)
    signal = Signal(seed)
    starts_at = build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()
    case.setup = setup
    tail_start = starts_at[len(sequence)] // rupert_model.BLOCK_SAMPLES
    replay_start = starts_at[len(sequence) + len(tail)] // rupert_model.BLOCK_SAMPLES
    assert replay_start % 64 == 0
    case.learn_stop = tail_start + 100
    model = case.run()

    learned = [rupert_model.decode_entry(word)[0] for word in model.template[: model.template_len]]
    assert learned == [100, 115, 200], learned
    slopes = [segment.slope20 for segment in model.closed]
    assert slopes[1:4] == [100, 115, 200], slopes
    assert slopes[5:8] == [100, 115, 200], slopes
    assert slopes[8:12] == [100, 107, 115, 200], slopes
    first_pass = [segment for segment in model.closed if segment.close_block < case.learn_stop]
    assert [segment.learned for segment in first_pass] == [False, True, True, True]
    later = [segment.close_block for segment in model.closed if segment.close_block > case.learn_stop]
    assert later[0] > case.learn_stop + 2000
    assert len(model.triggers) == 2
    assert model.closed[7].fired and model.closed[11].fired
    assert model.template[:2] == [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start) for segment in model.closed[5:7]
    ]
    case.notes.append("closed segments (hop block, slope20, duration, f_start, learned, fired):")
    for segment in model.closed:
        case.notes.append(
            f"  {segment.close_block} {segment.slope20} {segment.duration} {segment.f_start} "
            f"{int(segment.learned)} {int(segment.fired)}"
        )
    return case


def case_length_limit(seed):
    case = Case(
        "length_limit",
        "TEMPLATE_LEN above 1,024, on a learned template of three entries. Learn mode (CTRL.learn = 1 in "
        "the setup list) with TOL_SLOPE = 10 and the other tolerances at their maximum. After a 1.4 GHz "
        "lead-in, chirps of slope20 100, 115 and 200 become entries 0 to 2, and a 1.4 GHz tone follows. "
        "During the tone the bench writes CTRL = 0 at the block in learn_stop.hex, which arms the three "
        "entries, then TEMPLATE_LEN = 2051 (writes.hex), which is taken as 1,024. The same three chirps "
        "then play again and must not fire, since 1,024 entries need 1,024 matching segments. In a second "
        "tone TEMPLATE_LEN is written 3, and the three chirps played a third time fire once.",
        seed,
    )
    setup = setup_list(learn=True, **SLOPE_ONLY)
    starts = [600 * MHZ, 900 * MHZ]
    chirp_blocks = 256
    sequence = slope_items(starts, [100, 115, 200], chirp_blocks)
    long_gap = [("tone", 1400 * MHZ, 1300 * 16)]
    short_gap = [("tone", 1400 * MHZ, 800 * 16)]
    items = [("phase",), ("tone", 1400 * MHZ, 192 * 16)] + sequence + long_gap + sequence + short_gap + sequence
    items += [("tone", 1400 * MHZ, 200 * 16)]
    items = tune_chirps(seed, setup, items)
    signal = Signal(seed)
    build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()
    case.setup = setup

    # writes 100 blocks after each C closes, found on a run without them
    probe = rupert_model.run_stream(case.blocks, setup, [])
    closes = [segment.close_block for segment in probe.closed]
    assert len(closes) == 12, closes
    case.learn_stop = closes[3] + 100
    length_write = case.learn_stop + 650
    rearm_write = closes[7] + 100
    case.writes = [
        (length_write, rupert_model.REG_TEMPLATE_LEN, 2051),
        (rearm_write, rupert_model.REG_TEMPLATE_LEN, 3),
    ]
    model = case.run()

    learned = [rupert_model.decode_entry(word)[0] for word in model.template[:3]]
    assert learned == [100, 115, 200], learned
    assert model.learn_count == 3 and model.template_len == 3
    slopes = [segment.slope20 for segment in model.closed]
    assert [slopes[index] for index in (1, 2, 3, 5, 6, 7, 9, 10, 11)] == [100, 115, 200] * 3, slopes
    assert [segment.learned for segment in model.closed] == [False, True, True, True] + [False] * 8
    assert [segment.fired for segment in model.closed] == [False] * 11 + [True]
    assert model.closed[5].matched_first and model.closed[5].compared
    assert len(model.triggers) == 1
    # the ring writes and their read-backs fit in the gaps, with a write landing up to WRITE_LATE late
    assert length_write + WRITE_LATE + 200 < closes[4] and rearm_write + WRITE_LATE + 200 < closes[8]
    # the bench reads TRIG_COUNT after each write, so no trigger may come out near one
    for block, _, _ in case.writes:
        assert all(hop < block - 100 or hop > block + WRITE_LATE + 600 for hop, _ in model.triggers)

    # a length taken from bits 10:0 alone would fire on the second pass
    wrapped = copy.deepcopy(case)
    wrapped.writes = [(block, address, data & 0x7FF) for block, address, data in case.writes]
    assert len(wrapped.run().triggers) == 2

    for shift in (-WRITE_EARLY, -WRITE_EARLY // 2, WRITE_LATE // 2, WRITE_LATE):
        other = copy.deepcopy(case)
        other.learn_stop += shift
        other.writes = [(block + shift, address, data) for block, address, data in case.writes]
        other.run()
        assert other.model.triggers == model.triggers and other.model.log == model.log, shift
        assert other.model.trend == model.trend and other.model.template[:3] == model.template[:3], shift

    case.notes.append("closed segments (hop block, slope20, compared, matched entry 0, learned, fired):")
    for segment in model.closed:
        case.notes.append(
            f"  {segment.close_block} {segment.slope20} {int(segment.compared)} {int(segment.matched_first)} "
            f"{int(segment.learned)} {int(segment.fired)}"
        )
    return case


def case_readout(seed):
    case = Case(
        "readout",
        "A 1.1 GHz lead-in, then 32 identical chirps C (1.3 to 1.5 GHz, 128 blocks each, each starting "
        "at a frame start), a 1.8 GHz tone D, and further traffic. The template is C C C D, taken from "
        "the model's own segments, with the default tolerances. After n chirps a restart at entry 0 "
        "would leave the match at entry ((n - 1) mod 3) + 1 = 2, so it would never fire; the live "
        "prefix vector fires exactly once, when D closes. The trigger freezes the trend and log "
        "memories, so the bench reads all 1,024 trend words and 512 log words over the ring while "
        "traffic goes on, and the written entries must equal the tails of expect_trend.hex and "
        "expect_log.hex (the log holds fewer than 512 segments, so only LOG_NEXT words are defined).",
        seed,
    )
    signal = Signal(seed, noise=2)
    signal.tone(1100 * MHZ, 192 * 16)
    for _ in range(32):
        signal.sweep(1300 * MHZ, 1500 * MHZ, 128 * 16)
    signal.tone(1800 * MHZ, 256 * 16)
    signal.sweep(1200 * MHZ, 1000 * MHZ, 256 * 16)
    signal.tone(2000 * MHZ, 256 * 16)
    signal.sweep(1300 * MHZ, 1500 * MHZ, 128 * 16)
    signal.tone(1800 * MHZ, 256 * 16)
    signal.tone(1100 * MHZ, 256 * 16)
    case.blocks = signal.blocks()

    probe = rupert_model.run_stream(case.blocks, setup_list(), [])
    chirps = probe.closed[1:33]
    tone = probe.closed[33]
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start)
        for segment in chirps[10:13] + [tone]
    ]
    case.setup = setup_list(template_len=4)
    model = case.run()
    assert len(model.triggers) == 1
    assert model.closed[33].fired
    assert model.frozen
    assert len(model.trend) > rupert_model.TREND_WORDS
    case.notes.append(f"template from closed segments 11, 12, 13 (chirps C) and 33 (tone D)")
    return case


def case_workload(seed):
    case = Case(
        "workload",
        "Sustained radar traffic between 1.25 and 2.1 GHz, so every block carries one or two crossings. "
        "One repetition is A B A C: A a chirp 1.25 to 1.45 GHz (300 blocks), B a 2 GHz tone (200 "
        "blocks), C a chirp 2.1 to 1.7 GHz (260 blocks). After a lead-in come 8 repetitions, the "
        "sequence A B A B A C, and 7 more repetitions. The template is the model's own four segments of "
        "the third repetition, with the default tolerances. Every repetition fires once when its C "
        "closes (the vector clears after each trigger), and A B A B A C fires once, at its C. The "
        "first trigger freezes the trend and log memories.",
        seed,
    )
    signal = Signal(seed, noise=2)
    repetition = [
        ("sweep", 1250 * MHZ, 1450 * MHZ, 300 * 16),
        ("tone", 2000 * MHZ, 200 * 16),
        ("sweep", 1250 * MHZ, 1450 * MHZ, 300 * 16),
        ("sweep", 2100 * MHZ, 1700 * MHZ, 260 * 16),
    ]
    inserted = repetition[:2] + repetition
    items = [("tone", 1300 * MHZ, 200 * 16)] + repetition * 8 + inserted + repetition * 7
    items += [("tone", 1300 * MHZ, 200 * 16)]
    build(signal, items)
    case.blocks = signal.blocks()

    probe = rupert_model.run_stream(case.blocks, setup_list(), [])
    reference = probe.closed[9:13]
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start) for segment in reference
    ]
    case.setup = setup_list(template_len=4)
    model = case.run()
    segments = len(items) - 1
    assert len(model.closed) == segments, len(model.closed)
    fired = [index for index, segment in enumerate(model.closed) if segment.fired]
    expected = [4 + 4 * index for index in range(8)] + [38] + [42 + 4 * index for index in range(7)]
    assert fired == expected, fired
    assert len(model.triggers) == 16
    crossings_per_block = len(model.crossings) / len(case.blocks)
    case.notes.append(f"crossings per block: {crossings_per_block:.2f}")
    case.notes.append("template from closed segments 9 to 12 (third repetition)")
    return case


def case_notemplate(seed):
    case = Case(
        "notemplate",
        "TEMPLATE_LEN is never written, so it stays 0 and nothing is compared, although the template "
        "memory is loaded with three entries that match both pulse trains (taken from the second). A 700 MHz "
        "lead-in (start_valid = 0) and a train of three segments (chirp up, tone, chirp down) are "
        "followed by a lineless tail that runs past the fit window and is discarded; a second, equal "
        "train must then be segmented normally. No trigger may fire and no log word may show a match.",
        seed,
    )
    signal = Signal(seed, noise=2)
    train = [
        ("phase",),
        ("tone", 700 * MHZ, 192 * 16),
        ("sweep", 400 * MHZ, 500 * MHZ, 256 * 16),
        ("tone", 1000 * MHZ, 256 * 16),
        ("sweep", 800 * MHZ, 600 * MHZ, 256 * 16),
    ]
    items = train + lineless_tail(300 * MHZ, 2368) + train + [("tone", 700 * MHZ, 200 * 16)]
    build(signal, items)
    case.blocks = signal.blocks()
    probe = rupert_model.run_stream(case.blocks, setup_list(template_len=0), [])
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start) for segment in probe.closed[5:8]
    ]
    armed = rupert_model.run_stream(case.blocks, setup_list(template_len=3), case.template)
    assert [index for index, segment in enumerate(armed.closed) if segment.fired] == [3, 7]
    case.setup = setup_list()
    model = case.run()
    assert not model.triggers
    assert len(model.closed) == 8
    assert not any(segment.matched_first for segment in model.closed)
    assert [segment.start_valid for segment in model.closed] == [False] + [True] * 7
    case.notes.append("the same stream with TEMPLATE_LEN = 3 would fire twice, at closed segments 3 and 7")
    return case


def case_sequence(seed):
    case = Case(
        "sequence",
        "A nine-entry template A A B A A B A A C with TOL_SLOPE = 10 and the other tolerances at their "
        "maximum, so only slopes decide. Every chirp lasts 128 blocks from a frame start, so two compare "
        "sweeps always run together, and the prefixes of the template overlap. After a 1.1 GHz lead-in "
        "the stream A A B A A B A A B A A C must fire exactly once, at its C, although A A B A A B A A "
        "was live one B earlier. The vector is then clear, so the following A A B A A C must not fire. "
        "Every entry carries f_start = 218 (30 MHz), far below the chirps, which matches only through "
        "the low edge of the frequency window saturating at 0.",
        seed,
    )
    setup = setup_list(template_len=9, **SLOPE_ONLY)
    chirp_samples = 128 * rupert_model.BLOCK_SAMPLES
    slopes = {"A": 100, "B": 200, "C": 300}
    starts = [600 * MHZ, 900 * MHZ]
    stream = "AABAABAABAAC" + "AABAAC"
    items = [("tone", 1100 * MHZ, 192 * 16)]
    for index, name in enumerate(stream):
        items.append(("chirp", starts[index % 2], slopes[name], chirp_samples))
    items.append(("tone", 1500 * MHZ, 200 * 16))
    signal = Signal(seed)
    build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()

    probe = rupert_model.run_stream(case.blocks, setup_list(**SLOPE_ONLY), [])
    chirps = probe.closed[1:1 + len(stream)]
    assert len(chirps) == len(stream), len(probe.closed)
    low_f_start = code(30 * MHZ)
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, low_f_start)
        for segment in chirps[:8] + [chirps[11]]
    ]
    case.setup = setup
    model = case.run()
    measured = [segment.slope20 for segment in model.closed[1:1 + len(stream)]]
    assert all(abs(value - slopes[name]) <= 3 for value, name in zip(measured, stream)), measured
    fired = [index for index, segment in enumerate(model.closed) if segment.fired]
    assert fired == [12], fired
    assert len(model.triggers) == 1
    case.notes.append("closed segments (hop block, slope20, matched entry 0, fired):")
    for segment in model.closed:
        case.notes.append(
            f"  {segment.close_block} {segment.slope20} {int(segment.matched_first)} {int(segment.fired)}"
        )
    return case


def case_windows(seed):
    case = Case(
        "windows",
        "A five-entry template of tones A B C D E, 160 blocks each, with the default tolerances, so the "
        "frequency window decides. After a 1.1 GHz lead-in the stream A B C D E fires five times, and "
        "segments 160 blocks apart keep two compare sweeps running, so the sweep that sets the tap "
        "live[1] steps its word in either slot. B, C, D and E match entry 0 in slope and duration only, so "
        "their log words before the first trigger have bit 0 clear. Then A' B C D E must not fire, since A' "
        "lies 300 codes above entry 0, and A B C D' E must not fire either, because entry 3 lies 300 codes "
        "below D'. A last A B C D E fires.",
        seed,
    )
    setup = setup_list(template_len=5)
    tone_samples = 160 * rupert_model.BLOCK_SAMPLES
    hertz = {"A": 1000 * MHZ, "B": 1200 * MHZ, "C": 1400 * MHZ, "D": 1600 * MHZ, "E": 1800 * MHZ}
    shifted = {"a": "A", "d": "D"}
    shift_hertz = 300 * SAMPLE_RATE * 256 // (1 << 25)
    stream = "ABCDE" * 5 + "aBCDE" + "ABCdE" + "ABCDE"
    items = [("tone", 1100 * MHZ, 192 * 16)]
    for name in stream:
        if name in shifted:
            items.append(("tone", hertz[shifted[name]] + shift_hertz, tone_samples))
        else:
            items.append(("tone", hertz[name], tone_samples))
    items.append(("tone", 2100 * MHZ, 200 * 16))
    signal = Signal(seed)
    build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()

    probe = rupert_model.run_stream(case.blocks, setup_list(), [])
    tones = probe.closed[1:1 + len(stream)]
    assert len(tones) == len(stream), len(probe.closed)
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start) for segment in tones[:5]
    ]
    entry_freq = {name: tones[index].f_start for index, name in enumerate("ABCDE")}
    for index, name in enumerate(stream):
        if name in shifted:
            assert tones[index].f_start - entry_freq[shifted[name]] > 256, (name, tones[index].f_start)
    case.setup = setup
    model = case.run()
    fired = [index for index, segment in enumerate(model.closed) if segment.fired]
    assert fired == [5, 10, 15, 20, 25, 40], fired
    shifted_first = model.closed[26]
    assert not shifted_first.matched_first
    case.notes.append("closed segments (hop block, f_start, slope20, matched entry 0, fired):")
    for segment in model.closed:
        case.notes.append(
            f"  {segment.close_block} {segment.f_start} {segment.slope20} {int(segment.matched_first)} "
            f"{int(segment.fired)}"
        )
    return case


def case_sweeps(seed):
    case = Case(
        "sweeps",
        "A template of 1,024 entries with the default tolerances, armed while tones of 300 blocks close a "
        "segment each, so a compare sweep reads the template banks in 256 of every 300 cycles and a ring "
        "access to a template bank waits behind it. Entry 0 is the first tone A, and entries 1,021 to 1,023 "
        "carry f_start = 218 (30 MHz), far below every tone, so nothing fires. The entries between are 0 "
        "and are not written, since only entry 0 and the last three reach the log or the trigger. The "
        "bench writes and reads template words 1 to 254 during the stream.",
        seed,
    )
    setup = setup_list(template_len=rupert_model.TEMPLATE_ENTRIES)
    hertz = [1000 * MHZ, 1250 * MHZ, 1500 * MHZ, 1750 * MHZ, 2000 * MHZ]
    items = [("tone", 1100 * MHZ, 192 * 16)]
    for index in range(30):
        items.append(("tone", hertz[index % len(hertz)], 300 * rupert_model.BLOCK_SAMPLES))
    items.append(("tone", 1100 * MHZ, 200 * 16))
    signal = Signal(seed)
    build(signal, items)
    signal.pad_to_block()
    case.blocks = signal.blocks()

    probe = rupert_model.run_stream(case.blocks, setup_list(), [])
    tones = probe.closed[1:31]
    assert len(tones) == 30, len(probe.closed)
    first = tones[0]
    low_f_start = code(30 * MHZ)
    template = [0] * rupert_model.TEMPLATE_ENTRIES
    template[0] = rupert_model.encode_entry(first.slope20, first.duration, first.f_start)
    for index in range(rupert_model.TEMPLATE_ENTRIES - 3, rupert_model.TEMPLATE_ENTRIES):
        template[index] = rupert_model.encode_entry(first.slope20, first.duration, low_f_start)
    case.template = template
    case.setup = setup
    model = case.run()
    assert not model.triggers
    closes = [segment.close_block for segment in model.closed]
    assert all(later - earlier > 256 for earlier, later in zip(closes, closes[1:])), closes
    matched = [index for index, segment in enumerate(model.closed) if segment.matched_first]
    assert matched == list(range(1, 31, 5)), matched
    case.notes.append("closed segments (hop block, f_start, matched entry 0):")
    for segment in model.closed:
        case.notes.append(f"  {segment.close_block} {segment.f_start} {int(segment.matched_first)}")
    return case


def pair_block(position, third=False):
    """Crossings in samples position and position + 1, the second at THR_HIGH exactly."""
    samples = [HYSTERESIS_REST] * rupert_model.BLOCK_SAMPLES
    samples[position] = HYSTERESIS_HIGH + 16
    samples[position + 1] = HYSTERESIS_HIGH
    if third:
        samples[position + 2] = 300
    return samples


HYSTERESIS_HIGH = 64
HYSTERESIS_LOW = 100
HYSTERESIS_REST = -200


def case_hysteresis(seed):
    case = Case(
        "hysteresis",
        "THR_LOW = 100 above THR_HIGH = 64, so a sample from 64 to 100 both fires and arms, and the next "
        "sample fires again when it is at least 64. Pulses of one block give crossings in samples 9 and 10, "
        "10 and 11, 3 and 4, and 9 to 11 (the third dropped), and single crossings, between blocks that rest "
        "at -200. The second crossing of each pair sits exactly at THR_HIGH after a higher sample, so its n "
        "is 0 and its fraction 0; any other value there would give n >= d or d <= 0, outside the "
        "interpolation's range.",
        seed,
    )
    case.setup = setup_list()
    case.setup[0] = (rupert_model.REG_THR_HIGH, HYSTERESIS_HIGH)
    case.setup[1] = (rupert_model.REG_THR_LOW, HYSTERESIS_LOW)
    rest = [HYSTERESIS_REST] * rupert_model.BLOCK_SAMPLES
    single = list(rest)
    single[5] = 300
    rhythm = random.Random(seed)
    blocks = [list(rest) for _ in range(64)]
    triples = 0
    while len(blocks) < 2048:
        kind = rhythm.choice(("nine", "ten", "three", "triple", "single"))
        if kind == "single":
            blocks.append(list(single))
        elif kind == "triple":
            blocks.append(pair_block(9, third=True))
            triples += 1
        else:
            blocks.append(pair_block({"nine": 9, "ten": 10, "three": 3}[kind]))
        blocks.extend(list(rest) for _ in range(rhythm.randint(1, 40)))
    blocks.extend(list(rest) for _ in range(64 - len(blocks) % 64 + 64))
    case.blocks = blocks
    model = case.run()
    pairs = {}
    for earlier, later in zip(model.crossings, model.crossings[1:]):
        if earlier.block == later.block and later.k == earlier.k + 1:
            pairs[earlier.k] = pairs.get(earlier.k, 0) + 1
    assert pairs.get(9) and pairs.get(10) and pairs.get(3), pairs
    assert triples and model.overflow_count == triples, (triples, model.overflow_count)
    case.notes.append("pairs of neighbouring crossings by first sample: " + ", ".join(
        f"{position}: {count}" for position, count in sorted(pairs.items())))
    case.crossing_table = True
    return case


# second crossings of a neighbouring pair that leave the interpolation's range,
# as (offset from the first crossing, sample)
OVERLAP_PAIRS = {
    "equal": [(0, 64), (1, 90)],
    "steep": [(-1, 60), (0, 70), (1, 200)],
    "rising": [(0, 80), (1, 90)],
    "flat": [(0, 80), (1, 80)],
    "falling": [(0, 90), (1, 80)],
}
OVERLAP_POSITIONS = (3, 9, 14, 15)


def case_hysteresis_overlap(seed):
    case = Case(
        "hysteresis_overlap",
        "THR_LOW = 100 above THR_HIGH = 64, with the second crossing of a neighbouring pair away from "
        "THR_HIGH, so n >= d, d = 0 or d < 0. The pairs are 64 then 90 (n = d, a fraction of 256 and an "
        "interval of 0), 70 then 200 after 60 (a fraction above 256 and an interval of 142), 80 then 90 "
        "(a fraction of 665 and a stamp before the first crossing), 80 then 80 (d = 0) and 90 then 80 "
        "(a fraction of -410). Each starts in samples 3, 9 and 14 of a block and in sample 15, where the "
        "second crossing takes slot 0 of the next block, and a single crossing follows it, between blocks "
        "that rest at -200. The model takes the formulas as written and names the results that they leave "
        "without a value, and expect_crossings.hex lists every crossing for the per-crossing compare. "
        "HOP_TOL is 65,535, so no segment closes in the model and the crossings are what is compared. The RTL's 8-bit "
        "fraction can't hold these results, so the bench runs this case as a listed miss.",
        seed,
    )
    case.setup = setup_list(hop_tol=0xFFFF)
    case.setup[0] = (rupert_model.REG_THR_HIGH, HYSTERESIS_HIGH)
    case.setup[1] = (rupert_model.REG_THR_LOW, HYSTERESIS_LOW)
    rhythm = random.Random(seed)
    width = rupert_model.BLOCK_SAMPLES
    samples = [HYSTERESIS_REST] * (64 * width)

    def rest(count):
        samples.extend([HYSTERESIS_REST] * (count * width))

    def single():
        block = [HYSTERESIS_REST] * width
        block[5] = 300
        samples.extend(block)

    placed = []
    for _ in range(3):
        for name, pattern in OVERLAP_PAIRS.items():
            for position in OVERLAP_POSITIONS:
                start = len(samples)
                rest(2)
                for offset, value in pattern:
                    samples[start + position + offset] = value
                placed.append((name, position, start // width))
                rest(rhythm.randint(1, 40))
                single()
                rest(rhythm.randint(1, 40))
    for _ in range(4):
        single()
        rest(rhythm.randint(1, 40))
    blocks = [samples[index: index + width] for index in range(0, len(samples), width)]
    blocks.extend([HYSTERESIS_REST] * width for _ in range(64 - len(blocks) % 64 + 64))
    case.blocks = blocks
    model = case.run()
    assert model.overflow_count == 0 and not model.closed and not model.triggers
    assert len(model.crossings) < rupert_model.TREND_WORDS

    classes = {
        "fraction 256 or more": [c for c in model.crossings if not c.undefined and c.frac >= 256],
        "negative fraction": [c for c in model.crossings if not c.undefined and c.frac < 0],
        "fraction undefined (d = 0)": [c for c in model.crossings if "fraction" in c.undefined],
        "frequency undefined (I = 0)": [c for c in model.crossings if c.undefined == ("frequency",)],
        "interval undefined (after an undefined stamp)": [
            c for c in model.crossings if "interval" in c.undefined and "fraction" not in c.undefined],
        "interval from 1 to 256": [c for c in model.crossings if c.interval_valid and 0 < c.interval < 257],
    }
    for name, members in classes.items():
        assert members, name
    clean = [c for c in model.crossings if not c.undefined and 0 <= c.frac <= 255]
    assert clean[-1] is model.crossings[-1]
    case.notes.append(f"pairs placed: {len(placed)} (each of {len(OVERLAP_PAIRS)} pairs in samples "
                      f"{', '.join(str(position) for position in OVERLAP_POSITIONS)}, three times)")
    case.notes.append("model crossings by kind:")
    for name, members in classes.items():
        case.notes.append(f"  {name}: {len(members)}")
    case.notes.append(f"  fraction 0 to 255 and nothing undefined: {len(clean)}")
    case.crossing_table = True
    return case


def quiet_until(signal, block):
    signal.silence(block * rupert_model.BLOCK_SAMPLES - signal.position)


def blip(signal, hertz):
    """One period from a restarted phase, which gives exactly one crossing."""
    signal.restart_phase()
    signal.tone(hertz, SAMPLE_RATE // hertz)


def tick_spans(blocks, setup):
    """Open segment at every solve tick: (block, origin, first crossing, last crossing, count)."""
    model = rupert_model.Model()
    for address, data in setup:
        model.write_register(address, data)
    spans = []
    for index, samples in enumerate(blocks):
        model.step(samples)
        segment = model.segment
        if index % rupert_model.FRAME_BLOCKS == rupert_model.FRAME_BLOCKS - 1 and segment is not None:
            if segment.first_block is not None:
                spans.append((index, segment.origin, segment.first_block, segment.last_block, segment.sums[0]))
    return spans


def slope_margin(sums):
    """How far |num| can grow before slope20 changes, in units of |num|."""
    count, time, frequency, square, product = sums
    det = count * square - time * time
    num = count * product - time * frequency
    quotient = (abs(num) << 24) // det
    next_step = ((quotient >> 8) + 1) << 8
    return -(-(next_step * det) // (1 << 24)) - abs(num)


def place_sparse_burst(model, signal, fed, first_hertz, spread_hertz, limit, attempts=2000):
    """Finds a start frequency for a 40-block sweep whose solved slope lies just below a slope20 step."""
    samples_per_block = rupert_model.BLOCK_SAMPLES
    for attempt in range(attempts):
        start = first_hertz + attempt * 50_000
        trial_signal = signal.fork(fed)
        trial_signal.restart_phase()
        trial_signal.sweep(start, start + spread_hertz, 40 * samples_per_block)
        trial_signal.silence(140 * samples_per_block)
        trial = fork(model)
        for samples in trial_signal.blocks(fed, fed + 180):
            trial.step(samples)
        if not trial.solves:
            continue
        sums = trial.solves[-1][2]
        if sums[2] > 0 and 0 < slope_margin(sums) <= limit:
            return start, sums
    raise RuntimeError("no sparse burst lies near a slope20 step")


def case_limits(seed):
    case = Case(
        "limits",
        "Segments at the limits of the fit, with the default tolerances and no template. A 1.1 GHz "
        "lead-in is closed by a single-crossing blip after a short quiet stretch, so the next segment "
        "opens at the blip with no crossings. Part 1: a 1 GHz tone starts 278 blocks later (its first "
        "crossing has no valid interval), and the tick 21 blocks after its first accumulated crossing "
        "must reject the solve (19 crossings, span under 32 blocks); a 1.5 GHz tone starts 101 blocks "
        "in, before the line of the next tick arrives, so the hop comes 64 blocks after the change. "
        "Part 2: after another blip and 600 quiet blocks, a chirp from 300 to 553 MHz whose line "
        "crosses zero before its first crossing, so the intercept is negative and f_start clamps to 0. "
        "Part 3: after 900 quiet blocks, a chirp from 2.1 GHz down to 560 MHz, whose line lies above "
        "code 65,535 at the segment start. Part 4: two chirps of 205 codes over 2,100 blocks, up and "
        "then down, run past the fit window, so their lines stay fixed, and each ends 248 codes from "
        "2 GHz. A noiseless 2 GHz tone follows, whose crossings all have one frequency, so the residual "
        "moves a tenth of a code per block and leaves the window below and then above, in both slots. "
        "Part 5: three sparse 40-block sweeps after long "
        "quiet stretches, each solved from about ten crossings to a slope just below a step of slope20 "
        "(within 16 of the numerator), so the division must be exact. Part 6: a quiet stretch and a "
        "9 GHz burst whose second crossing saturates the frequency at 65,535 and closes the last "
        "segment. Part 7: a crossing at sample 15 of a block and the next at sample 1 of the next "
        "block, 532/256 samples later, so slot 0 takes an interval just above the saturation limit.",
        seed,
    )
    samples_per_block = rupert_model.BLOCK_SAMPLES
    signal = Signal(seed, noise=2)
    signal.restart_phase()
    signal.tone(1100 * MHZ, 200 * samples_per_block)

    # part 1: the blip crossing lands in block 277, so the tick at block 575 falls 21 blocks into the tone
    first_blip = 275
    quiet_until(signal, first_blip)
    signal.silence(samples_per_block - 24)
    blip(signal, 300 * MHZ)
    quiet_until(signal, first_blip + 278)
    signal.restart_phase()
    signal.tone(1000 * MHZ, 101 * samples_per_block)
    signal.tone(1500 * MHZ, 300 * samples_per_block)

    # part 2
    signal.silence(10 * samples_per_block)
    second_blip = signal.position // samples_per_block
    blip(signal, 300 * MHZ)
    quiet_until(signal, second_blip + 600)
    signal.restart_phase()
    signal.sweep(300 * MHZ, 553 * MHZ, 230 * samples_per_block)

    # part 3
    signal.silence(10 * samples_per_block)
    third_blip = signal.position // samples_per_block
    blip(signal, 300 * MHZ)
    quiet_until(signal, third_blip + 900)
    signal.restart_phase()
    signal.sweep(2100 * MHZ, 560 * MHZ, 170 * samples_per_block)

    # part 4: lines that stay fixed past the fit window, then a tone of exactly 9 samples per period
    # without noise, so every crossing has the same frequency and the residual moves by a tenth
    # of a code per block; one code is 137.33 kHz
    code_hertz = SAMPLE_RATE * 256 / (1 << 25)
    edge_hertz = int(248 * code_hertz)
    drift_hertz = int(205 * code_hertz)
    signal.noise = 0
    signal.sweep(2000 * MHZ + edge_hertz - drift_hertz, 2000 * MHZ + edge_hertz, 2100 * samples_per_block)
    below_start = signal.position // samples_per_block
    signal.tone(2000 * MHZ, 350 * samples_per_block)
    signal.tone(1500 * MHZ, 200 * samples_per_block)
    signal.sweep(2000 * MHZ - edge_hertz + drift_hertz, 2000 * MHZ - edge_hertz, 2100 * samples_per_block)
    above_start = signal.position // samples_per_block
    signal.tone(2000 * MHZ, 350 * samples_per_block)
    signal.noise = 2

    # part 5
    bursts = []
    for _ in range(3):
        signal.silence(10 * samples_per_block)
        blip_block = signal.position // samples_per_block
        blip(signal, 300 * MHZ)
        quiet_until(signal, blip_block + 270)
        fed = signal.position // samples_per_block
        probe = rupert_model.run_stream(signal.blocks(0, fed), setup_list(), [])
        start, sums = place_sparse_burst(probe, signal, fed, 300 * MHZ, 30 * MHZ, 16)
        signal.restart_phase()
        signal.sweep(start, start + 30 * MHZ, 40 * samples_per_block)
        signal.silence(140 * samples_per_block)
        bursts.append((start, sums[0], slope_margin(sums)))

    # part 6: crossings two samples apart after more than 256 quiet blocks
    signal.silence(300 * samples_per_block)
    signal.samples.extend([-100, 100, -100, 100])
    signal.silence(20 * samples_per_block)
    signal.pad_to_block()

    # part 7: slot 0 interval of 532 across a block boundary
    signal.silence(14)
    signal.samples.extend([-300, 300, -300, 230])
    signal.silence(20 * samples_per_block)
    signal.pad_to_block()

    case.blocks = signal.blocks()
    case.setup = setup_list()
    model = case.run()

    spans = tick_spans(case.blocks, case.setup)
    late = [entry for entry in spans if entry[1] == first_blip + 2 and entry[2] - entry[1] > 256]
    assert late and late[0][0] == 575, late
    tick, origin, first, last, count = late[0]
    assert first - origin == 277 and 16 <= last - first < rupert_model.MIN_LINE_SPAN_BLOCKS and count >= 8, late[0]
    closed = model.closed
    assert closed[1].origin == origin and closed[1].close_block == tick + 128, closed[1]
    assert closed[3].f_start == 0 and closed[4].f_start == 0xFFFF, (closed[3], closed[4])
    for start in (below_start, above_start):
        edge = [segment for segment in closed if start < segment.close_block < start + 350]
        assert len(edge) == 1 and 40 <= edge[0].close_block - start <= 120, (start, edge)
    saturated = [crossing for crossing in model.crossings if crossing.interval_valid and crossing.f == 0xFFFF]
    assert len(saturated) == 1 and closed[-1].close_block == saturated[0].block
    assert all(segment.start_valid for segment in closed[1:]) and not model.triggers
    boundary = [crossing for crossing in model.crossings if crossing.interval_valid and crossing.slot == 0
                and crossing.interval < 8192 // 15]
    assert len(boundary) == 1 and boundary[0].interval == 532, boundary

    case.notes.append(f"late-start tick: block {tick}, origin {origin}, first crossing {first}, "
                      f"last crossing {last}, {count} crossings")
    case.notes.append("sparse bursts (start Hz, crossings, numerator margin): "
                      + ", ".join(f"{start} {crossings} {margin}" for start, crossings, margin in bursts))
    case.notes.append("closed segments (origin, hop block, slot, slope20, duration, f_start):")
    for segment in closed:
        case.notes.append(
            f"  {segment.origin} {segment.close_block} {segment.hop_slot} {segment.slope20} "
            f"{segment.duration} {segment.f_start}"
        )
    return case


# holdoff case and its scenarios

WRITE_EARLY = 64
WRITE_LATE = 300
HOLDING_READ = (300, 500, 700)
HOLDING_END = (1200, 2000, 3000)
EXACT_WRITE = 1
END_WRITE = (1 << 60) - 1
END_COUNT = 0xFFFFFFFF


class Scenario:
    def __init__(self, name, summary, setup, writes=(), limit=None):
        self.name = name
        self.summary = summary
        self.setup = setup
        self.writes = list(writes)
        self.limit = limit
        self.model = None
        self.trend_range = None
        self.log_range = None

    def run(self, case, shift=0):
        writes = [(block + (0 if exact else shift), address, data) for block, address, data, exact in self.writes]
        return rupert_model.run_stream(case.blocks[: self.limit], self.setup, case.template, writes=writes)

    def settle(self, case):
        """Runs the nominal writes, and checks that a windowed write may land anywhere in its window."""
        self.model = self.run(case)
        trend_counts = [len(self.model.trend)]
        log_counts = [len(self.model.log)]
        for shift in (-WRITE_EARLY, -WRITE_EARLY // 2, WRITE_LATE // 2, WRITE_LATE):
            if all(exact for *_, exact in self.writes):
                break
            other = self.run(case, shift)
            assert other.fires == self.model.fires, (self.name, shift)
            assert other.frozen == self.model.frozen and other.holdoff_count == self.model.holdoff_count
            for mine, theirs in ((self.model.trend, other.trend), (self.model.log, other.log)):
                shorter = min(len(mine), len(theirs))
                assert shorter == 0 or mine[-shorter:] == theirs[-shorter:], (self.name, shift)
            trend_counts.append(len(other.trend))
            log_counts.append(len(other.log))
        self.trend_range = (min(trend_counts), max(trend_counts))
        self.log_range = (min(log_counts), max(log_counts))
        assert self.trend_range[1] - self.trend_range[0] < rupert_model.TREND_WORDS
        assert self.log_range[1] - self.log_range[0] < rupert_model.LOG_WORDS

    def files(self, case):
        model = self.model
        expected = rupert_model.expectations(model)
        limit = self.limit if self.limit is not None else len(case.blocks)
        first = model.fires[0].block
        middle = {model.holding(first + offset) for offset in range(HOLDING_READ[0], HOLDING_READ[2] + 1)}
        end = {model.holding(limit + offset) for offset in range(HOLDING_END[0], HOLDING_END[2] + 1)}
        assert len(middle) == 1 and len(end) == 1, self.name
        counts = [
            limit,
            model.trig_count,
            model.holdoff_count,
            int(model.frozen),
            *self.trend_range,
            *self.log_range,
            int(model.holding(first + HOLDING_READ[1])),
            int(model.holding(limit + HOLDING_END[1])),
        ]
        return {
            "setup.hex": [f"{address:02x}{data:04x}" for address, data in self.setup] + ["ffffff"],
            "writes.hex": [f"{int(exact):x}{block:08x}{address:02x}{data:04x}" for block, address, data, exact in self.writes]
            + [f"{END_WRITE:015x}"],
            "expect_trig.hex": [f"{value:016x}" for value in expected["expect_trig.hex"]],
            "expect_trend.hex": [f"{value:032x}" for value in expected["expect_trend.hex"]],
            "expect_log.hex": [f"{value:016x}" for value in expected["expect_log.hex"]],
            "expect_counts.hex": [f"{value:08x}" for value in counts] + [f"{END_COUNT:08x}"],
        }

    def outcome(self):
        return " ".join("issued" if fire.issued else "held" for fire in self.model.fires)


def holdoff_setup(holdoff, **keywords):
    return setup_list(template_len=4, **keywords) + [
        (rupert_model.REG_HOLDOFF_LO, holdoff & 0xFFFF),
        (rupert_model.REG_HOLDOFF_HI, holdoff >> 16),
    ]


def case_holdoff(seed):
    case = Case(
        "holdoff",
        "Radar traffic that fires every 1,060 blocks, played with holdoff scenarios. A 1.3 GHz lead-in "
        "is followed by eight repetitions of A B A C (as in workload), and the template is the model's own "
        "segments of the second repetition, so every C fires, first at hop block 1,260. The case files hold "
        "the stream with a holdoff of 0. Each folder below it is a scenario with its own setup list, ring "
        "writes during the stream (writes.hex), block limit and expectations, described in meta.txt.",
        seed,
    )
    signal = Signal(seed, noise=2)
    repetition = [
        ("sweep", 1250 * MHZ, 1450 * MHZ, 300 * 16),
        ("tone", 2000 * MHZ, 200 * 16),
        ("sweep", 1250 * MHZ, 1450 * MHZ, 300 * 16),
        ("sweep", 2100 * MHZ, 1700 * MHZ, 260 * 16),
    ]
    items = [("tone", 1300 * MHZ, 200 * 16)] + repetition * 8 + [("tone", 1300 * MHZ, 200 * 16)]
    build(signal, items)
    case.blocks = signal.blocks()
    probe = rupert_model.run_stream(case.blocks, setup_list(), [])
    case.template = [
        rupert_model.encode_entry(segment.slope20, segment.duration, segment.f_start) for segment in probe.closed[5:9]
    ]
    case.setup = holdoff_setup(0)
    model = case.run()
    fires = [fire.block for fire in model.fires]
    assert len(fires) == 8 and all(fire.issued for fire in model.fires), model.fires
    distance = fires[1] - fires[0]
    assert distance == 1060 and all(later - earlier == distance for earlier, later in zip(fires, fires[1:]))

    ctrl, low, high = rupert_model.REG_CTRL, rupert_model.REG_HOLDOFF_LO, rupert_model.REG_HOLDOFF_HI
    long_holdoff = 1_125_000
    probe_limit = fires[1] + 90
    scenarios = [
        Scenario("before", f"H = D + 1 = {distance + 1}: the second fire comes at H - 1 and is held off; "
                 "held-off fires start nothing, so every other fire is issued.", holdoff_setup(distance + 1)),
        Scenario("at", f"H = D = {distance}: the second fire comes at H and is held off.", holdoff_setup(distance)),
        Scenario("after", f"H = D - 1 = {distance - 1}: the second fire comes at H + 1 and is issued, and so is "
                 "every fire.", holdoff_setup(distance - 1)),
        Scenario("release", f"H = D + 1; the ring releases the memories that the first trigger froze, "
                 f"{WRITE_LATE} blocks after it, so the held-off second fire is written to the log with bit 2 "
                 "clear and does not freeze; the third fire is issued and freezes.",
                 holdoff_setup(distance + 1), [(fires[0] + 300, ctrl, 0, False)]),
        Scenario("rewrite", "H = 0x10000 in the setup list. HOLDOFF_HI is written 0 before the first fire, "
                 "which takes the mixed value 0; HOLDOFF_LO is written 2 D before the second fire, which is "
                 "issued and holds the third and fourth off (the fourth at d = H); HOLDOFF_LO is written 0 "
                 "during that holdoff, which runs on, and the fifth fire and all later ones are issued.",
                 holdoff_setup(0x10000),
                 [(fires[0] - 400, high, 0, False), (fires[0] + 300, low, 2 * distance, False),
                  (fires[1] + 300, low, 0, False)]),
        Scenario("long", f"H = {long_holdoff} (1 ms): the first fire is issued and all later ones are held off.",
                 holdoff_setup(long_holdoff)),
    ]
    for delta, label in ((-1, "m1"), (0, "0"), (1, "p1")):
        where = {-1: "one cycle before", 0: "in the cycle of", 1: "one cycle after"}[delta]
        scenarios.append(Scenario(
            f"probe_issued_{label}", f"H = 0; the ring releases the memories that the first trigger froze {where} "
            "the second fire, which is issued. The stream ends 90 blocks after it.",
            holdoff_setup(0), [(fires[1] + delta, ctrl, 0, True)], probe_limit))
        scenarios.append(Scenario(
            f"probe_held_{label}", f"H = D + 1; the ring releases the memories that the first trigger froze {where} "
            "the second fire, which is held off. The stream ends 90 blocks after it.",
            holdoff_setup(distance + 1), [(fires[1] + delta, ctrl, 0, True)], probe_limit))
    for scenario in scenarios:
        scenario.settle(case)
    outcomes = {scenario.name: scenario.outcome() for scenario in scenarios}
    alternate = "issued held " * 4
    assert outcomes["before"] == outcomes["at"] == alternate.strip()
    assert outcomes["after"] == "issued " * 7 + "issued"
    assert outcomes["release"] == alternate.strip()
    assert outcomes["rewrite"] == "issued issued held held issued issued issued issued"
    assert outcomes["long"] == "issued" + " held" * 7
    named = {scenario.name: scenario.model for scenario in scenarios}
    release = named["release"]
    held_word = model.closed[8].log_word
    assert model.closed[8].fired and held_word & 0x4
    assert release.log[-1] & 0x4 and held_word & ~0x4 in release.log and held_word not in release.log
    assert release.frozen
    assert named["probe_issued_0"].frozen and named["probe_issued_0"].log == model.log[: len(named["probe_issued_0"].log)]
    assert named["probe_issued_m1"].frozen and len(named["probe_issued_m1"].log) == 1
    assert not named["probe_issued_p1"].frozen
    assert [len(named[f"probe_held_{label}"].log) for label in ("m1", "0", "p1")] == [1, 0, 0]
    assert not any(named[f"probe_held_{label}"].frozen for label in ("m1", "0", "p1"))
    case.scenarios = scenarios
    case.notes.append(f"fires at hop blocks {', '.join(str(fire) for fire in fires)}; D = {distance} blocks")
    case.notes.append(f"writes land anywhere from {WRITE_EARLY} blocks before to {WRITE_LATE} blocks after "
                      "their block with the same outcome, and exact writes land in the fire time given")
    case.notes.append("scenarios (fires in order, issued or held off):")
    for scenario in scenarios:
        case.notes.append(f"  {scenario.name}: {scenario.summary} Fires: {scenario.outcome()}; "
                          f"TRIG_COUNT {scenario.model.trig_count}, HOLDOFF_COUNT {scenario.model.holdoff_count}, "
                          f"frozen {int(scenario.model.frozen)}, trend entries {scenario.trend_range[0]} to "
                          f"{scenario.trend_range[1]}, log entries {scenario.log_range[0]} to {scenario.log_range[1]}")
    return case


CASES = {
    "workload": (case_workload, 101),
    "learn": (case_learn, 102),
    "hops": (case_hops, 103),
    "tones": (case_tones, 104),
    "overlap": (case_overlap, 105),
    "readout": (case_readout, 106),
    "notemplate": (case_notemplate, 107),
    "sequence": (case_sequence, 108),
    "limits": (case_limits, 109),
    "holdoff": (case_holdoff, 110),
    "windows": (case_windows, 111),
    "sweeps": (case_sweeps, 112),
    "hysteresis": (case_hysteresis, 113),
    "hysteresis_overlap": (case_hysteresis_overlap, 114),
    "length_limit": (case_length_limit, 115),
}


def write_readme(root, cases):
    lines = [
        f".. generated by {COMMAND}; do not edit",
        "",
        "Test cases",
        "==========",
        "",
        "Every file below this directory is generated by ``python3 model/gen_cases.py`` from the",
        "reference model (``model/rupert_model.py``) with fixed seeds. Do not edit them by hand; change",
        "the generator and run it again. ``python3 model/rupert_model.py tests/cases/*/`` runs the model",
        "on the committed files and checks that the expectations still agree.",
        "",
        "All files hold one lower-case hex value per line. Blocks are numbered from 0, block 0 is the",
        "first block of a frame and carries ``first``, and block times are taken as T(b) = b.",
        "``expect_trend.hex`` and ``expect_log.hex`` hold the entries written to the trend and log",
        "memories since the last restart of their counts (the stream start, or a write of 0 to",
        "``CTRL.freeze``), so line *i* is entry number *i*; writing stops at a freeze.",
        "",
        "A folder inside a case is a scenario of its stream. It has its own ``setup.hex`` and expected",
        "files, ``writes.hex`` with the ring writes during the stream (kind, block, address and data in",
        "4, 32, 8 and 16 bits, ending with an all-ones line) and ``expect_counts.hex`` (block limit,",
        "``TRIG_COUNT``, ``HOLDOFF_COUNT``, frozen at the end, the lowest and highest number of trend and",
        "then log entries written since the last restart, and ``STATUS`` bit 10 from "
        f"{HOLDING_READ[0]} to {HOLDING_READ[2]} blocks",
        f"after the first fire and from {HOLDING_END[0]} to {HOLDING_END[2]} blocks after the limit, where "
        "it does not change).",
        "A write of kind 0 may land anywhere from",
        f"{WRITE_EARLY} blocks before to {WRITE_LATE} blocks after its block with the same outcome, and the",
        "expected entries are then the newest ones. A write of kind 1 must act in the output stage cycle",
        "in which the fire of its hop block comes out. The scenarios are described in the case's",
        "``meta.txt``. A case may have a ``writes.hex`` of its own, in the same format, with ring writes",
        "during its stream.",
        "",
        "``expect_crossings.hex`` lists every crossing that takes a slot, in order, for the testbench's",
        "per-crossing compare. Only ``hysteresis`` and ``hysteresis_overlap`` have one. Each line holds 128",
        "bits: flags in bits 127:120 (bit 0 interval valid, 1 interval measured, 2 fraction undefined,",
        "3 interval undefined, 4 frequency undefined, 5 fraction outside 0 to 255), the block in 119:96,",
        "k in 95:92, the slot in 91:88, n and d in 87:76 and 75:64, the fraction in 63:40, the interval in",
        "39:16 (saturated) and f in 15:0. n, d, the fraction and the interval are signed, an undefined",
        "value is written as 0, and the list ends with an all-ones line. The Reference model document,",
        "section \"Readings of the specification\", says when the model leaves a result undefined.",
        "",
        "The RTL does not agree with the model on ``hysteresis_overlap``, so it is a listed miss. It is",
        "not among the bench runs of the sign-off, and ``make known-misses`` checks that it still fails",
        "with the defects that ``tests/known_misses.txt`` names.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - blocks",
        "     - crossings",
        "     - segments",
        "     - triggers",
        "     - content",
    ]
    for case in cases:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {len(case.blocks)}",
            f"     - {len(case.model.crossings)}",
            f"     - {len(case.model.closed)}",
            f"     - {len(case.model.triggers)}",
            f"     - {case.summary.split('. ')[0]}.",
        ]
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_output = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--output", default=default_output)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    built = []
    for name in arguments.cases:
        function, seed = CASES[name]
        case = function(seed)
        case.write(arguments.output)
        built.append(case)
        print(f"{name}: {len(case.blocks)} blocks, {len(case.model.triggers)} triggers")
    if set(arguments.cases) == set(CASES):
        order = {name: index for index, name in enumerate(CASES)}
        write_readme(arguments.output, sorted(built, key=lambda case: order[case.name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
