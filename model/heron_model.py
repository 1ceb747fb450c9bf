# Heron-ORX bit-exact reference model

from __future__ import annotations

from dataclasses import dataclass
from typing import Sequence

TX_SAMPLES = 8192
OBS_SAMPLES = 2048
PHASES = 64
DELAY_LIMIT = 4096 << 16
NORM_BITS = 28
SUM_NAMES = ("rr", "pp", "rp_re", "rp_im", "ry_re", "ry_im", "py_re", "py_im", "yy")


class WidthError(ArithmeticError):
    pass


# Integer helpers

def fits(value: int, bits: int) -> bool:
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(value: int, bits: int) -> int:
    if not fits(value, bits):
        raise WidthError(f"{value} does not fit in {bits} signed bits")
    return value


def check_unsigned(value: int, bits: int) -> int:
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} unsigned bits")
    return value


def clamp(value: int, low: int, high: int) -> int:
    return max(low, min(high, value))


def saturate(value: int, bits: int) -> int:
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value: int, bits: int) -> int:
    return value & ((1 << bits) - 1)


# Solver primitives

def mul(a: int, b: int) -> int:
    check(a, 32)
    check(b, 32)
    return a * b


def div(numerator: int, divisor: int, bits: int) -> int:
    check(numerator, 64)
    if not 0 < divisor < (1 << 31):
        raise WidthError(f"divisor {divisor} is not a positive 32-bit value")
    if not 1 < bits <= 34:
        raise ValueError(f"quotient width {bits} out of range")
    quotient = abs(numerator) // divisor
    if numerator < 0:
        quotient = -quotient
    return saturate(quotient, bits)


def norm_shift(values: Sequence[int], bits: int) -> int:
    shift = 0
    while not all(fits(value >> shift, bits) for value in values):
        shift += 1
    return shift


def phase_of(delay: int) -> int:
    return (delay + 512) >> 10


def shift_saturate(value: int, shift: int) -> int:
    if shift < 0:
        return value >> -shift
    return saturate(value << shift, 64)


# Solve

@dataclass(frozen=True)
class SolveResult:
    delay_valid: int
    delay_new: int
    phase_settled: int
    gain_new_i: int
    gain_new_q: int
    converged: int
    solve_error: int
    error_code: int


