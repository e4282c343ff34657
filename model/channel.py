# Read channel model

import math
import random

import numpy as np

# EPR4, 1 + D - D^2 - D^3, as in "Area Efficient and Low Power Folding Viterbi
# Detector for EPRML Read Channels", section II
EPR4 = (16, 16, -16, -16)
SAMPLE_MIN = -128
SAMPLE_MAX = 127
TARGET_MEMORY = 3


def alternating_tail(bits):
    if len(bits) < 5:
        return False
    a, b, c, d, e = bits[-5:]
    return a != b and b != c and c != d and d != e


def constrained(bits):
    run = 0
    for k in range(1, len(bits)):
        run = run + 1 if bits[k] != bits[k - 1] else 0
        if run > 3:
            return False
    return True


class Source:

    # Only random() is used, because its sequence is fixed for a seed across
    # Python versions, so regenerated vectors stay identical.
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low))

    def normal(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return sigma * radius * math.cos(2.0 * math.pi * self.generator.random())


class Channel:

    def __init__(self, seed):
        self.source = Source(seed)
        self.bits = [0] * 5
        self.noise = 0.0

    # write bits

    def codeword(self, length, fixed=None):
        fixed = fixed or {}
        free = [k for k in range(length) if k not in fixed]
        if not free:
            raise ValueError("codeword has no free bit for its parity")
        while True:
            word = []
            for k in range(length):
                if k in fixed:
                    word.append(fixed[k])
                    continue
                bit = self.source.integer(0, 2)
                if alternating_tail(self.bits[-4:] + word + [bit]):
                    bit ^= 1
                word.append(bit)

            # restore even parity, on the last bit unless bits are fixed
            if sum(word) & 1:
                if not fixed:
                    word[-1] ^= 1
                else:
                    word[free[self.source.integer(0, len(free))]] ^= 1

            # draw again when that broke the run limit
            if constrained(self.bits[-4:] + word):
                self.bits = self.bits[-5:] + word
                return word

    def sector_bits(self, pairs, cw_len, fixed=None):
        fixed = fixed or {}
        bits = []
        while len(bits) < 2 * pairs:
            length = min(cw_len, 2 * pairs - len(bits))
            local = {k - len(bits): v for k, v in fixed.items() if len(bits) <= k < len(bits) + length}
            bits += self.codeword(length, local)
        return bits

    # read samples

    def samples(self, bits, history, taps=EPR4, sigma=0.0, correlation=0.0):
        levels = np.array([2 * b - 1 for b in list(history[-TARGET_MEMORY:]) + list(bits)], dtype=float)
        signal = np.convolve(levels, np.asarray(taps, dtype=float))[TARGET_MEMORY:TARGET_MEMORY + len(bits)]

        # colour the noise by a first-order recursion that keeps its power at sigma squared
        drive = sigma * math.sqrt(1.0 - correlation ** 2)
        values = []
        for k in range(len(bits)):
            self.noise = correlation * self.noise + self.source.normal(drive)
            values.append(int(min(SAMPLE_MAX, max(SAMPLE_MIN, np.rint(signal[k] + self.noise)))))
        return values

    def sector(self, pairs, cw_len, taps=EPR4, sigma=0.0, correlation=0.0, fixed=None):
        history = self.bits[-TARGET_MEMORY:]
        bits = self.sector_bits(pairs, cw_len, fixed)
        return bits, self.samples(bits, history, taps, sigma, correlation)
