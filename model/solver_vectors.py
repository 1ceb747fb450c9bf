# Solver unit vectors from the reference model

from __future__ import annotations

import argparse
import cmath
import math
import random
import sys
from typing import Sequence

from .heron_model import SUM_NAMES, phase_of, saturate, solve, to_unsigned

INPUTS = [(f"sum_{name}", 48) for name in SUM_NAMES] + [
    ("used_count", 12), ("delay_used", 32), ("gain_used_i", 18), ("gain_used_q", 18),
    ("gain_threshold", 18), ("used_floor", 12), ("pivot_floor", 32), ("first_solve", 1)]
OUTPUTS = [("delay_valid", 1), ("delay_new", 32), ("gain_new_i", 18), ("gain_new_q", 18),
           ("converged", 1), ("solve_error", 1), ("error_code", 2), ("phase_settled", 1)]


def channel_sums(rng: random.Random, used: int, amplitude: float, gain: complex,
                 step: float, noise: float, leak: float) -> list[int]:
    total = [0] * 9
    for _ in range(used):
        r = complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude))
        rho = 0.7 * complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude)) + leak * r
        r_i = max(-(1 << 17), min((1 << 17) - 1, round(r.real)))
        r_q = max(-(1 << 17), min((1 << 17) - 1, round(r.imag)))
        p_i = max(-(1 << 17), min((1 << 17) - 1, round(rho.real)))
        p_q = max(-(1 << 17), min((1 << 17) - 1, round(rho.imag)))
        y = gain * (complex(r_i, r_q) + step * complex(p_i, p_q))
        y += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        y_i = max(-32768, min(32767, round(y.real)))
        y_q = max(-32768, min(32767, round(y.imag)))
        products = (r_i * r_i + r_q * r_q, p_i * p_i + p_q * p_q,
                    r_i * p_i + r_q * p_q, r_i * p_q - r_q * p_i,
                    r_i * y_i + r_q * y_q, r_i * y_q - r_q * y_i,
                    p_i * y_i + p_q * y_q, p_i * y_q - p_q * y_i,
                    y_i * y_i + y_q * y_q)
        for index, product in enumerate(products):
            total[index] += product
    return total


def realistic(rng: random.Random, settled: bool = False) -> dict[str, int | list[int]]:
    used = rng.choice([2048, 2048, 2047, 2040, 1500, 1024, 900, 256])
    amplitude = rng.choice([20.0, 300.0, 3000.0, 9000.0])
    gain = cmath.rect(rng.uniform(0.05, 1.9), rng.uniform(-math.pi, math.pi))
    step = rng.uniform(-0.004, 0.004) if settled else rng.uniform(-1.5, 1.5)
    sums = channel_sums(rng, rng.choice([64, 128]), amplitude, gain, step,
                        rng.choice([0.0, 1.0, 20.0]), rng.uniform(-0.3, 0.3))
    scale = used // 64
    sums = [value * scale for value in sums]
    phase = rng.randrange(-(1 << 18), 1 << 18)
    return {"sums": sums, "used_count": used, "delay_used": phase << 10,
            "gain_used_i": rng.randrange(-(1 << 17), 1 << 17),
            "gain_used_q": rng.randrange(-(1 << 17), 1 << 17),
            "gain_threshold": rng.choice([0, 1, 64, 64, 1000, (1 << 18) - 1]),
            "used_floor": rng.choice([0, 1024, 1024, 1024, 2048]),
            "pivot_floor": rng.choice([0, 1, 1, 1000])}


def run(case: dict) -> dict:
    result = solve(case["sums"], case["used_count"], case["delay_used"],
                   case["gain_used_i"], case["gain_used_q"], case["gain_threshold"],
                   case["used_floor"], case["pivot_floor"], case.get("delay_before"))
    return {"delay_valid": result.delay_valid, "delay_new": result.delay_new,
            "gain_new_i": result.gain_new_i, "gain_new_q": result.gain_new_q,
            "converged": result.converged, "solve_error": result.solve_error,
            "error_code": result.error_code, "phase_settled": result.phase_settled}


# The solver keeps the delay of the solve before as its history, so each
# line sees the delay_used of the line above unless it starts an alignment.
def chain(cases: list[dict], rng: random.Random) -> None:
    previous = None
    for case in cases:
        if "first_solve" not in case:
            case["first_solve"] = rng.randrange(2)
        if previous is None:
            case["first_solve"] = 1
        case["delay_before"] = None if case["first_solve"] else previous
        previous = case["delay_used"]