def solve(sums: Sequence[int], used_count: int, delay_used: int,
          gain_used_i: int, gain_used_q: int, gain_threshold: int,
          used_floor: int, pivot_floor: int, delay_before: int | None = None,
          trace: dict[str, int] | None = None) -> SolveResult:
    if len(sums) != 9:
        raise ValueError("solve needs the nine sums")
    for value in sums:
        check(value, 48)
    check_unsigned(used_count, 12)
    check(delay_used, 32)
    check(gain_used_i, 18)
    check(gain_used_q, 18)
    check_unsigned(gain_threshold, 18)
    check_unsigned(used_floor, 12)
    check_unsigned(pivot_floor, 32)
    if delay_before is not None:
        check(delay_before, 32)
    if trace is None:
        trace = {}

    def refuse(code: int) -> SolveResult:
        trace["error_code"] = code
        return SolveResult(0, delay_used, 0, gain_used_i, gain_used_q, 0, 1, code)

    # 1 used-sample floor
    if used_count < used_floor:
        return refuse(1)

    # 2 normalization
    shift = norm_shift(sums, NORM_BITS)
    rr, pp, rpr, rpi, ryr, ryi, pyr, pyi, _ = (value >> shift for value in sums)
    trace["s"] = shift

    # 3 products
    energy = check(mul(ryr, ryr) + mul(ryi, ryi), 64)
    cross = check(mul(ryr, pyr) + mul(ryi, pyi), 64)
    determinant = check(mul(rr, pp) - mul(rpr, rpr) - mul(rpi, rpi), 64)
    floor = min(max(pivot_floor, 1), 1 << (NORM_BITS - 1))
    pivot_limit = mul(floor, rr)
    trace.update(E=energy, T=cross, Dt=determinant, F=floor)

    # 4 pivot floor
    if rr <= 0 or energy == 0 or determinant < pivot_limit:
        return refuse(2)

    # 5 to 10 delay step
    shift_a = norm_shift((energy, cross), 31)
    energy_1 = energy >> shift_a
    cross_1 = cross >> shift_a
    numerator = check(mul(rr, cross_1) - mul(energy_1, rpr), 64)
    shift_u = norm_shift((numerator,), 31)
    shift_d = norm_shift((determinant,), 31)
    numerator_1 = numerator >> shift_u
    determinant_1 = determinant >> shift_d
    top = mul(rr, numerator_1)
    bottom = mul(energy_1, determinant_1)
    shift_n = norm_shift((bottom,), 32)
    bottom_1 = bottom >> shift_n
    exponent = 16 + shift_u - shift_d - shift_n
    top_1 = shift_saturate(top, exponent)
    step = div(top_1, bottom_1, 31)
    trace.update(kA=shift_a, E1=energy_1, T1=cross_1, u=numerator, kU=shift_u,
                 kD=shift_d, u1=numerator_1, Dt1=determinant_1, nm=top, dn=bottom,
                 kN=shift_n, dn1=bottom_1, e=exponent, n2=top_1, step=step)

    # 11 delay update
    delay_new = clamp(delay_used + step, -DELAY_LIMIT, DELAY_LIMIT)

    # 12 to 14 gain update
    gain_0_i = div(ryr << 16, rr, 20)
    gain_0_q = div(ryi << 16, rr, 20)
    coupling_i = check((mul(gain_0_i, rpr) - mul(gain_0_q, rpi)) >> 16, 32)
    coupling_q = check((mul(gain_0_i, rpi) + mul(gain_0_q, rpr)) >> 16, 32)
    gain_new_i = div(check((ryr << 16) - mul(coupling_i, step), 64), rr, 18)
    gain_new_q = div(check((ryi << 16) - mul(coupling_q, step), 64), rr, 18)
    trace.update(g0i=gain_0_i, g0q=gain_0_q, A13=coupling_i, A23=coupling_q)

    # 15 convergence, also on a phase that alternates between two neighbours
    phase_new = phase_of(delay_new)
    phase_used = phase_of(delay_used)
    alternating = (delay_before is not None and abs(phase_new - phase_used) == 1
                   and phase_new == phase_of(delay_before))
    settled = phase_new == phase_used or alternating
    small_step = (abs(gain_new_i - gain_used_i) < gain_threshold
                  and abs(gain_new_q - gain_used_q) < gain_threshold)
    converged = int(settled and small_step)
    return SolveResult(1, delay_new, int(settled), gain_new_i, gain_new_q, converged, 0, 0)


# Samples and tap words

def split_iq(word: int) -> tuple[int, int]:
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_iq(i: int, q: int) -> int:
    return (to_unsigned(i, 16) << 16) | to_unsigned(q, 16)


def tap_word(h: Sequence[int], g: Sequence[int]) -> int:
    word = 0
    for t, value in enumerate(h):
        word |= to_unsigned(check(value, 12), 12) << (12 * t)
    for t, value in enumerate(g):
        word |= to_unsigned(check(value, 12), 12) << (128 + 12 * t)
    return word


def unpack_taps(word: int, taps: int) -> tuple[list[int], list[int]]:
    h = [to_signed(word >> (12 * t), 12) for t in range(taps)]
    g = [to_signed(word >> (128 + 12 * t), 12) for t in range(taps)]
    return h, g


# Fold

FoldSample = tuple[int, int, int, int]


