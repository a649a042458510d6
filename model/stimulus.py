import math
import random
from dataclasses import dataclass

from model.channel import CODE_LENGTH, MASK32, code_chip, signed


@dataclass
class Tone:
    """A residual carrier phase-modulated by the range code, in the NCO's own units."""
    frequency: int
    step: int = 0
    phase: float = 0.0
    amplitude: float = 1000.0
    modulation: float = 0.8
    chip_rate: int = 0
    code_start: int = 0
    noise: int = 0
    seed: int = 1


def synthesize(tone, count):
    generator = random.Random(tone.seed)
    samples = []
    phase = 0
    frequency = tone.frequency
    chip_fraction = 0
    chips = 0

    for _ in range(count):
        chip = code_chip((tone.code_start + chips) % CODE_LENGTH) if tone.chip_rate else 0
        angle = 2.0 * math.pi * (phase / 2.0 ** 32 + tone.phase) + tone.modulation * chip
        value = tone.amplitude * math.cos(angle)

        # four uniform draws give a bell-shaped noise of standard deviation noise / sqrt(3)
        if tone.noise:
            value += sum(generator.randint(-tone.noise, tone.noise) for _ in range(4)) / 2.0
        level = max(-2048, min(2047, math.floor(value + 0.5)))
        samples.append(level & 0xFFF)

        total = phase + signed(frequency, 32)
        phase = total & MASK32
        frequency = (frequency + tone.step) & MASK32
        chip_total = chip_fraction + tone.chip_rate
        chip_fraction = chip_total & MASK32
        chips += chip_total >> 32

    return samples
