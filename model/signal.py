# Interleaved ADC stimulus

import numpy as np

RAIL_RATE = 240e6
FULL_SCALE = 512
PULSE_SPAN = 8


def root_raised_cosine(t, roll_off):
    # Evaluate the unit-energy pulse at t in symbol periods.
    t = np.asarray(t, dtype=float)
    pulse = np.empty_like(t)
    beta = roll_off

    centre = np.isclose(t, 0.0)
    edge = np.isclose(np.abs(t), 1.0 / (4.0 * beta))
    other = ~(centre | edge)

    pulse[centre] = 1.0 - beta + 4.0 * beta / np.pi

    edge_value = (beta / np.sqrt(2.0)) * (
        (1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * beta))
        + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * beta)))
    pulse[edge] = edge_value

    x = t[other]
    numerator = (np.sin(np.pi * x * (1.0 - beta))
                 + 4.0 * beta * x * np.cos(np.pi * x * (1.0 + beta)))
    denominator = np.pi * x * (1.0 - (4.0 * beta * x) ** 2)
    pulse[other] = numerator / denominator
    return pulse


def constellation(modulation):
    if modulation == "qpsk":
        return np.exp(1j * (np.pi / 4.0 + np.pi / 2.0 * np.arange(4)))
    if modulation == "8psk":
        return np.exp(1j * (np.pi / 4.0 * np.arange(8)))
    raise ValueError(f"unknown modulation {modulation}")


class InterleavedAdc:
    """Band-limited symbols sampled by a two-way interleaved I/Q ADC.

    Lane k (I even, I odd, Q even, Q odd) is one sub-converter. offset is in
    LSB, gain is the relative gain error and skew holds the timing error of
    the I odd and Q odd sub-converters in rail sample periods (positive is
    late). backoff_db is the rail RMS below full scale.
    """

    def __init__(self, seed, symbol_rate=100e6, ppm=0.0, modulation="qpsk",
                 roll_off=0.2, offset=(0.0, 0.0, 0.0, 0.0),
                 gain=(0.0, 0.0, 0.0, 0.0), skew=(0.0, 0.0), backoff_db=12.0,
                 snr_db=30.0):
        self.generator = np.random.default_rng(seed)
        self.rate = symbol_rate * (1.0 + ppm * 1e-6)
        self.start = self.generator.uniform(0.0, 1.0)
        self.points = constellation(modulation)
        self.roll_off = roll_off
        self.offset = np.asarray(offset, dtype=float)
        self.gain = np.asarray(gain, dtype=float)
        self.skew = tuple(skew)
        self.backoff_db = backoff_db
        self.snr_db = snr_db

    def instant(self, rail_position):
        # Convert a rail sample position into symbol periods.
        return np.asarray(rail_position) / RAIL_RATE * self.rate + self.start

    def symbol_error(self, rail_position):
        # Give the distance of a rail position from the nearest symbol centre.
        instant = self.instant(rail_position)
        return instant - np.round(instant)

    def samples(self, cycles):
        """Return the four sub-converter streams as 10-bit codes, shape (4, cycles)."""

        # sampling instants of every lane
        cycle = np.arange(cycles)
        positions = []
        for lane in range(4):
            delay = self.skew[lane // 2] if lane % 2 else 0.0
            positions.append(2 * cycle + (lane % 2) + delay)
        instants = self.instant(np.array(positions))

        # draw symbols over the span of every instant
        first = int(np.floor(instants.min())) - PULSE_SPAN
        last = int(np.floor(instants.max())) + PULSE_SPAN + 1
        choice = self.generator.integers(0, len(self.points), last - first + 1)
        symbols = self.points[choice]

        # filter the symbols at every instant
        base = np.floor(instants).astype(np.int64)
        taps = np.arange(-PULSE_SPAN + 1, PULSE_SPAN + 1)
        index = base[..., None] + taps
        pulse = root_raised_cosine(instants[..., None] - index, self.roll_off)
        waveform = np.sum(symbols[index - first] * pulse, axis=-1)

        # pick the rail of each lane
        is_i = (np.arange(4) < 2)[:, None]
        rails = np.where(is_i, waveform.real, waveform.imag)

        # scale to the backoff below full scale
        rail_rms = np.sqrt(np.mean(np.abs(self.points) ** 2) / 2.0)
        amplitude = FULL_SCALE * 10.0 ** (-self.backoff_db / 20.0) / rail_rms
        analog = amplitude * rails

        # add thermal noise
        noise_rms = FULL_SCALE * 10.0 ** (-(self.backoff_db + self.snr_db) / 20.0)
        analog = analog + self.generator.normal(0.0, noise_rms, analog.shape)

        # apply each sub-converter's own errors
        analog = analog * (1.0 + self.gain[:, None]) + self.offset[:, None]

        # quantize to 10-bit two's complement
        codes = np.clip(np.round(analog), -FULL_SCALE, FULL_SCALE - 1)
        return codes.astype(np.int64)


def to_words(samples):
    return np.asarray(samples, dtype=np.int64) & 0x3FF

