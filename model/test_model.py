#!/usr/bin/env python3
# Reference model checks

import math
import pathlib
import random
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import hdm_model as hdm


def phase_error(phase, xi, xq):
    exact = math.atan2(xq, xi) / (2 * math.pi) * 65536
    return (phase - exact + 32768) % 65536 - 32768


def run_carrier(step, rate, count=16, blocks=24):
    fiber = gen_cases.Fiber(seed=9, positions=count, step=step, noise=0, drift=0)
    fiber.swing = [0] * count
    fiber.rate = [rate] * count
    model = hdm.HdmModel()
    model.run(gen_cases.configure(count, step, gen_cases.lowpass_taps(6000)))
    for block in range(blocks):
        for samples in fiber.block():
            model.run(hdm.shot_packet(samples))
    steps = []
    for words in hdm.step_frames(model.output):
        for word in words[1:]:
            steps += [word & 0xFFFF, word >> 16]
    return steps


def test_sine_table():
    assert len(hdm.SINE_TABLE) == 128
    assert all(1 <= entry <= 2047 for entry in hdm.SINE_TABLE)
    for angle in range(512):
        exact = 2047 * math.sin(2 * math.pi * (2 * angle + 1) / 1024)
        assert abs(hdm.sine(angle) - exact) <= 0.5, f"angle {angle}: {hdm.sine(angle)} against {exact:.3f}"
        cosine, negated_sine = hdm.carrier(angle << 15)
        assert cosine == hdm.sine((angle + 128) % 512)
        assert negated_sine == -hdm.sine(angle)


def test_cordic_random():
    # The rounded angle table adds up to 2.7 LSB and the last residual
    # angle 1.3 LSB, so 4 LSB bounds the error at full scale.
    rng = random.Random(11)
    worst = 0.0
    total = 0.0
    trials = 20000
    for trial in range(trials):
        angle = rng.uniform(0, 2 * math.pi)
        radius = rng.uniform(32768, 131071)
        xi = max(-131072, min(131071, round(radius * math.cos(angle))))
        xq = max(-131072, min(131071, round(radius * math.sin(angle))))
        error = abs(phase_error(hdm.cordic_phase(xi, xq), xi, xq))
        worst = max(worst, error)
        total += error
    print(f"    {trials} vectors: worst {worst:.2f} LSB, mean {total / trials:.2f} LSB")
    assert worst <= 4.0
    assert total / trials <= 1.5


def test_cordic_axes():
    for xi, xq, expected in ((100000, 0, 0), (0, 100000, 16384), (-100000, 0, 32768),
                             (0, -100000, 49152), (-131072, -131072, 40960), (131071, -131072, 57344)):
        phase = hdm.cordic_phase(xi, xq)
        assert abs((phase - expected + 32768) % 65536 - 32768) <= 4, f"({xi}, {xq}) gave {phase}"


def test_carrier_at_nco_step():
    for step in (0x35C28F, 0x100000, 0x555555):
        steps = run_carrier(step, 0.0)
        worst = max(abs((value + 32768) % 65536 - 32768) for value in steps)
        print(f"    step {step:06x}: {len(steps)} steps, worst {worst} LSB from 0")
        assert steps and worst <= 64


def test_carrier_offset():
    rate = 0.003
    expected = 16 * rate * 65536
    steps = run_carrier(0x35C28F, rate)
    worst = max(abs((value - expected + 32768) % 65536 - 32768) for value in steps)
    print(f"    offset {rate} turn per shot: expected {expected:.0f}, worst {worst:.0f} LSB off")
    assert steps and worst <= 64


def test_saturation_reachable():
    beats, model = gen_cases.saturation_stream()
    for stage in hdm.SATURATION_STAGES:
        low, high = model.demodulator.saturation.counts[stage]
        print(f"    {stage}: {low} low, {high} high")
        assert low > 0 and high > 0, f"{stage} does not saturate in both directions"
        _, unclamped = gen_cases.saturation_stream(unclamped=[stage])
        assert hdm.step_frames(unclamped.output) != hdm.step_frames(model.output), \
            f"{stage} saturation does not reach the output"


