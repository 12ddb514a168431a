"""Fixed tables shared by the reference model and the RTL generators."""

import math

TAPS = 128
BRANCHES = 16
COEFF_PEAK = 511


def prototype():
    taps = []
    for t in range(TAPS):
        x = (t - (TAPS - 1) / 2) / BRANCHES
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (t + 0.5) / TAPS)
        taps.append(sinc * window)
    scale = COEFF_PEAK / max(taps)
    return [int(math.floor(v * scale + 0.5)) for v in taps]


def twiddles():
    cos = [int(math.floor(127 * math.cos(2 * math.pi * m / 16) + 0.5)) for m in range(16)]
    sin = [int(math.floor(127 * math.sin(2 * math.pi * m / 16) + 0.5)) for m in range(16)]
    return cos, sin


def glonass_code():
    state = [1] * 9
    chips = []
    for _ in range(511):
        chips.append(state[6])
        feedback = state[4] ^ state[8]
        state = [feedback] + state[:8]
    return chips


if __name__ == "__main__":
    h = prototype()
    print(h)
    print(sum(h), max(h), min(h))
    print(twiddles())
    c = glonass_code()
    print("".join(map(str, c[:16])), sum(c))
