# Fractional-delay and derivative taps

from __future__ import annotations

import math

from .heron_model import PHASES, saturate, tap_word

CUTOFF = 0.4
FRACTION_BITS = 11


def kernel(u: float, taps: int) -> tuple[float, float]:
    if abs(u) >= taps / 2:
        return 0.0, 0.0
    a = 2 * CUTOFF
    x = math.pi * a * u
    if abs(x) < 1e-12:
        sinc, sinc_slope = 1.0, 0.0
    else:
        sinc = math.sin(x) / x
        sinc_slope = math.pi * a * (math.cos(x) * x - math.sin(x)) / (x * x)
    window = math.cos(math.pi * u / taps) ** 2
    window_slope = -(math.pi / taps) * math.sin(2 * math.pi * u / taps)
    return a * sinc * window, a * (sinc_slope * window + sinc * window_slope)


def phase_taps(fraction: float, taps: int) -> tuple[list[float], list[float]]:
    values = [kernel(taps / 2 - 1 + fraction - t, taps) for t in range(taps)]
    total = sum(value for value, _ in values)
    total_slope = sum(slope for _, slope in values)
    h = [value / total for value, _ in values]
    g = [(slope * total - value * total_slope) / (total * total) for value, slope in values]
    return h, g


def quantize(values: list[float]) -> list[int]:
    return [saturate(round(value * (1 << FRACTION_BITS)), 12) for value in values]


def tap_table(taps: int) -> list[tuple[list[int], list[int]]]:
    table = []
    for phase in range(PHASES):
        h, g = phase_taps(phase / PHASES, taps)
        table.append((quantize(h), quantize(g)))
    return table


def tap_words(taps: int) -> list[int]:
    return [tap_word(h, g) for h, g in tap_table(taps)]
