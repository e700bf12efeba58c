import math


def _round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 64.0
    cosine = min(32767, _round_away(32768.0 * math.cos(angle)))
    sine = min(32767, _round_away(32768.0 * math.sin(angle)))
    return cosine, sine


TABLE = [twiddle(exponent) for exponent in range(32)]