def fold(tx: Sequence[int], tap_words: Sequence[int], phase: int,
         taps: int = 6) -> list[FoldSample | None]:
    if len(tx) != TX_SAMPLES or len(tap_words) != PHASES:
        raise ValueError("fold needs 8192 transmit samples and 64 tap words")
    if taps not in (4, 5, 6, 7, 8):
        raise ValueError(f"tap count {taps} out of range")
    check(phase, 20)
    h, g = unpack_taps(tap_words[phase & 63], taps)
    integer = phase >> 6
    samples = [split_iq(word) for word in tx]
    result: list[FoldSample | None] = []
    for n in range(OBS_SAMPLES):
        base = 4 * n + integer - (taps // 2 - 1)
        if base < 0 or base + taps - 1 > TX_SAMPLES - 1:
            result.append(None)
            continue
        window = samples[base:base + taps]
        r_i = sum(tap * x[0] for tap, x in zip(h, window))
        r_q = sum(tap * x[1] for tap, x in zip(h, window))
        p_i = sum(tap * x[0] for tap, x in zip(g, window))
        p_q = sum(tap * x[1] for tap, x in zip(g, window))
        result.append(tuple(saturate((value + 1024) >> 11, 18) for value in (r_i, r_q, p_i, p_q)))
    return result


# Correlation sums

def sums(folded: Sequence[FoldSample | None], obs: Sequence[int]) -> tuple[list[int], int]:
    if len(folded) != OBS_SAMPLES or len(obs) != OBS_SAMPLES:
        raise ValueError("sums needs 2048 folded and 2048 observed samples")
    total = [0] * 9
    used = 0
    for sample, word in zip(folded, obs):
        if sample is None:
            continue
        r_i, r_q, p_i, p_q = sample
        y_i, y_q = split_iq(word)
        products = (r_i * r_i + r_q * r_q, p_i * p_i + p_q * p_q,
                    r_i * p_i + r_q * p_q, r_i * p_q - r_q * p_i,
                    r_i * y_i + r_q * y_q, r_i * y_q - r_q * y_i,
                    p_i * y_i + p_q * y_q, p_i * y_q - p_q * y_i,
                    y_i * y_i + y_q * y_q)
        for index, product in enumerate(products):
            total[index] += product
        used += 1
    for value in total:
        check(value, 48)
    return total, used


# Output pass

def model_sample(gain_i: int, gain_q: int, r_i: int, r_q: int) -> tuple[int, int]:
    m_i = saturate((gain_i * r_i - gain_q * r_q + 32768) >> 16, 16)
    m_q = saturate((gain_i * r_q + gain_q * r_i + 32768) >> 16, 16)
    return m_i, m_q


def output_beats(folded: Sequence[FoldSample | None], obs: Sequence[int],
                 gain_i: int, gain_q: int) -> list[int]:
    beats = []
    for sample, word in zip(folded, obs):
        if sample is None:
            continue
        m_i, m_q = model_sample(gain_i, gain_q, sample[0], sample[1])
        beats.append((pack_iq(m_i, m_q) << 32) | to_unsigned(word, 32))
    return beats


# Capture alignment

TX_PERIOD_PS = 1018
ORX_PERIOD_PS = 4072
EDGE_MARGIN_PS = 50


@dataclass(frozen=True)
class Capture:
    tx: list[int]
    obs: list[int]
    trigger_lag: int
    trigger_edge: int
    orx_start_edge: int


def first_edge_after(time_ps: int, t0_ps: int, period_ps: int) -> int:
    edge = max(0, (time_ps - t0_ps) // period_ps + 1)
    distance = t0_ps + edge * period_ps - time_ps
    previous = time_ps - (t0_ps + (edge - 1) * period_ps)
    if distance < EDGE_MARGIN_PS or (edge > 0 and previous < EDGE_MARGIN_PS):
        raise ValueError(f"clock edge within {EDGE_MARGIN_PS} ps of a crossing at {time_ps} ps")
    return edge


def capture(tx_lines: Sequence[int], obs_lines: Sequence[int], tx_t0_ps: int,
            orx_t0_ps: int, trigger_index: int, orx_offset: int) -> Capture:
    check_unsigned(orx_offset, 12)
    trigger_edge = trigger_index + 1
    level_time = tx_t0_ps + trigger_edge * TX_PERIOD_PS
    orx_start = first_edge_after(level_time, orx_t0_ps, ORX_PERIOD_PS) + 2
    first_line = orx_start + orx_offset - 1
    first_time = orx_t0_ps + (orx_start + orx_offset) * ORX_PERIOD_PS
    lag_edge = first_edge_after(first_time, tx_t0_ps, TX_PERIOD_PS) + 2
    if trigger_index + TX_SAMPLES > len(tx_lines) or first_line + OBS_SAMPLES > len(obs_lines):
        raise ValueError("stimulus files end before the capture is complete")
    return Capture(tx=list(tx_lines[trigger_index:trigger_index + TX_SAMPLES]),
                   obs=list(obs_lines[first_line:first_line + OBS_SAMPLES]),
                   trigger_lag=check_unsigned(lag_edge - trigger_edge, 16),
                   trigger_edge=trigger_edge, orx_start_edge=orx_start)


def start_delay(delay_init: int, trigger_lag: int) -> int:
    return clamp(to_signed(delay_init, 32) + ((trigger_lag - 3) << 16), -DELAY_LIMIT, DELAY_LIMIT)


# Alignment

@dataclass
class PassRecord:
    phase: int
    used_count: int
    sums: list[int]
    result: SolveResult


@dataclass
class Alignment:
    trigger_lag: int
    start_delay: int
    delay: int
    gain_i: int
    gain_q: int
    used_count: int
    converged: int
    error: int
    error_code: int
    iterations: int
    passes: list[PassRecord]
    beats: list[int]
    delay_after: list[int]
    gain_i_after: list[int]
    gain_q_after: list[int]

    @property
    def status(self) -> int:
        return ((self.converged << 2) | (self.error << 3) | (self.iterations << 4)
                | (self.error_code << 8))

    @property
    def irq_status(self) -> int:
        return 2 if self.error else 1


def iteration_limit(config: int) -> int:
    count = config & 15
    return 8 if count == 0 or count > 8 else count


def align(captured: Capture, tap_words: Sequence[int], delay_init: int, config: int,
          gain_threshold: int, used_floor: int, pivot_floor: int, taps: int = 6) -> Alignment:
    force_all = (config >> 8) & 1
    delay = delay_register = start_delay(delay_init, captured.trigger_lag)
    gain_i = gain_q = 0
    converged = 0
    used_count = 0
    passes: list[PassRecord] = []
    after = []
    for _ in range(iteration_limit(config)):
        phase = phase_of(delay)
        folded = fold(captured.tx, tap_words, phase, taps)
        totals, used_count = sums(folded, captured.obs)
        delay_before = passes[-1].phase << 10 if passes else None
        result = solve(totals, used_count, phase << 10, gain_i, gain_q,
                       gain_threshold, used_floor, pivot_floor, delay_before)
        passes.append(PassRecord(phase, used_count, totals, result))
        if result.solve_error:
            after.append((delay_register, gain_i, gain_q))
            break
        delay = delay_register = result.delay_new
        gain_i, gain_q = result.gain_new_i, result.gain_new_q
        converged = result.converged
        after.append((delay_register, gain_i, gain_q))
        if converged and not force_all:
            break
    error = passes[-1].result.solve_error
    beats: list[int] = []
    if not error:
        folded = fold(captured.tx, tap_words, phase_of(delay), taps)
        beats = output_beats(folded, captured.obs, gain_i, gain_q)
    padding = [(0, 0, 0)] * (8 - len(after))
    return Alignment(
        trigger_lag=captured.trigger_lag, start_delay=start_delay(delay_init, captured.trigger_lag),
        delay=delay_register, gain_i=gain_i, gain_q=gain_q, used_count=used_count,
        converged=converged, error=error,
        error_code=passes[-1].result.error_code, iterations=len(passes), passes=passes,
        beats=beats, delay_after=[item[0] for item in after + padding],
        gain_i_after=[item[1] for item in after + padding],
        gain_q_after=[item[2] for item in after + padding])
