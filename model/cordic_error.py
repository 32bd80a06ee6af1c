#!/usr/bin/env python3
# Arctangent error of the CORDIC

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from hdm_model import cordic_phase

LOWEST = -(1 << 17)
HIGHEST = (1 << 17) - 1


def phase_error(magnitude, angle):
    # Round the vector to the 18-bit grid of the narrowed sums and clamp it
    # as the narrowing does, so the reference is the angle of the integer input.
    xi = min(max(round(magnitude * math.cos(angle)), LOWEST), HIGHEST)
    xq = min(max(round(magnitude * math.sin(angle)), LOWEST), HIGHEST)
    if xi == 0 and xq == 0:
        return None
    reference = math.atan2(xq, xi) / (2 * math.pi) * 65536
    error = cordic_phase(xi, xq) - reference
    return (error + 32768) % 65536 - 32768


def measure(magnitude, angles):
    errors = []
    for step in range(angles):
        error = phase_error(magnitude, 2 * math.pi * step / angles)
        if error is None:
            raise SystemExit(f"cordic_error: zero vector at magnitude {magnitude}")
        errors.append(error)
    worst = max(abs(error) for error in errors)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    mean = sum(errors) / len(errors)
    return worst, rms, mean


def main():
    parser = argparse.ArgumentParser(description="Measure the phase error of the CORDIC against atan2")
    parser.add_argument("--angles", type=int, default=65536,
                        help="angles over one turn (default 65536)")
    parser.add_argument("--exponents", type=int, nargs="+", default=[17, 14, 11, 8, 5])
    args = parser.parse_args()

    print(f"cordic_error: {args.angles} angles over one turn, error in LSB of 2^-16 turn")
    print()
    print(f"{'magnitude':>10}  {'worst LSB':>9}  {'RMS LSB':>8}  {'mean LSB':>8}  {'worst deg':>9}  {'RMS deg':>8}")
    for exponent in args.exponents:
        worst, rms, mean = measure(1 << exponent, args.angles)
        degrees = 360 / 65536
        print(f"{'2^' + str(exponent):>10}  {worst:9.2f}  {rms:8.2f}  {mean:8.2f}  "
              f"{worst * degrees:9.3f}  {rms * degrees:8.3f}")


if __name__ == "__main__":
    main()
