# =============================================================================
#  channel.py  Shaped PAM-4 through the equalized target, quantized
# =============================================================================

import math
import random

from model.arithmetic import SYMBOLS, pack_update


# -----------------------------------------------------------------------------
#  Operating point
# -----------------------------------------------------------------------------

class OperatingPoint:

    def __init__(self, h0, h1, sigma, shaping):
        self.h0 = h0
        self.h1 = h1
        self.sigma = sigma
        self.shaping = shaping

    # Noise scale is 4 / sigma^2 in metric LSB per LSB^2, with 12 fraction bits.
    def scale(self):
        return min(255, round(4 * 4096 / (self.sigma * self.sigma)))

    # Prior weight is in 1/16 metric LSB, and the metric LSB is 1/4 nat.
    def shaping_code(self):
        return min(255, round(64 * self.shaping))

    def update_word(self):
        return pack_update(self.h0, self.h1, self.scale(), self.shaping_code())

    def prior(self):
        weights = [math.exp(-self.shaping * symbol * symbol) for symbol in SYMBOLS]
        total = sum(weights)
        return [weight / total for weight in weights]


# -----------------------------------------------------------------------------
#  Signal generation
# -----------------------------------------------------------------------------

def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def shaped_symbols(point, count, generator):
    cumulative = []
    total = 0.0
    for probability in point.prior():
        total += probability
        cumulative.append(total)
    symbols = []
    for _ in range(count):
        draw = generator.random()
        index = 0
        while index < 3 and draw >= cumulative[index]:
            index += 1
        symbols.append(SYMBOLS[index])
    return symbols


def channel_samples(point, count, generator, previous=None):
    symbols = shaped_symbols(point, count + 1, generator)
    if previous is not None:
        symbols[0] = previous
    samples = []
    for index in range(1, count + 1):
        clean = point.h0 * symbols[index] + point.h1 * symbols[index - 1]
        samples.append(quantize(clean + generator.gauss(0.0, point.sigma)))
    return samples, symbols[1:]


def seeded(seed):
    return random.Random(seed)
