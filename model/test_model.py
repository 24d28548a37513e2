#!/usr/bin/env python3
"""Self-checks of the reference model on hand-worked examples and on the committed cases."""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen
import rupert_model

MHZ = gen.MHZ
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def run_signal(signal, setup=None, template=None):
    signal.pad_to_block()
    return rupert_model.run_stream(signal.blocks(), setup or gen.setup_list(), template or [])


def step_until(model, blocks, stop):
    while model.block_index < stop:
        model.step(blocks[model.block_index])


def test_tone_1ghz():
    signal = gen.Signal(1)
    signal.tone(1000 * MHZ, 1500 * 16)
    model = run_signal(signal)
    frequencies = {crossing.f for crossing in model.crossings if crossing.interval_valid}
    assert frequencies and all(abs(f - 7282) <= 1 for f in frequencies), frequencies
    assert not model.closed
    line = model.line
    assert line.valid and abs(line.f_start - 7282) <= 1 and abs(line.slope20) <= 1, line


def test_interpolation():
    # arm at sample 6, cross between samples 9 and 10 of block 5
    model = rupert_model.Model()
    for _ in range(5):
        model.step([0] * 16)
    samples = [0] * 16
    samples[6] = -100
    samples[9] = 10
    samples[10] = 100
    samples[11:] = [100] * 5
    model.step(samples)
    crossing = model.crossings[-1]
    # frac = floor(256 * 36 / 90) = 102
    assert crossing.k == 10 and crossing.t_abs == 5 * 4096 + 10 * 256 - 102, crossing
    assert not crossing.interval_valid and crossing.f == 0


def test_overlapping_thresholds():
    # THR_LOW 100 above THR_HIGH 64: 64 then 90 gives n = d, 80 then 80 gives d = 0
    model = rupert_model.Model()
    model.write_register(rupert_model.REG_THR_LOW, 100)
    for samples in ([-200] * 16, [-200] * 16):
        model.step(samples)
    pair = [-200] * 16
    pair[3], pair[4] = 64, 90
    model.step(pair)
    flat = [-200] * 16
    flat[9], flat[10] = 80, 80
    model.step(flat)
    model.step([-200] * 16)
    single = [-200] * 16
    single[5] = 300
    model.step(single)
    equal, first, level, following = model.crossings[1:]
    assert equal.frac == 256 and equal.t_abs == model.crossings[0].t_abs, equal
    assert equal.undefined == ("frequency",) and not equal.interval_valid and equal.f == 0
    assert first.undefined == () and first.interval_valid
    assert level.d == 0 and level.undefined == ("fraction", "interval", "frequency"), level
    assert following.undefined == ("interval", "frequency") and not following.interval_valid
    words = [rupert_model.crossing_word(crossing) for crossing in (equal, level, following)]
    flags = [word >> 120 for word in words]
    assert flags == [0b110011, 0b11100, 0b11000], [bin(flag) for flag in flags]


def test_solver_by_hand():
    # f = 1000 + t / 64 sampled at t = 0, 256, ..., 2304
    points = [(256 * i, 1000 + 4 * i) for i in range(10)]
    sums = (
        len(points),
        sum(t for t, f in points),
        sum(f for t, f in points),
        sum(t * t for t, f in points),
        sum(t * f for t, f in points),
    )
    assert sums == (10, 11520, 10180, 18677760, 11811840)
    a, b, slope20, f_start = rupert_model.solve_line(sums, origin=0, t16_start=16)
    assert b == 1 << 18 and slope20 == 1024
    assert a == 1000 * 256
    assert f_start == 1000


def test_chirp_slope():
    # 150.5 units of slope20 is 150.5 * 2^-12 codes per sample
    signal = gen.Signal(2)
    signal.tone(300 * MHZ, 128 * 16)
    signal.chirp(600 * MHZ, 150.5, 512 * 16)
    signal.tone(300 * MHZ, 128 * 16)
    model = run_signal(signal)
    assert len(model.closed) == 2, model.closed
    chirp = model.closed[1]
    assert chirp.slope20 in (150, 151), chirp.slope20
    assert abs(chirp.f_start - gen.code(600 * MHZ)) <= 2, chirp.f_start
    assert abs(chirp.duration - 512 * 256) <= 4 * 256, chirp.duration


