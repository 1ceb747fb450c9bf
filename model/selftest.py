# Reference model self-check

from __future__ import annotations

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

from .heron_model import (OBS_SAMPLES, align, capture, check_unsigned, fold, phase_of, solve,
                          sums, to_unsigned)
from .solver_vectors import channel_sums
from .taps import tap_words

DELAY_TOLERANCE = 2.0 / 65536

# tap count of the bench cases, the top's default
CASE_TAPS = 4
GAIN_TOLERANCE = 3


def solve_3x3(matrix: list[list[float]], vector: list[float]) -> list[float]:
    rows = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(3):
        pivot = max(range(column, 3), key=lambda index: abs(rows[index][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(3):
            if index != column:
                ratio = rows[index][column] / rows[column][column]
                rows[index] = [a - ratio * b for a, b in zip(rows[index], rows[column])]
    return [rows[index][3] / rows[index][index] for index in range(3)]


def float_solve(totals: list[int]) -> tuple[float, complex]:
    rr, pp, rp_re, rp_im, ry_re, ry_im, py_re, py_im, _ = (float(value) for value in totals)
    gain = complex(ry_re, ry_im) / rr
    coupling = gain * complex(rp_re, rp_im)
    matrix = [[rr, 0.0, coupling.real],
              [0.0, rr, coupling.imag],
              [coupling.real, coupling.imag, abs(gain) ** 2 * pp]]
    vector = [ry_re, ry_im, (gain.conjugate() * complex(py_re, py_im)).real]
    gain_i, gain_q, step = solve_3x3(matrix, vector)
    return step, complex(gain_i, gain_q)


def check_solver(count: int, seed: int) -> bool:
    rng = random.Random(seed)
    worst_delay = worst_gain = 0.0
    compared = 0
    for _ in range(count):
        gain = cmath.rect(rng.uniform(0.05, 1.7), rng.uniform(-math.pi, math.pi))
        step = rng.uniform(-1.5, 1.5)
        totals = channel_sums(rng, 128, rng.choice([30.0, 400.0, 5000.0]), gain, step,
                              rng.choice([0.0, 5.0]), rng.uniform(-0.3, 0.3))
        totals = [value * 16 for value in totals]
        result = solve(totals, 2048, 0, 0, 0, 64, 1024, 1)
        if result.solve_error:
            continue
        expected_step, expected_gain = float_solve(totals)
        if abs(expected_gain.real) > 1.99 or abs(expected_gain.imag) > 1.99:
            continue
        compared += 1
        worst_delay = max(worst_delay, abs(result.delay_new / 65536 - expected_step))
        worst_gain = max(worst_gain, abs(result.gain_new_i - expected_gain.real * 65536),
                         abs(result.gain_new_q - expected_gain.imag * 65536))
    passed = compared > count // 2 and worst_delay <= DELAY_TOLERANCE and worst_gain <= GAIN_TOLERANCE
    print(f"solve against floating point: {compared} channels, worst step error "
          f"{worst_delay * 65536:.2f} LSB (limit {DELAY_TOLERANCE * 65536:.0f}), worst gain error "
          f"{worst_gain:.2f} LSB (limit {GAIN_TOLERANCE}): {'PASS' if passed else 'FAIL'}")
    return passed


def read_hex(path: Path, bits: int) -> list[int]:
    values = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text:
            raise ValueError(f"{path}:{number}: empty line")
        try:
            value = int(text, 16)
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex value: {text!r}") from None
        if len(text) != (bits + 3) // 4:
            raise ValueError(f"{path}:{number}: expected {(bits + 3) // 4} digits")
        values.append(check_unsigned(value, bits))
    return values


def replay_case(folder: Path, taps: list[int]) -> list[str]:
    config = read_hex(folder / "config.hex", 32)
    if len(config) != 12:
        return [f"{folder.name}: config.hex has {len(config)} lines, not 12"]
    tx = read_hex(folder / "tx.hex", 32)
    obs = read_hex(folder / "obs.hex", 32)
    expect = read_hex(folder / "expect.hex", 32)
    stream = read_hex(folder / "stream.hex", 64)
    if len(tx) != config[10] or len(obs) != config[11]:
        return [f"{folder.name}: line counts differ from config.hex"]
    if len(expect) != 32:
        return [f"{folder.name}: expect.hex has {len(expect)} lines, not 32"]
    captured = capture(tx, obs, config[0], config[1], config[3], config[4])
    result = align(captured, taps, config[5], config[6], config[7], config[8], config[9], CASE_TAPS)
    model = [result.trigger_lag, result.delay, result.gain_i, result.gain_q, result.used_count,
             result.status, result.irq_status, len(result.beats)]
    model += result.delay_after + result.gain_i_after + result.gain_q_after
    model = [to_unsigned(value, 32) for value in model]
    problems = [f"{folder.name}: expect line {index} is {got:08x}, model {want:08x}"
                for index, (got, want) in enumerate(zip(expect, model)) if got != want]
    if stream != result.beats:
        problems.append(f"{folder.name}: stream.hex differs from the model "
                        f"({len(stream)} beats against {len(result.beats)})")
    return problems


def check_cases(root: Path) -> bool:
    folders = sorted(path for path in root.iterdir() if path.is_dir())
    if not folders:
        print(f"no case folders under {root}: FAIL")
        return False
    taps = read_hex(root / f"taps_t{CASE_TAPS}.hex", 256)
    if taps != tap_words(CASE_TAPS):
        print(f"taps_t{CASE_TAPS}.hex differs from the model's taps: FAIL")
        return False
    problems = []
    for folder in folders:
        try:
            problems += replay_case(folder, taps)
        except (OSError, ValueError, ArithmeticError) as error:
            problems.append(f"{folder.name}: {error}")
    for problem in problems:
        print(problem)
    print(f"replay of {len(folders)} cases in {root}: {'FAIL' if problems else 'PASS'}")
    return not problems


def check_fold(seed: int) -> bool:
    rng = random.Random(seed)
    taps = tap_words(6)
    tx = [rng.randrange(1 << 32) for _ in range(8192)]
    obs = [rng.randrange(1 << 32) for _ in range(OBS_SAMPLES)]
    worst = 0
    for phase in (-5 * 64 - 3, 0, 63, 3 * 64 + 17, 4 * 64):
        totals, used = sums(fold(tx, taps, phase, 6), obs)
        expected_used = sum(1 for n in range(OBS_SAMPLES)
                            if 0 <= 4 * n + (phase >> 6) - 2 and 4 * n + (phase >> 6) + 3 <= 8191)
        worst = max(worst, abs(used - expected_used))
    passed = worst == 0 and phase_of(-512) == 0 and phase_of(-513) == -1
    print(f"fold used counts and phase rounding: {'PASS' if passed else 'FAIL'}")
    return passed


def main() -> int:
    parser = argparse.ArgumentParser(description="reference model self-check")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--count", type=int, default=400)
    options = parser.parse_args()
    results = [check_solver(options.count, 3), check_fold(4), check_cases(Path(options.cases))]
    print("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
