#!/usr/bin/env python3
# Writes tests/cases from the reference model

from __future__ import annotations

import argparse
import cmath
import filecmp
import math
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.heron_model import (ORX_PERIOD_PS, TX_PERIOD_PS, TX_SAMPLES, OBS_SAMPLES,  # noqa: E402
                               align, capture, first_edge_after, pack_iq, phase_of,
                               saturate, to_unsigned)
from model.solver_vectors import build_cases, write as write_solver_vectors  # noqa: E402
from model.taps import tap_words  # noqa: E402

TX_T0_PS = 400
CORE_T0_PS = 200
TRIGGER_INDEX = 9000
LOOP_LATENCY_NS = 50.0
TONES = 48
BAND = 0.2
PEAK = 14000
NOISE = 1.5
TAPS = 4


@dataclass(frozen=True)
class Case:
    name: str
    orx_phase_ps: int
    true_delay: float
    calibration: float
    gain: complex
    config: int = 0x008
    delay_init_offset: float = 0.0
    zero_obs: bool = False
    seed: int = 1
    latency: float | None = None
    orx_offset: int = 11
    peak: float = PEAK
    gain_threshold: int = 64


CASES = [
    Case("workload", 250, 1.37, 0.2, cmath.rect(0.62, math.radians(35)), config=0x108, seed=11),
    Case("converge", 610, 0.81, -0.3, cmath.rect(0.9, math.radians(-60)), seed=12),
    Case("phase_0", 150, 0.0, 0.0, cmath.rect(0.7, math.radians(10)), seed=13, latency=49.12),
    Case("phase_1", 1550, 0.0, 0.0, cmath.rect(0.7, math.radians(10)), seed=13, latency=49.12),
    Case("phase_2", 2950, 0.0, 0.0, cmath.rect(0.7, math.radians(10)), seed=13, latency=49.12),
    Case("edge_low", 120, -43.6, -0.9, cmath.rect(0.55, math.radians(-120)), seed=14),
    Case("edge_high", 380, 395.3, 0.1, cmath.rect(1.2, math.radians(80)), seed=15),
    Case("half_phase", 700, 1 + 20.5 / 64, 0.0, cmath.rect(0.75, math.radians(-20)), seed=16),
    Case("far_gain", 450, 0.55, 0.3, cmath.rect(0.8, math.radians(150)), seed=17),
    Case("zero_obs", 300, 1.1, 0.0, 0j, zero_obs=True, seed=18),
    Case("off_buffer", 540, 1.6, 0.0, cmath.rect(0.7, math.radians(45)),
         delay_init_offset=-6000.0, seed=19),
    Case("low_level", 3740, -0.09, 0.07, complex(0.6, 0.4), seed=103, peak=20),
    Case("gain_clamp", 2890, -1.09, 0.26, complex(2.4, 1.3), seed=113, peak=9000, gain_threshold=16),
    Case("phase_flip", 610, 57.14 / 64, -0.3, cmath.rect(0.9, math.radians(-60)), seed=12),
]


class Multitone:
    def __init__(self, rng: random.Random) -> None:
        self.tones = [(2 * math.pi * rng.uniform(-BAND, BAND), rng.uniform(0, 2 * math.pi))
                      for _ in range(TONES)]
        self.scale = 1.0

    def __call__(self, position: float) -> complex:
        return self.scale * sum(cmath.exp(1j * (omega * position + theta))
                                for omega, theta in self.tones)