def test_overflow_invalidates_next_interval():
    signal = gen.Signal(3)
    signal.tone(3000 * MHZ, 64 * 16)
    signal.pad_to_block()
    model = rupert_model.Model()
    dropped = []
    for samples in signal.blocks():
        model.step(samples)
        dropped.append(model.dropped_since_previous)
    assert model.overflow_count == sum(dropped) > 32
    for block in range(2, 64):
        slots = [crossing for crossing in model.crossings if crossing.block == block]
        assert len(slots) == rupert_model.CROSSING_SLOTS
        assert slots[0].interval_valid != dropped[block - 1]
        assert slots[1].interval_valid and slots[1].f == 21845


def test_line_install_and_residual_lag():
    # the snapshot at block 63 installs with A(123) and first reaches the residuals of block 127
    signal = gen.Signal(4)
    signal.tone(300 * MHZ, 124 * 16)
    signal.tone(600 * MHZ, 80 * 16)
    signal.pad_to_block()
    blocks = signal.blocks()
    model = rupert_model.Model()
    step_until(model, blocks, 123)
    assert not model.line.valid
    step_until(model, blocks, 124)
    assert model.line.valid and model.solves[0][0] == 63
    step_until(model, blocks, len(blocks))
    assert len(model.closed) == 1
    assert model.closed[0].close_block in (127, 128), model.closed[0]


def test_stale_solve_dropped():
    # snapshot at 127 is in flight when the segment hops at about block 150
    signal = gen.Signal(5)
    signal.tone(300 * MHZ, 150 * 16)
    signal.tone(600 * MHZ, 150 * 16)
    signal.pad_to_block()
    blocks = signal.blocks()
    model = rupert_model.Model()
    step_until(model, blocks, 188)
    assert len(model.closed) == 1 and 150 <= model.closed[0].close_block <= 152
    assert [solve[0] for solve in model.solves] == [63, 127]
    assert not model.line.valid
    step_until(model, blocks, len(blocks))
    assert len(model.closed) == 1


def test_first_solve_needs_spread():
    # a 300 MHz tone opens in block 61 of a period; the tick sees one or two crossings
    signal = gen.Signal(6)
    signal.tone(600 * MHZ, 188 * 16)
    signal.tone(300 * MHZ, 400 * 16)
    model = run_signal(signal)
    assert len(model.closed) == 1
    hop = model.closed[0].close_block
    assert hop % 64 in (60, 61, 62), hop
    number = model.segment.number
    ticks = [solve[0] for solve in model.solves if solve[1] == number]
    assert ticks and ticks[0] > hop + 64, ticks


def test_lineless_tail_discarded():
    signal = gen.Signal(7)
    signal.tone(300 * MHZ, 20 * 16)
    signal.silence(2100 * 16)
    signal.tone(300 * MHZ, 200 * 16)
    signal.pad_to_block()
    blocks = signal.blocks()
    model = rupert_model.Model()
    step_until(model, blocks, 100)
    tail = model.segment
    assert tail is not None and not tail.start_valid
    step_until(model, blocks, tail.origin + 2048)
    assert model.segment is tail
    step_until(model, blocks, tail.origin + 2049)
    assert model.segment is None and model.next_start_valid
    step_until(model, blocks, len(blocks))
    assert model.segment is not None and model.segment.start_valid


def compare_sequence(template, live, tolerance):
    model = rupert_model.Model()
    model.tol_slope = tolerance
    model.tol_duration = 0xFFFF
    model.tol_freq = 0xFFFF
    model.load_template([rupert_model.encode_entry(slope, 1000, 100) for slope in template])
    model.write_register(rupert_model.REG_TEMPLATE_LEN, len(template))
    fired = []
    for index, slope in enumerate(live):
        if model._compare((slope, 1000, 100))[1]:
            fired.append(index)
    return fired


def compare_registers(template, live, tolerance):
    """Trigger from the last three entries and live[P-4], as the hardware forms it."""
    length = len(template)

    def match(slope, index):
        return abs(slope - template[index]) <= tolerance

    since_clear = []
    fired = []
    for index, slope in enumerate(live):
        previous = since_clear[-1][1] if since_clear else 0
        vector = 0
        for entry in range(length):
            if match(slope, entry) and (entry == 0 or (previous >> (entry - 1)) & 1):
                vector |= 1 << entry
        terms = []
        for back in range(3):
            entry = length - 1 - back
            if entry < 0:
                terms.append(True)
            elif back == 0:
                terms.append(match(slope, entry))
            elif len(since_clear) >= back:
                terms.append(match(since_clear[-back][0], entry))
            else:
                terms.append(False)
        if length < 4:
            prefix = True
        elif len(since_clear) >= 3:
            prefix = bool((since_clear[-3][1] >> (length - 4)) & 1)
        else:
            prefix = False
        trigger = all(terms) and prefix
        assert trigger == bool((vector >> (length - 1)) & 1)
        since_clear.append((slope, vector))
        if trigger:
            fired.append(index)
            since_clear = []
    return fired