def edge_cases(rng: random.Random) -> list[dict]:
    cases = []
    base = realistic(rng)
    base["used_floor"] = 1024
    base["pivot_floor"] = 1

    def variant(**changes) -> dict:
        case = dict(base)
        case["sums"] = list(base["sums"])
        case.update(changes)
        return case

    # floors
    cases.append(variant(sums=[0] * 9))
    cases.append(variant(sums=[0] * 9, used_count=0, used_floor=0))
    cases.append(variant(used_count=1023))
    cases.append(variant(used_count=1024))
    cases.append(variant(used_count=0, used_floor=1))
    for floor in (0, (1 << 27) - 1, 1 << 27, (1 << 32) - 1):
        cases.append(variant(pivot_floor=floor))
    trace: dict[str, int] = {}
    solve(base["sums"], base["used_count"], base["delay_used"], 0, 0, 64, 0, 1, trace=trace)
    if "Dt" in trace:
        rr = base["sums"][0] >> trace["s"]
        for floor in (trace["Dt"] // rr, trace["Dt"] // rr + 1):
            cases.append(variant(pivot_floor=floor))

    # singular and zero observation
    zero_y = list(base["sums"])
    zero_y[4:9] = [0, 0, 0, 0, 0]
    cases.append(variant(sums=zero_y))
    no_ry = list(base["sums"])
    no_ry[4:6] = [0, 0]
    cases.append(variant(sums=no_ry))
    parallel = list(base["sums"])
    parallel[1] = 4 * parallel[0]
    parallel[2] = 2 * parallel[0]
    parallel[3] = 0
    cases.append(variant(sums=parallel, pivot_floor=0))

    # huge sums
    big = [(1 << 47) - 1, (1 << 47) - 1, -(1 << 47), (1 << 46), (1 << 47) - 1,
           -(1 << 47), (1 << 47) - 1, -(1 << 47), (1 << 47) - 1]
    cases.append(variant(sums=big, pivot_floor=0))
    scaled = [value << 6 if abs(value << 6) < (1 << 47) else value for value in base["sums"]]
    cases.append(variant(sums=scaled))
    cases.append(variant(sums=[1, 1, 0, 0, 1, 0, 1, 0, 1], used_floor=0, pivot_floor=0))

    # delay clamps and negative delays
    for delay in (-(1 << 28), (1 << 28), -(1 << 28) + 1024, -1024, 0, -(4095 << 16)):
        cases.append(variant(delay_used=delay))
    weak = list(base["sums"])
    weak[4] = 1
    weak[5] = 0
    cases.append(variant(sums=weak, pivot_floor=0, delay_used=(1 << 28)))
    cases.append(variant(sums=weak, pivot_floor=0, delay_used=-(1 << 28)))

    # convergence bounds
    for delta in (0, 1, 63, 64, 65, -63, -64):
        result = run(variant(gain_threshold=64))
        cases.append(variant(gain_threshold=64,
                             delay_used=(result["delay_new"] + 512) >> 10 << 10,
                             gain_used_i=max(-(1 << 17), min((1 << 17) - 1, result["gain_new_i"] + delta)),
                             gain_used_q=result["gain_new_q"]))
        cases.append(variant(gain_threshold=64,
                             delay_used=(result["delay_new"] + 512) >> 10 << 10,
                             gain_used_i=result["gain_new_i"],
                             gain_used_q=max(-(1 << 17), min((1 << 17) - 1, result["gain_new_q"] - delta))))
    return cases


# Pairs in which the new phase is one step from the used one. The line in
# front sets the history, and the variants move it off the new phase, two
# steps away, or drop it, and push a gain step to the threshold.
def alternation_cases(rng: random.Random, count: int) -> list[dict]:
    cases = []
    while len(cases) < count:
        case = realistic(rng, settled=True)
        gain = cmath.rect(rng.uniform(0.05, 1.9), rng.uniform(-math.pi, math.pi))
        step = rng.choice([-1, 1]) * rng.uniform(0.006, 0.026)
        case["sums"] = [value * 16 for value in
                        channel_sums(rng, 128, rng.choice([300.0, 3000.0]), gain, step, 1.0, 0.1)]
        case["used_count"] = 2048
        case["used_floor"] = 1024
        case["pivot_floor"] = 1
        case["gain_threshold"] = 64
        probe = run(dict(case, gain_used_i=0, gain_used_q=0))
        if not probe["delay_valid"]:
            continue
        moved = phase_of(probe["delay_new"]) - phase_of(case["delay_used"])
        if abs(moved) != 1:
            continue
        target = phase_of(probe["delay_new"])
        variant = rng.choice(["match", "match", "match", "far", "off", "first", "gain"])
        before = {"match": target, "far": target + 2 * moved, "off": target - moved,
                  "first": target, "gain": target}[variant]
        leader = realistic(rng)
        leader["delay_used"] = before << 10
        case["first_solve"] = 1 if variant == "first" else 0
        delta = rng.choice([63, 64, -64, 65]) if variant == "gain" else rng.randrange(-40, 41)
        case["gain_used_i"] = saturate(probe["gain_new_i"] + delta, 18)
        case["gain_used_q"] = saturate(probe["gain_new_q"] - rng.randrange(-40, 41), 18)
        cases += [leader, case]
    return cases


def garbage(rng: random.Random) -> dict:
    sums = [rng.randrange(-(1 << 47), 1 << 47) >> rng.randrange(0, 47) for _ in range(9)]
    if rng.random() < 0.7:
        sums[0] = abs(sums[0]) if sums[0] != -(1 << 47) else (1 << 47) - 1
        sums[1] = abs(sums[1]) if sums[1] != -(1 << 47) else (1 << 47) - 1
    return {"sums": sums, "used_count": rng.randrange(4096),
            "delay_used": rng.randrange(-(1 << 18), (1 << 18) + 1) << 10,
            "gain_used_i": rng.randrange(-(1 << 17), 1 << 17),
            "gain_used_q": rng.randrange(-(1 << 17), 1 << 17),
            "gain_threshold": rng.randrange(1 << 18), "used_floor": rng.randrange(0, 300),
            "pivot_floor": rng.choice([0, 1, rng.randrange(1 << 32)])}


def format_line(case: dict, outputs: dict) -> str:
    values = list(case["sums"]) + [case[name] for name, _ in INPUTS[9:]]
    values += [outputs[name] for name, _ in OUTPUTS]
    widths = [bits for _, bits in INPUTS + OUTPUTS]
    return " ".join(f"{to_unsigned(value, bits):0{(bits + 3) // 4}x}"
                    for value, bits in zip(values, widths))


def build_cases(count: int, seed: int) -> list[dict]:
    rng = random.Random(seed)
    cases = edge_cases(rng) + alternation_cases(rng, min(200, count // 10))
    while len(cases) < count:
        if rng.random() < 0.2:
            cases.append(garbage(rng))
            continue
        settled = rng.random() < 0.2
        case = realistic(rng, settled)
        if settled:
            result = run(case)
            if result["delay_valid"]:
                case["gain_used_i"] = saturate(result["gain_new_i"] + rng.randrange(-80, 81), 18)
                case["gain_used_q"] = saturate(result["gain_new_q"] + rng.randrange(-80, 81), 18)
                case["gain_threshold"] = 64
        cases.append(case)
    chain(cases, rng)
    return cases


def write(path: str, cases: list[dict]) -> dict[int, int]:
    tally = {0: 0, 1: 0, 2: 0}
    with open(path, "w") as handle:
        handle.write("# " + " ".join(name for name, _ in INPUTS + OUTPUTS) + "\n")
        for case in cases:
            outputs = run(case)
            tally[outputs["error_code"]] += 1
            handle.write(format_line(case, outputs) + "\n")
    return tally


def main(argv: Sequence[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description="write solver test vectors")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--trace", type=int, metavar="LINE",
                        help="print the intermediate values of one case (first case is line 1)")
    options = parser.parse_args(argv)
    cases = build_cases(options.count, options.seed)
    tally = write(options.output, cases)
    if options.trace is not None:
        case = cases[options.trace - 1]
        trace: dict[str, int] = {}
        solve(case["sums"], case["used_count"], case["delay_used"], case["gain_used_i"],
              case["gain_used_q"], case["gain_threshold"], case["used_floor"],
              case["pivot_floor"], case["delay_before"], trace)
        for name, value in trace.items():
            print(f"{name:>10} {value:>22} {to_unsigned(value, 64):016x}")
    print(f"{sum(tally.values())} cases: {tally[0]} accepted, "
          f"{tally[1]} refused with code 1, {tally[2]} refused with code 2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