def write_lines(path: Path, values: list[int], digits: int) -> None:
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def build(case: Case, taps: list[int], folder: Path) -> dict:
    rng = random.Random(case.seed)
    signal = Multitone(rng)
    orx_t0 = TX_T0_PS + case.orx_phase_ps + 4 * TX_PERIOD_PS
    level_time = TX_T0_PS + (TRIGGER_INDEX + 1) * TX_PERIOD_PS
    orx_start = first_edge_after(level_time, orx_t0, ORX_PERIOD_PS) + 2
    offset_samples = (orx_t0 - TX_T0_PS) / TX_PERIOD_PS + 4 * (orx_start - 1) - TRIGGER_INDEX
    if case.latency is None:
        nominal = LOOP_LATENCY_NS * 1000 / TX_PERIOD_PS
        orx_offset = max(0, round((case.true_delay + nominal - offset_samples) / 4))
        latency = offset_samples + 4 * orx_offset - case.true_delay
    else:
        orx_offset = case.orx_offset
        latency = case.latency
    true_delay = offset_samples + 4 * orx_offset - latency
    delay_init = round(-(latency + 3 + case.calibration - case.delay_init_offset) * 65536)

    obs_lines = orx_start + orx_offset + OBS_SAMPLES + 16
    end_time = orx_t0 + obs_lines * ORX_PERIOD_PS
    tx_lines = max(TRIGGER_INDEX + TX_SAMPLES + 64, (end_time - TX_T0_PS) // TX_PERIOD_PS + 16)

    raw = [signal(k) for k in range(tx_lines)]
    signal.scale = case.peak / max(max(abs(v.real), abs(v.imag)) for v in raw)
    tx = [pack_iq(saturate(round(v.real * signal.scale), 16), saturate(round(v.imag * signal.scale), 16))
          for v in raw]
    obs = []
    for m in range(obs_lines):
        position = (orx_t0 + m * ORX_PERIOD_PS - TX_T0_PS) / TX_PERIOD_PS - latency
        value = 0j if case.zero_obs else case.gain * signal(position)
        value += 0j if case.zero_obs else complex(rng.gauss(0, NOISE), rng.gauss(0, NOISE))
        obs.append(pack_iq(saturate(round(value.real), 16), saturate(round(value.imag), 16)))

    captured = capture(tx, obs, TX_T0_PS, orx_t0, TRIGGER_INDEX, orx_offset)
    gain_threshold, used_floor, pivot_floor = case.gain_threshold, 1024, 1
    result = align(captured, taps, to_unsigned(delay_init, 32), case.config,
                   gain_threshold, used_floor, pivot_floor, TAPS)

    # The flip window is about 0.015 of a phase step wide, so a change to the
    # model or the channel can quietly turn phase_flip into an ordinary case.
    if case.name == "phase_flip":
        phases = [record.phase for record in result.passes]
        if not (result.converged and len(phases) >= 3 and phases[-1] != phase_of(result.delay)
                and phases[-2] == phase_of(result.delay)):
            raise SystemExit(f"phase_flip no longer converges on an alternating phase: passes at {phases}")

    config = [TX_T0_PS, orx_t0, CORE_T0_PS, TRIGGER_INDEX, orx_offset, delay_init, case.config,
              gain_threshold, used_floor, pivot_floor, tx_lines, obs_lines]
    expect = [result.trigger_lag, result.delay, result.gain_i, result.gain_q, result.used_count,
              result.status, result.irq_status, len(result.beats)]
    expect += result.delay_after + result.gain_i_after + result.gain_q_after

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", [to_unsigned(v, 32) for v in config], 8)
    write_lines(folder / "tx.hex", tx, 8)
    write_lines(folder / "obs.hex", obs, 8)
    write_lines(folder / "expect.hex", [to_unsigned(v, 32) for v in expect], 8)
    write_lines(folder / "stream.hex", result.beats, 16)
    return {"name": case.name, "true": true_delay,
            "start": result.start_delay / 65536, "final": result.delay / 65536,
            "gain": complex(result.gain_i, result.gain_q) / 65536, "true_gain": case.gain,
            "iterations": result.iterations, "used": result.used_count, "beats": len(result.beats),
            "error": result.error_code, "converged": result.converged,
            "lag": result.trigger_lag, "offset": orx_offset}


def generate(root: Path) -> list[dict]:
    root.mkdir(parents=True, exist_ok=True)
    for taps in (4, 6, 8):
        write_lines(root / f"taps_t{taps}.hex", tap_words(taps), 64)
    write_solver_vectors(str(root / "solver_vectors.txt"), build_cases(3000, 2024))
    taps = tap_words(TAPS)
    return [build(case, taps, root / case.name) for case in CASES]


def table(rows: list[dict]) -> str:
    lines = [f"{'case':<11} {'true':>8} {'start':>9} {'final':>9} {'error':>7} "
             f"{'gain':>15} {'true gain':>15} {'passes':>6} {'used':>5} {'beats':>5} {'code':>4}"]
    for row in rows:
        gain = row["gain"]
        truth = row["true_gain"]
        miss = row["final"] - row["true"] if not row["error"] else float("nan")
        lines.append(f"{row['name']:<11} {row['true']:8.4f} {row['start']:9.4f} {row['final']:9.4f} "
                     f"{miss:7.4f} {gain.real:7.4f}{gain.imag:+7.4f}j "
                     f"{truth.real:7.4f}{truth.imag:+7.4f}j {row['iterations']:6d} "
                     f"{row['used']:5d} {row['beats']:5d} {row['error']:4d}")
    return "\n".join(lines)


def compare(expected: Path, fresh: Path) -> list[str]:
    names = sorted(p.relative_to(fresh).as_posix() for p in fresh.rglob("*") if p.is_file())
    stored = sorted(p.relative_to(expected).as_posix() for p in expected.rglob("*.hex"))
    problems = [f"missing {name}" for name in names if not (expected / name).is_file()]
    problems += [f"extra {name}" for name in stored if not (fresh / name).is_file()]
    problems += [f"differs {name}" for name in names
                 if (expected / name).is_file() and not filecmp.cmp(expected / name, fresh / name, shallow=False)]
    return problems


def main() -> int:
    parser = argparse.ArgumentParser(description="write the bench cases from the reference model")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent / "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    options = parser.parse_args()
    if options.check:
        with tempfile.TemporaryDirectory() as scratch:
            rows = generate(Path(scratch))
            problems = compare(Path(options.out), Path(scratch))
        print(table(rows))
        for problem in problems:
            print(problem)
        print("FAIL" if problems else "PASS", "tests/cases against the model")
        return 1 if problems else 0
    print(table(generate(Path(options.out))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
