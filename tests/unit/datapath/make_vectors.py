#!/usr/bin/env python3
"""Write the datapath unit test vectors into a folder."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import heron_model  # noqa: E402

TX_SAMPLES = 8192
OBS_SAMPLES = 2048
PHASES = 64

# Fit pass phases. They cover the four window alignments, both clamp ends,
# samples left out at the start, at the end and at both ends (D = 1).
FIT_PHASES = (0, 101, 133, 255, -262144, 262144, -1, 12345, -70001)

# Output passes: phase, gain, tready pattern. The first has large gains so
# that the model sample saturates. Only samples inside the buffer are sent,
# so the last two give the shortest packets, with the run left out at the
# end and at the start.
OUTPUT_PASSES = (
    (101, (124518, -111411), "random"),
    (12345, (52429, -30000), "high"),
    (-70001, (-65536, 65535), "long"),
    (262144, (40000, 20000), "high"),
    (-262144, (-30000, 50000), "random"),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def split(sample):
    return signed(sample >> 16, 16), signed(sample, 16)


def taps_of(word, taps):
    h = [signed(word >> (12 * t), 12) for t in range(taps)]
    g = [signed(word >> (128 + 12 * t), 12) for t in range(taps)]
    return h, g


def fold(tx, word, phase, taps):
    """r, rho and the used flag of every observation sample."""
    h, g = taps_of(word, taps)
    delay = phase >> 6
    out = []
    for n in range(OBS_SAMPLES):
        first = 4 * n + delay - (taps // 2 - 1)
        if first < 0 or first + taps - 1 > TX_SAMPLES - 1:
            out.append(None)
            continue
        window = [split(tx[first + t]) for t in range(taps)]
        filtered = []
        for coef in (h, g):
            for part in (0, 1):
                total = sum(c * x[part] for c, x in zip(coef, window))
                filtered.append(saturate((total + 1024) >> 11, 18))
        out.append(tuple(filtered))
    return out


def sums(folded, obs):
    result = [0] * 9
    used = 0
    for entry, sample in zip(folded, obs):
        if entry is None:
            continue
        ri, rq, pi, pq = entry
        yi, yq = split(sample)
        products = (
            ri * ri + rq * rq,
            pi * pi + pq * pq,
            ri * pi + rq * pq,
            ri * pq - rq * pi,
            ri * yi + rq * yq,
            ri * yq - rq * yi,
            pi * yi + pq * yq,
            pi * yq - pq * yi,
            yi * yi + yq * yq,
        )
        result = [a + b for a, b in zip(result, products)]
        used += 1
    for value in result:
        assert -(1 << 47) <= value < (1 << 47)
    return result, used


def stream(folded, obs, gain):
    gi, gq = gain
    beats = []
    for entry, sample in zip(folded, obs):
        if entry is None:
            continue
        ri, rq = entry[0], entry[1]
        mi = saturate((gi * ri - gq * rq + 32768) >> 16, 16)
        mq = saturate((gi * rq + gq * ri + 32768) >> 16, 16)
        beats.append(((mi & 0xFFFF) << 48) | ((mq & 0xFFFF) << 32) | sample)
    return beats


def tap_table(taps, rng):
    """Windowed-sinc taps and their derivative for even phases, random
    full-scale taps for odd phases."""
    words = []
    lead = taps // 2 - 1
    for phase in range(PHASES):
        if phase % 2 == 0:
            frac = phase / PHASES
            h, g = [], []
            for t in range(taps):
                x = t - lead - frac
                window = 0.5 + 0.5 * math.cos(math.pi * x / (taps / 2 + 0.5))
                sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
                if x == 0:
                    deriv = 0.0
                else:
                    deriv = (math.cos(math.pi * x) - sinc) / x
                h.append(saturate(round(2048 * sinc * window), 12))
                g.append(saturate(round(-2048 * deriv * window), 12))
        else:
            h = [rng.randrange(-2048, 2048) for _ in range(taps)]
            g = [rng.randrange(-2048, 2048) for _ in range(taps)]
        word = 0
        for t in range(taps):
            word |= (h[t] & 0xFFF) << (12 * t)
            word |= (g[t] & 0xFFF) << (128 + 12 * t)
        # bits above the taps must be ignored
        for t in range(taps, 10):
            word |= rng.randrange(4096) << (12 * t)
            word |= rng.randrange(4096) << (128 + 12 * t)
        words.append(word & ((1 << 256) - 1))
    return words


def samples(count, rng):
    """Random samples, with full-scale stretches that drive the filters into
    saturation."""
    out = []
    for index in range(count):
        if (index // 97) % 5 == 0:
            i = rng.choice((-32768, 32767))
            q = rng.choice((-32768, 32767))
        else:
            i = rng.randrange(-20000, 20000)
            q = rng.randrange(-20000, 20000)
        out.append(((i & 0xFFFF) << 16) | (q & 0xFFFF))
    return out


def write(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not 4 <= args.taps <= 8:
        sys.exit("taps must be 4 to 8")

    rng = random.Random(args.seed)
    tx = samples(TX_SAMPLES, rng)
    obs = samples(OBS_SAMPLES, rng)
    table = tap_table(args.taps, rng)
    args.folder.mkdir(parents=True, exist_ok=True)

    words = [sum(tx[4 * w + i] << (32 * i) for i in range(4)) for w in range(TX_SAMPLES // 4)]
    write(args.folder / "tx.hex", words, 32)
    write(args.folder / "obs.hex", obs, 8)
    write(args.folder / "taps.hex", table, 64)

    # Our own fold, sums and stream must agree with the reference model's,
    # and the vectors come from the model.
    fit = []
    for phase in FIT_PHASES:
        folded = heron_model.fold(tx, table, phase, args.taps)
        if folded != fold(tx, table[phase & 63], phase, args.taps):
            sys.exit(f"fold differs from the reference model at phase {phase}")
        result, used = heron_model.sums(folded, obs)
        if (result, used) != sums(folded, obs):
            sys.exit(f"sums differ from the reference model at phase {phase}")
        fit.append(phase & 0xFFFFF)
        fit.extend(value & ((1 << 48) - 1) for value in result)
        fit.append(used)
        clipped = sum(value in (131071, -131072) for entry in folded if entry for value in entry)
        print(f"fit phase {phase:8d}  used {used:4d}  saturated filter outputs {clipped}")
    write(args.folder / "fit.hex", [len(FIT_PHASES)] + fit, 12)

    out = [len(OUTPUT_PASSES)]
    modes = {"high": 0, "random": 1, "long": 2}
    for phase, gain, mode in OUTPUT_PASSES:
        folded = heron_model.fold(tx, table, phase, args.taps)
        beats = heron_model.output_beats(folded, obs, gain[0], gain[1])
        if beats != stream(folded, obs, gain):
            sys.exit(f"stream differs from the reference model at phase {phase}")
        clipped = sum(((beat >> shift) & 0xFFFF) in (0x7FFF, 0x8000) for beat in beats for shift in (32, 48))
        print(f"output phase {phase:8d}  beats {len(beats):4d}  saturated model samples {clipped}")
        out.extend((phase & 0xFFFFF, gain[0] & 0x3FFFF, gain[1] & 0x3FFFF, modes[mode], len(beats)))
        out.extend(beats)
    write(args.folder / "output.hex", out, 16)


if __name__ == "__main__":
    main()
