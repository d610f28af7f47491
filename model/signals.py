import math
import random

FULL_SCALE_LOW = -2048
FULL_SCALE_HIGH = 2047


def clip12(value):
    return max(FULL_SCALE_LOW, min(FULL_SCALE_HIGH, value))


def chirp_phase(count, start_frequency, end_frequency, start_phase=0.0):
    """Phase in cycles of a linear chirp from start_frequency to end_frequency (cycles per sample)."""
    rate = (end_frequency - start_frequency) / max(count - 1, 1)
    return [start_phase + start_frequency * n + 0.5 * rate * n * n for n in range(count)]


def integrate_frequency(frequencies, start_phase=0.0):
    """Phase in cycles of a fringe whose frequency (cycles per sample) is given per sample."""
    phases = [start_phase]
    for frequency in frequencies[:-1]:
        phases.append(phases[-1] + frequency)
    return phases


def frequency_dip(count, frequency, lowest, start, width):
    """Constant frequency with one raised-cosine dip down to lowest."""
    values = []
    for n in range(count):
        if start <= n < start + width:
            depth = 0.5 * (1.0 - math.cos(2.0 * math.pi * (n - start) / width))
            values.append(frequency - (frequency - lowest) * depth)
        else:
            values.append(frequency)
    return values


def fringe(phases, amplitude, noise_rms, generator):
    """ADC codes of a cosine fringe with Gaussian noise."""
    return [clip12(round(amplitude * math.cos(2 * math.pi * phase) + generator.gauss(0.0, noise_rms)))
            for phase in phases]


def band_limited(count, generator, peak, lowest=0.002, highest=0.04, tones=4):
    """Sum of a few tones below highest (cycles per sample), scaled to the given peak code."""
    frequencies = [generator.uniform(lowest, highest) for _ in range(tones)]
    offsets = [generator.uniform(0.0, 1.0) for _ in range(tones)]
    amplitudes = [generator.uniform(0.5, 1.0) for _ in range(tones)]
    raw = [sum(a * math.sin(2 * math.pi * (f * n + o)) for a, f, o in zip(amplitudes, frequencies, offsets))
           for n in range(count)]
    scale = peak / max(abs(value) for value in raw)
    return [clip12(round(value * scale)) for value in raw]


def make_generator(seed):
    return random.Random(seed)
