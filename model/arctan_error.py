#!/usr/bin/env python3
# Arctangent error of a release

import argparse
import importlib.util
import math
import pathlib
import sys
import time

MAGNITUDES = [(f"2^{exponent}", 1 << exponent) for exponent in range(4, 23)] + [("1.4 x 2^22", 1.4 * (1 << 22))]
WORST_LIMIT = 4.5
RMS_LIMIT = 1.5

# The block has no frame for these blocks, and p = 3 ends the older window
# of field 1, so process_block narrows the sums set there and keeps the phase.
OLDER_FIELD = 1
LAST_BLOCK = 3


def load_model(folder):
    path = pathlib.Path(folder) / "hdm_model.py"
    if not path.is_file():
        sys.exit(f"arctan_error: no model at {path}")
    spec = importlib.util.spec_from_file_location("hdm_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def block_phases(model, pairs):
    """Phases of the block path for pairs of older-window sums, with zero samples and taps."""
    demodulator = model.Demodulator()
    if any(demodulator.taps):
        sys.exit("arctan_error: the demodulator does not start with zero taps")
    batch = model.MAX_POSITIONS
    phases = []
    for start in range(0, len(pairs), batch):
        chunk = pairs[start:start + batch]
        demodulator.block = LAST_BLOCK
        for position, (sum_i, sum_q) in enumerate(chunk):
            demodulator.sum_i[OLDER_FIELD][position] = sum_i
            demodulator.sum_q[OLDER_FIELD][position] = sum_q
        zero_shot = [0] * len(chunk)
        demodulator.process_block([zero_shot] * 4)
        phases += demodulator.last_phase[:len(chunk)]
    return phases


def errors(model, magnitude, angles):
    pairs = []
    for step in range(angles):
        angle = 2 * math.pi * step / angles
        pairs.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    if any(not -(1 << 23) <= value < 1 << 23 for pair in pairs for value in pair):
        sys.exit(f"arctan_error: magnitude {magnitude} does not fit 24 bits")
    result = []
    for (sum_i, sum_q), phase in zip(pairs, block_phases(model, pairs)):
        reference = math.atan2(sum_q, sum_i) / (2 * math.pi) * 65536
        result.append((phase - reference + 32768) % 65536 - 32768)
    return result


def check_axes(model):
    # Fail at once if the sums do not reach the phase, rather than measure noise.
    for pair, phase in zip(((1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20))), (0, 16384, 32768, 49152)):
        got = block_phases(model, [pair])[0]
        if abs((got - phase + 32768) % 65536 - 32768) > 8:
            sys.exit(f"arctan_error: sums {pair} give phase {got}, not about {phase}; the block path is not driven")


def main():
    parser = argparse.ArgumentParser(description="Measure the phase error of a release's narrowing and CORDIC against atan2")
    parser.add_argument("--model", required=True, help="folder that holds the release's hdm_model.py")
    parser.add_argument("--angles", type=int, default=65536, help="angles over one turn (default 65536)")
    parser.add_argument("--target", action="store_true",
                        help=f"require worst <= {WORST_LIMIT} LSB and RMS <= {RMS_LIMIT} LSB at every magnitude")
    args = parser.parse_args()

    model = load_model(args.model)
    check_axes(model)
    print(f"arctan_error: model {args.model}, {args.angles} angles over one turn, error in LSB of 2^-16 turn")
    print()
    print(f"{'magnitude':>11}  {'worst LSB':>9}  {'RMS LSB':>8}  {'mean LSB':>8}  {'seconds':>7}")
    misses = []
    for label, magnitude in MAGNITUDES:
        started = time.time()
        values = errors(model, magnitude, args.angles)
        worst = max(abs(value) for value in values)
        rms = math.sqrt(sum(value * value for value in values) / len(values))
        mean = sum(values) / len(values)
        print(f"{label:>11}  {worst:9.2f}  {rms:8.2f}  {mean:8.2f}  {time.time() - started:7.1f}", flush=True)
        if worst > WORST_LIMIT or rms > RMS_LIMIT:
            misses.append(label)

    if args.target:
        print()
        if misses:
            print(f"arctan_error: FAIL, {len(misses)} of {len(MAGNITUDES)} magnitudes over worst {WORST_LIMIT} LSB "
                  f"or RMS {RMS_LIMIT} LSB: {', '.join(misses)}")
            sys.exit(1)
        print(f"arctan_error: PASS, worst <= {WORST_LIMIT} LSB and RMS <= {RMS_LIMIT} LSB at all "
              f"{len(MAGNITUDES)} magnitudes")


if __name__ == "__main__":
    main()
