import argparse
import math
import sys

import miastko_model as mm


# the model's arithmetic, which the testbench holds the RTL to sample for sample
def measure(table, amplitude):
    worst_error, worst_phase = 0.0, 0
    square_sum = 0.0
    count = 0
    for quadrant in range(4):
        for address in range(256):
            for fraction in range(1024):
                phase = (quadrant << 30) | (address << 22) | (fraction << 12)
                sine, cosine = mm.table_lookup(table, phase)
                angle = 2 * math.pi * phase / 2 ** 32
                for value, exact in ((sine, amplitude * math.sin(angle)), (cosine, amplitude * math.cos(angle))):
                    error = value - exact
                    square_sum += error * error
                    count += 1
                    if abs(error) > abs(worst_error):
                        worst_error, worst_phase = error, phase
    return worst_error, worst_phase, math.sqrt(square_sum / count), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, required=True, help="largest error allowed, in LSB")
    parser.add_argument("--table-amplitude", type=int, default=32767, help="amplitude the table is built with")
    args = parser.parse_args()

    table = mm.quarter_wave_table(args.table_amplitude)
    worst_error, worst_phase, rms, count = measure(table, 32767)
    verdict = "PASS" if abs(worst_error) <= args.bound else "FAIL"
    print(f"interpolation_error: {verdict} worst {worst_error:+.3f} LSB at phase 0x{worst_phase:08x}, "
          f"rms {rms:.3f} LSB over {count} values, bound {args.bound} LSB")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