def compare_failure_links(template, live, tolerance):
    """Prefix-link matching with the same tolerance, which the live vector replaces."""
    match = lambda a, b: abs(a - b) <= tolerance
    links = [0] * (len(template) + 1)
    k = 0
    for i in range(1, len(template)):
        while k and not match(template[i], template[k]):
            k = links[k]
        if match(template[i], template[k]):
            k += 1
        links[i + 1] = k
    fired = []
    state = 0
    for index, slope in enumerate(live):
        while state and not match(slope, template[state]):
            state = links[state]
        if match(slope, template[state]):
            state += 1
        if state == len(template):
            fired.append(index)
            state = 0
    return fired


def test_compare_overlaps():
    c, d = 1000, 3000
    cases = [
        ([c, c, c, d], [c] * 128 + [d], 10, [128]),
        ([1, 1, 2], [1, 1, 1, 2], 0, [3]),
        ([1, 2, 1, 3], [1, 2, 1, 2, 1, 3], 0, [5]),
        ([100, 109, 200], [100, 118, 109, 200], 10, []),
        ([100, 115, 200], [100, 107, 115, 200], 10, [3]),
        ([1, 2, 1, 3], [1, 2, 1, 3, 1, 2, 1, 3], 0, [3, 7]),
    ]
    for template, live, tolerance, expected in cases:
        assert compare_sequence(template, live, tolerance) == expected, (template, live)
        assert compare_registers(template, live, tolerance) == expected, (template, live)
    # with tolerance, prefix links fire falsely on the first and miss the second
    assert compare_failure_links([100, 109, 200], [100, 118, 109, 200], 10) == [3]
    assert compare_failure_links([100, 115, 200], [100, 107, 115, 200], 10) == []


def test_learning_arms_template():
    model = rupert_model.Model()
    model.write_register(rupert_model.REG_CTRL, 1)
    assert model.learning and model.template_len == 0
    model.write_register(rupert_model.REG_TEMPLATE_LEN, 5)
    assert model.template_len == 0
    model.learn_count = 2
    model.live = 3
    model.write_register(rupert_model.REG_CTRL, 0)
    assert not model.learning and model.template_len == 2 and model.live == 0


def test_template_len_limit():
    # values with bits 15:11 set must not wrap to a short template
    model = rupert_model.Model()
    for value, expected in ((0, 0), (3, 3), (1024, 1024), (1025, 1024), (2047, 1024), (2048, 1024),
                            (2051, 1024), (4099, 1024), (0x8000, 1024), (0xFFFF, 1024)):
        model.live = 5
        model.write_register(rupert_model.REG_TEMPLATE_LEN, value)
        assert model.template_len == expected and model.live == 0, (value, model.template_len)
    model.write_register(rupert_model.REG_CTRL, 1)
    model.write_register(rupert_model.REG_TEMPLATE_LEN, 2051)
    assert model.template_len == 0


# holdoff and freeze in the output stage, on closed records placed by hand

def stage_model(holdoff=0, frozen=False):
    model = rupert_model.Model()
    model.write_register(rupert_model.REG_HOLDOFF_LO, holdoff & 0xFFFF)
    model.write_register(rupert_model.REG_HOLDOFF_HI, holdoff >> 16)
    if frozen:
        model.write_register(rupert_model.REG_CTRL, 2)
    return model


def fired_record(block, log_word=0x4):
    return rupert_model.ClosedSegment(
        0, 0, block, 0, 0, 0, block * 256, 0, 0, 0, True, True, False, True, False, log_word
    )


