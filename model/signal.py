"""Test signal for the timing loop"""

import numpy as np

WORD_SAMPLES = 16
PULSE_SPAN = 16
ADC_MIN = -32
ADC_MAX = 31


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    return np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), pulse)


class Signal:
    """One polarization: symbols, pulse, timing and quantized ADC words.

    Symbol k is centred at sample position sps * (1 + ppm * 1e-6) * (k + offset).
    A positive ppm means the ADC samples fast against the symbols, so the
    settled pitch lies above 1.6 samples and some cycles carry nine lanes.
    """

    def __init__(self, cycles, samples_per_symbol=2, rolloff=0.2, offset=0.0, ppm=0.0,
                 modulation="qpsk", snr_db=None, peak_quantile=0.999, seed=1):
        self.samples_per_symbol = samples_per_symbol
        self.rolloff = rolloff
        self.offset = offset
        self.ppm = ppm
        self.stretch = samples_per_symbol * (1.0 + ppm * 1e-6)
        generator = np.random.default_rng(seed)

        # Draw symbols
        count = int(cycles * WORD_SAMPLES / self.stretch) + 2 * PULSE_SPAN + 4
        if modulation == "qpsk":
            levels = np.array([-1.0, 1.0])
        elif modulation == "16qam":
            levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(5.0)
        else:
            raise ValueError("unknown modulation %s" % modulation)
        self.symbols = (generator.choice(levels, count) + 1j * generator.choice(levels, count))
        self.first_symbol = -PULSE_SPAN

        # Shape and sample
        positions = np.arange(cycles * WORD_SAMPLES)
        phase = self.symbol_phase(positions)
        nearest = np.floor(phase).astype(int)
        waveform = np.zeros(positions.size, dtype=complex)
        for shift in range(-PULSE_SPAN, PULSE_SPAN + 1):
            index = nearest + shift
            weight = raised_cosine(phase - index, rolloff)
            waveform += weight * self.symbols[index - self.first_symbol]

        # Add noise
        if snr_db is not None:
            power = np.mean(np.abs(waveform) ** 2)
            sigma = np.sqrt(power / 2.0 * 10.0 ** (-snr_db / 10.0))
            waveform += sigma * (generator.standard_normal(waveform.size) + 1j * generator.standard_normal(waveform.size))

        # Scale and quantize to 6 bits
        peak = np.quantile(np.abs(np.concatenate([waveform.real, waveform.imag])), peak_quantile)
        self.scale = (ADC_MAX + 0.5) / peak
        real = np.round(waveform.real * self.scale)
        imag = np.round(waveform.imag * self.scale)
        self.clipped = float(np.mean((real < ADC_MIN) | (real > ADC_MAX) | (imag < ADC_MIN) | (imag > ADC_MAX)))
        self.i = np.clip(real, ADC_MIN, ADC_MAX).astype(int).reshape(cycles, WORD_SAMPLES)
        self.q = np.clip(imag, ADC_MIN, ADC_MAX).astype(int).reshape(cycles, WORD_SAMPLES)
        self.rms = float(np.sqrt(np.mean(np.concatenate([self.i.ravel(), self.q.ravel()]) ** 2.0)))

    def symbol_phase(self, position):
        return np.asarray(position, dtype=float) / self.stretch - self.offset

    def word(self, cycle):
        return [int(x) for x in self.i[cycle]], [int(x) for x in self.q[cycle]]
