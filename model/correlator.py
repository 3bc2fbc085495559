"""Lane correlator and GFSK source"""

import math
import random
from dataclasses import dataclass

HISTORY_BITS = 256
SYNC_BITS = 64
SAMPLES_PER_SYMBOL = 4
HOLD_OFF_SAMPLES = 3
MARGIN_MAX = 31
THRESHOLD_RESET = 56

# Phase step of modulation index 0.32 spread over four samples
DEFAULT_THETA = 0.32 * math.pi / SAMPLES_PER_SYMBOL
DEFAULT_AMPLITUDE = 100


@dataclass
class LaneOutput:
    bit: int
    count: int
    detect: bool
    margin: int


def discriminate(i: int, q: int, i_prev: int, q_prev: int) -> int:
    """Return d(n) = I(n)Q(n-1) - Q(n)I(n-1)."""
    return i * q_prev - q * i_prev


def sync_bits(sync_word: int) -> list[int]:
    """List the 64 sync bits in transmit order (bit 0 first)."""
    return [(sync_word >> k) & 1 for k in range(SYNC_BITS)]


def correlate(history: int, sync_word: int) -> int:
    """Count the j in 0..63 with history bit 4j equal to sync bit 63-j."""
    count = 0
    for j in range(SYNC_BITS):
        if ((history >> (SAMPLES_PER_SYMBOL * j)) & 1) == ((sync_word >> (SYNC_BITS - 1 - j)) & 1):
            count += 1
    return count


class Lane:
    """One demodulator lane from sample to detect."""

    def __init__(self, sync_word: int, threshold: int = THRESHOLD_RESET):
        self.sync_word = sync_word & ((1 << SYNC_BITS) - 1)
        self.threshold = threshold & 0x7F
        self.reset()

    def reset(self) -> None:
        """Clear the previous sample, the history and the hold-off."""
        self.i_prev = 0
        self.q_prev = 0
        self.history = 0
        self.since_detect = HOLD_OFF_SAMPLES

    def change_piconet(self, sync_word: int) -> None:
        """Load a new sync word and clear the history."""
        self.sync_word = sync_word & ((1 << SYNC_BITS) - 1)
        self.history = 0

    def sample(self, i: int, q: int) -> LaneOutput:
        """Take one strobed sample and return the slicer bit, count and detect."""
        bit = 1 if discriminate(i, q, self.i_prev, self.q_prev) < 0 else 0
        self.i_prev = i
        self.q_prev = q

        # Shift the history, newest bit in h[0]
        self.history = ((self.history << 1) | bit) & ((1 << HISTORY_BITS) - 1)
        count = correlate(self.history, self.sync_word)

        # Apply the threshold and the hold-off
        detect = count >= self.threshold and self.since_detect >= HOLD_OFF_SAMPLES
        if detect:
            self.since_detect = 0
        elif self.since_detect < HOLD_OFF_SAMPLES:
            self.since_detect += 1
        margin = min(count - self.threshold, MARGIN_MAX) if detect else 0
        return LaneOutput(bit, count, detect, margin)


def clip8(value: float) -> int:
    """Round to the nearest integer and clip to signed 8 bits."""
    return max(-128, min(127, int(round(value))))


class GfskSource:
    """Constant-envelope FSK source with continuous phase."""

    def __init__(self, theta: float = DEFAULT_THETA, amplitude: float = DEFAULT_AMPLITUDE,
                 phase: float = 0.0, noise: float = 0.0, seed: int = 0):
        self.theta = theta
        self.amplitude = amplitude
        self.phase = phase
        self.noise = noise
        self.rng = random.Random(seed)

    def send(self, bits) -> list[tuple[int, int]]:
        """Return (I, Q) pairs, four a symbol, stepping the phase +theta for a 1 and -theta for a 0."""
        samples = []
        for bit in bits:
            step = self.theta if bit else -self.theta
            for _ in range(SAMPLES_PER_SYMBOL):
                self.phase = math.remainder(self.phase + step, 2 * math.pi)
                i = self.amplitude * math.cos(self.phase)
                q = self.amplitude * math.sin(self.phase)
                if self.noise:
                    i += self.rng.gauss(0.0, self.noise)
                    q += self.rng.gauss(0.0, self.noise)
                samples.append((clip8(i), clip8(q)))
        return samples


def gfsk_samples(bits, **settings) -> list[tuple[int, int]]:
    """Return the samples of one burst from a fresh source."""
    return GfskSource(**settings).send(bits)


def random_bits(count: int, seed: int) -> list[int]:
    """Return count random bits from a seeded generator."""
    rng = random.Random(seed)
    return [rng.getrandbits(1) for _ in range(count)]


def run_lane(lane: Lane, samples) -> list[LaneOutput]:
    """Feed a sample list through a lane and collect its outputs."""
    return [lane.sample(i, q) for i, q in samples]