def test_parser_counters():
    count = 16
    model = hdm.HdmModel()
    good = hdm.shot_packet(list(range(count)))
    model.run([(0, 0, 1), (0, 1, 2)])
    model.run(hdm.count_write(count))
    model.run(good[:2] + [(0, 1, good[2][2])])
    model.run(good[:3])
    model.run(good + [(0, 0, 5), (0, 1, 6)])
    model.run(good[:4] + [(0, 0, good[4][2]), (0, 0, 7), (0, 1, 8)])
    model.run([hdm.header_beat(hdm.SHOT)])
    model.run([hdm.header_beat(0x09), (0, 1, 9)])
    model.run([hdm.header_beat(hdm.STEP_WRITE, 5, tlast=0), (0, 0, 1), (0, 1, 2)])
    model.run(good * 4)
    model.run(hdm.tap_write(32, 100) + hdm.count_write(1032) + hdm.count_write(20))
    model.run(hdm.status_read())
    words = hdm.frames(model.output)[-1]
    discarded_blocks, malformed = words[1] >> 16, words[1] & 0xFFFF
    discarded_beats, invalid = words[2] >> 16, (words[2] >> 8) & 0xFF
    complete, position_count = words[3] >> 16, words[3] & 0xFFFF
    assert (discarded_blocks, malformed) == (4, 2), [hex(word) for word in words]
    assert (discarded_beats, invalid) == (9, 3), [hex(word) for word in words]
    assert (complete, position_count) == (1, count), [hex(word) for word in words]


def test_write_responses():
    model = hdm.HdmModel()
    model.run([hdm.header_beat(hdm.TAP_WRITE, (5 << 48) | (0x3FF << 14) | 0x2000)])
    model.run([hdm.header_beat(hdm.STEP_WRITE, (0xC3 << 48) | 0xABCDEF)])
    model.run(hdm.tap_write(200, 1) + hdm.count_write(1024) + hdm.count_write(1020))
    assert hdm.frames(model.output) == [
        [0x02030501, 0xFFE000, 0],
        [0x0202C301, 0xABCDEF, 0],
        [0x0203C800, 0, 0],
        [0x02040001, 1024, 0],
        [0x02040000, 1024, 0],
    ], hdm.frames(model.output)
    assert model.taps[5] == -8192 and model.nco_step == 0xABCDEF


def test_restart_after_discard():
    count = 16
    step = 0x2A3D70
    taps = gen_cases.lowpass_taps(6000)
    fiber = gen_cases.Fiber(seed=21, positions=count, step=step)
    model = hdm.HdmModel()
    model.run(gen_cases.configure(count, step, taps))
    for shot in range(22):
        model.run(hdm.shot_packet(fiber.next_shot()))
    model.run(hdm.shot_packet(fiber.next_shot())[:3])
    mark = len(model.output)
    blocks = [fiber.block() for block in range(16)]
    for shots in blocks:
        for samples in shots:
            model.run(hdm.shot_packet(samples))
    after = hdm.step_frames(model.output[mark:])
    assert [words[0] & 0xFFFF for words in after] == [11, 15]
    assert after == gen_cases.fresh_step_frames(count, step, taps, blocks)


def test_stale_state_ignored():
    count = 16
    step = 0x31EB85
    taps = gen_cases.lowpass_taps(6000)
    fiber = gen_cases.Fiber(seed=31, positions=count, step=step)
    blocks = [fiber.block() for block in range(16)]
    clean = gen_cases.fresh_step_frames(count, step, taps, blocks)

    model = hdm.HdmModel()
    rng = random.Random(32)
    demodulator = model.demodulator
    for field in range(2):
        for position in range(hdm.MAX_POSITIONS):
            demodulator.sum_i[field][position] = rng.randint(-(1 << 23), (1 << 23) - 1)
            demodulator.sum_q[field][position] = rng.randint(-(1 << 23), (1 << 23) - 1)
    demodulator.last_phase = [rng.randint(0, 65535) for position in range(hdm.MAX_POSITIONS)]
    model.run(gen_cases.configure(count, step, taps))
    for shots in blocks:
        for samples in shots:
            model.run(hdm.shot_packet(samples))
    assert hdm.step_frames(model.output) == clean


def test_status_placement():
    count = 8
    fiber = gen_cases.Fiber(seed=41, positions=count, step=0x100000)
    model = hdm.HdmModel()
    model.run(hdm.count_write(count))
    for block in range(12):
        shots = fiber.block()
        for shot, samples in enumerate(shots):
            if block == 11 and shot == 3:
                model.run(hdm.status_read())
            model.run(hdm.shot_packet(samples))
    model.run(hdm.status_read())
    kinds = [words[0] >> 24 for words in hdm.frames(model.output)]
    assert kinds == [hdm.WRITE_RESPONSE, hdm.STATUS_RESPONSE, hdm.STEP_FRAME, hdm.STATUS_RESPONSE], kinds
    statuses = [words for words in hdm.frames(model.output) if words[0] >> 24 == hdm.STATUS_RESPONSE]
    assert [words[3] >> 16 for words in statuses] == [11, 12]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        print(f"{name} ...")
        try:
            function()
        except Exception:
            failed += 1
            print(f"{name} FAILED")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"{name} ok")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