def run_stage(model, fires, writes=(), crossings=(), until=None):
    """Fires (hop blocks) and writes (time, address, data) through the output stage."""
    for block in fires:
        model.stage_closed[block] = fired_record(block)
    for block in crossings:
        model.stage_crossings[block] = [rupert_model.Crossing(block, 0, 0, block * 4096, block * 256, 0, False, 0)]
    for time, address, data in writes:
        model.stage_writes[time].append((address, data))
    stop = until if until is not None else max(list(fires) + [time for time, _, _ in writes]) + 8
    model.block_index = stop
    model.finish()
    return [fire.issued for fire in model.fires]


def test_holdoff_boundaries():
    distance = 1060
    for holdoff, expected in ((0, True), (distance - 1, True), (distance, False), (distance + 1, False)):
        model = stage_model(holdoff)
        issued = run_stage(model, [100, 100 + distance])
        assert issued == [True, expected], (holdoff, issued)
        assert model.holdoff_count == int(not expected) and model.trig_count == 1 + int(expected)
    model = stage_model(5)
    assert run_stage(model, [10, 11, 15, 16]) == [True, False, False, True]
    assert [model.holding(time) for time in (16, 17, 21, 22)] == [False, True, True, False]


def test_held_off_fire_starts_nothing():
    model = stage_model(100)
    assert run_stage(model, [0, 60, 101, 160, 201, 202]) == [True, False, True, False, False, True]
    assert model.holdoff_count == 3 and model.trig_count == 3
    assert [block for block, _ in model.triggers] == [0, 101, 202]


def test_holdoff_write_while_running():
    lo, hi = rupert_model.REG_HOLDOFF_LO, rupert_model.REG_HOLDOFF_HI
    # the running holdoff keeps its length, a write of 0 does not end it
    model = stage_model(200)
    assert run_stage(model, [0, 150, 201, 250], writes=[(50, lo, 0)]) == [True, False, True, True]
    model = stage_model(10)
    assert run_stage(model, [0, 20, 120, 200], writes=[(5, lo, 150)]) == [True, True, False, True]
    # a write in the cycle of the issued fire applies from the next one
    model = stage_model(10)
    assert run_stage(model, [0, 20, 40], writes=[(0, lo, 30)]) == [True, True, False]
    # each half alone: a trigger between the two writes takes the mixed value
    model = stage_model(0x10000)
    assert run_stage(model, [100, 200, 300], writes=[(50, hi, 0), (150, lo, 150)]) == [True, True, False]
    # HOLDOFF_HI keeps bits 20:16 only
    model = stage_model(0)
    model.write_register(hi, 0xFFFF)
    model.write_register(lo, 0xFFFF)
    assert model.holdoff == (1 << 21) - 1


def test_holdoff_count_saturates():
    model = stage_model(1 << 20)
    model.holdoff_count = 0xFFFE
    assert run_stage(model, [0, 100, 200, 300]) == [True, False, False, False]
    assert model.holdoff_count == 0xFFFF and model.trig_count == 1


def test_release_against_fire():
    ctrl = rupert_model.REG_CTRL
    # an issued fire in the release cycle wins: frozen, counts kept
    model = stage_model(0, frozen=True)
    run_stage(model, [100], writes=[(100, ctrl, 0)], crossings=range(90, 130))
    assert model.frozen and not model.log and not model.trend
    # a release a cycle earlier restarts the counts, then the fire freezes after its log word
    model = stage_model(0, frozen=True)
    run_stage(model, [100], writes=[(99, ctrl, 0)], crossings=range(90, 130), until=130)
    assert model.frozen and model.log == [0x4] and [entry[0] >> 12 for entry in model.trend] == [106]
    # a held-off fire is not seen, so the release in its cycle takes place
    for time, logged in ((99, [0x0]), (100, []), (101, [])):
        model = stage_model(500)
        issued = run_stage(model, [0, 100], writes=[(time, ctrl, 0)], crossings=range(0, 130), until=130)
        assert issued == [True, False]
        assert not model.frozen and model.log == logged, (time, model.log)
        assert [entry[0] >> 12 for entry in model.trend] == list(range(time + 7, 130)), time
    # a held-off fire does not freeze
    model = stage_model(500)
    run_stage(model, [0, 100], crossings=range(0, 130))
    assert model.frozen and model.log == [0x4]


def test_committed_cases():
    names = sorted(
        name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "blocks.hex"))
    )
    assert set(gen.CASES) <= set(names), names
    for name in names:
        model, failures = rupert_model.check_case(os.path.join(CASES, name))
        assert not failures, (name, failures)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
