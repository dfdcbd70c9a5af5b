"""Interpolator coefficient tables"""

import argparse
import functools
import itertools
import os
import sys

import numpy as np

PHASES = 128
TAPS = 3
UNITY = 64
SAMPLES_PER_SYMBOL = (2, 4)
DESIGN_ROLLOFF = 0.2
NOISE_FLOOR_DB = -35.0
SUBPHASES = 8
SUPPORTED_TAPS = (3, 4, 6)
CASES_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HEX_PATH = os.path.join(CASES_PATH, "coefficients.hex")
HEX6_PATH = os.path.join(CASES_PATH, "coefficients6.hex")
REGENERATE6 = "python3 -m model.coefficients --taps 6 --out tests/cases/coefficients6.hex"


def tap_offsets(taps=TAPS):
    return np.arange(taps) - ((taps + 1) // 2 - 1)


def raised_cosine_spectrum(f, rolloff):
    f = np.abs(f)
    edge_low = (1.0 - rolloff) / 2.0
    edge_high = (1.0 + rolloff) / 2.0
    spectrum = np.where(f <= edge_low, 1.0, 0.0)
    band = (f > edge_low) & (f < edge_high)
    spectrum = np.where(band, 0.5 * (1.0 + np.cos(np.pi / rolloff * (f - edge_low))), spectrum)
    return spectrum


def signal_autocorrelation(lags, samples_per_symbol, rolloff):
    # Integrate the squared raised-cosine spectrum, since the pulse is full raised cosine
    f = np.linspace(0.0, (1.0 + rolloff) / 2.0, 4001)
    density = raised_cosine_spectrum(f, rolloff) ** 2
    lags = np.asarray(lags, dtype=float)
    kernel = np.cos(2.0 * np.pi * np.outer(lags / samples_per_symbol, f))
    return np.trapezoid(kernel * density, f, axis=1)


def phase_points(phase):
    # Spread points over the phase's bin, since the address truncates the fraction
    return (phase + (np.arange(SUBPHASES) + 0.5) / SUBPHASES) / PHASES


class Design:
    """Normal equations of the least-squares interpolator for one profile."""

    def __init__(self, profile, taps=TAPS, rolloff=DESIGN_ROLLOFF, noise_floor_db=NOISE_FLOOR_DB):
        self.samples_per_symbol = SAMPLES_PER_SYMBOL[profile]
        self.rolloff = rolloff
        self.offsets = tap_offsets(taps)
        lags = self.offsets[:, None] - self.offsets[None, :]
        self.power = signal_autocorrelation([0.0], self.samples_per_symbol, rolloff)[0]
        self.signal_matrix = signal_autocorrelation(lags.ravel(), self.samples_per_symbol, rolloff).reshape(taps, taps)
        self.matrix = self.signal_matrix + np.eye(taps) * self.power * 10.0 ** (noise_floor_db / 10.0)

    def target(self, mu):
        return signal_autocorrelation(mu - self.offsets, self.samples_per_symbol, self.rolloff)

    def bin_target(self, phase):
        return np.mean([self.target(mu) for mu in phase_points(phase)], axis=0)

    def cost(self, taps, target):
        return float(taps @ self.matrix @ taps - 2.0 * taps @ target)

    def solve(self, phase):
        # Minimize the error over the bin with the taps summing to one
        target = self.bin_target(phase)
        free = np.linalg.solve(self.matrix, target)
        ones = np.linalg.solve(self.matrix, np.ones(len(self.offsets)))
        return free - (free.sum() - 1.0) / ones.sum() * ones

    def quantize(self, phase, taps):
        # Search the integer taps near the rounded ones for the least cost at a sum of 64
        target = self.bin_target(phase) * UNITY
        rounded = np.round(np.asarray(taps) * UNITY).astype(int)
        last = int(np.argmax(np.abs(rounded)))
        others = [i for i in range(len(rounded)) if i != last]
        best = None
        for steps in itertools.product((-1, 0, 1), repeat=len(others)):
            trial = rounded.copy()
            for i, step in zip(others, steps):
                trial[i] += step
            trial[last] = UNITY - (trial.sum() - trial[last])
            cost = self.cost(trial.astype(float), target)
            if best is None or cost < best[0]:
                best = (cost, trial)
        result = [int(c) for c in best[1]]
        if sum(result) != UNITY or min(result) < -128 or max(result) > 127:
            raise ValueError("coefficient out of range: %s" % result)
        return result

    def error(self, phase, taps):
        # Mean squared interpolation error over the bin, relative to the signal power
        taps = np.asarray(taps, dtype=float) / UNITY
        values = [self.power - 2.0 * taps @ self.target(mu) + taps @ self.signal_matrix @ taps for mu in phase_points(phase)]
        return float(np.mean(values)) / self.power


def lagrange_taps(mu, taps=TAPS):
    offsets = tap_offsets(taps)
    result = np.ones(taps)
    for i, node in enumerate(offsets):
        for other in offsets:
            if other != node:
                result[i] *= (mu - other) / (node - other)
    return result


@functools.lru_cache(maxsize=None)
def derived_table(profile, taps):
    design = Design(profile, taps)
    return tuple(tuple(design.quantize(phase, design.solve(phase))) for phase in range(PHASES))


def profile_table(profile, taps=TAPS):
    return [list(phase_taps) for phase_taps in derived_table(profile, taps)]


def lagrange_table(profile, taps=TAPS):
    design = Design(profile, taps)
    return [design.quantize(phase, lagrange_taps((phase + 0.5) / PHASES, taps)) for phase in range(PHASES)]


def pack(taps):
    word = 0
    for i, c in enumerate(taps):
        word |= (c & 0xFF) << (8 * i)
    return word


def unpack(word, taps=TAPS):
    result = []
    for i in range(taps):
        byte = (word >> (8 * i)) & 0xFF
        result.append(byte - 256 if byte & 0x80 else byte)
    return result


def table_words(taps=TAPS):
    return [pack(phase_taps) for profile in (0, 1) for phase_taps in profile_table(profile, taps)]


def word_digits(taps=TAPS):
    return 8 if taps <= 4 else 12


def hex_header(taps=TAPS):
    # Keep the three- and four-tap header as released, so their files stay byte for byte
    if taps <= 4:
        return "// generated by model/coefficients.py: %d taps, {profile, phase} order, tap i in bits 8i+7:8i\n" % taps
    return ("// generated by model/coefficients.py (%s): %d taps, {profile, phase} order, tap i in bits 8i+7:8i\n"
            % (REGENERATE6, taps))


def default_hex_path(taps=TAPS):
    return HEX6_PATH if taps == 6 else HEX_PATH


def write_hex(path, taps=TAPS):
    words = table_words(taps)
    with open(path, "w") as handle:
        handle.write(hex_header(taps))
        for word in words:
            handle.write("%0*x\n" % (word_digits(taps), word))
    return words


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(int(line, 16))
    if len(words) != 2 * PHASES:
        raise ValueError("%s holds %d words, expected %d" % (path, len(words), 2 * PHASES))
    return words


def check_hex(path, taps=TAPS):
    """Read a table file and check its header, digits, word count, widths and tap sums."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] + "\n" != hex_header(taps):
        raise ValueError("%s: header is not the %d-tap generator line" % (path, taps))
    words = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != word_digits(taps) or any(c not in "0123456789abcdef" for c in line):
            raise ValueError("%s line %d: expected %d lowercase hex digits, got %r" % (path, number, word_digits(taps), line))
        word = int(line, 16)
        if word >> (8 * taps):
            raise ValueError("%s line %d: bits above tap %d are set" % (path, number, taps - 1))
        if sum(unpack(word, taps)) != UNITY:
            raise ValueError("%s line %d: taps sum to %d, not %d" % (path, number, sum(unpack(word, taps)), UNITY))
        words.append(word)
    if len(words) != 2 * PHASES:
        raise ValueError("%s holds %d words, expected %d" % (path, len(words), 2 * PHASES))
    return words


def table_error(profile, table, taps=TAPS):
    design = Design(profile, taps)
    errors = np.array([design.error(phase, phase_taps) for phase, phase_taps in enumerate(table)])
    return 10.0 * np.log10(errors.mean()), 10.0 * np.log10(errors.max()), int(np.argmax(errors))


def passband_error(profile, table, taps=TAPS, rolloff=DESIGN_ROLLOFF):
    # Measure the worst in-band gain error of a quantized table
    band_edge = (1.0 + rolloff) / 2.0 / SAMPLES_PER_SYMBOL[profile]
    f = np.linspace(0.0, band_edge, 200)
    offsets = tap_offsets(taps)
    worst = 0.0
    for phase, phase_taps in enumerate(table):
        for mu in phase_points(phase):
            response = np.exp(-2j * np.pi * np.outer(f, offsets - mu)) @ (np.array(phase_taps) / UNITY)
            worst = max(worst, float(np.max(np.abs(response - 1.0))))
    return worst


def main():
    parser = argparse.ArgumentParser(description="derive the coefficient tables of both profiles")
    parser.add_argument("--out", "--output", dest="output", default=None, help="hex file to write")
    parser.add_argument("--taps", type=int, default=TAPS, choices=SUPPORTED_TAPS, help="taps per lane filter")
    parser.add_argument("--check", metavar="HEX", help="compare a table file with the generator and write nothing")
    arguments = parser.parse_args()
    taps = arguments.taps
    if arguments.output is None:
        arguments.output = default_hex_path(taps)

    # Check an existing file
    if arguments.check:
        print("checking %s against the %d-tap generator" % (arguments.check, taps), flush=True)
        try:
            words = check_hex(arguments.check, taps)
        except (OSError, ValueError) as exception:
            print("FAIL: %s" % exception)
            return 1
        wrong = [n for n, (word, expected) in enumerate(zip(words, table_words(taps))) if word != expected]
        if wrong:
            print("FAIL: %d words differ from the generator, the first at index %d" % (len(wrong), wrong[0]))
            return 1
        print("PASS: %d words match" % len(words))
        return 0

    # Derive and write
    print("deriving %d-tap least-squares tables, roll-off %.2f, noise floor %.0f dB, sum %d per phase"
          % (taps, DESIGN_ROLLOFF, NOISE_FLOOR_DB, UNITY), flush=True)
    words = write_hex(arguments.output, taps)
    print("wrote %d words to %s" % (len(words), os.path.normpath(arguments.output)))

    # Report the interpolation error against the Lagrange interpolator of the same order
    for profile in (0, 1):
        table = profile_table(profile, taps)
        mean, worst, phase = table_error(profile, table, taps)
        print("profile %d, %d samples per symbol: error %.1f dB mean, %.1f dB worst (phase %d), in-band gain error %.3f worst"
              % (profile, SAMPLES_PER_SYMBOL[profile], mean, worst, phase, passband_error(profile, table, taps)))
        mean, worst, phase = table_error(profile, lagrange_table(profile, taps), taps)
        print("  Lagrange of the same order for comparison: %.1f dB mean, %.1f dB worst (phase %d)" % (mean, worst, phase))
    return 0


if __name__ == "__main__":
    sys.exit(main())
