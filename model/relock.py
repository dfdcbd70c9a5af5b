"""Timing loop relock cases"""

import argparse
import os
import sys

# Put the checkout first, so that model/signal.py does not hide the standard signal module
sys.path[0] = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

from model import coefficients
from model import leeboard_tr_model as model
from model import signal as source

BOUND = 4000
WINDOW = 500
HOLD = 2000
LIMIT = 0.1
STEP_LIMIT = 0.05
WAKE_EDGE = 20
PHASES = np.arange(0.0, 1.0, 0.125)
ONE = model.ONE


class Instance:
    """One model instance with its own polarization and a record of its strobe sets."""

    taps = model.TAPS

    def __init__(self, name, profile, partner, signal, gains, taps=None):
        self.name = name
        self.signal = signal
        self.profile = profile
        self.partner = partner
        if taps is not None:
            self.taps = taps
        self.model = model.LeeboardTR(gains, self.taps)
        self.load()
        self.cycles = []
        self.errors = []
        self.lanes = []
        self.starts = []
        self.wake = 0
        self.sleep = 0
        self.reset = 0

    def load(self):
        writes = model.coefficient_accesses(coefficients.table_words(self.taps), self.taps)
        writes.append(("CONTROL", self.profile | (0x2 if self.partner else 0)))
        self.pending = writes

    def record(self, n):
        strobes = self.model.strobes
        if not strobes.valid:
            return
        errors = []
        for k in range(model.LANES):
            if (strobes.carried >> k) & 1:
                position = 16 * (n - 1) + strobes.positions[k] / ONE
                phase = self.signal.symbol_phase(position) - 0.8 * strobes.lane_count(k)
                errors.append(phase)
        mean = np.angle(np.mean(np.exp(2j * np.pi * np.array(errors)))) / (2 * np.pi)
        self.cycles.append(n)
        self.errors.append(mean)
        self.lanes.append(len(errors))
        self.starts.append(strobes.positions[0] / ONE)

    def inputs(self, n):
        adc_i, adc_q = self.signal.word(n)
        return {
            "adc_i": adc_i,
            "adc_q": adc_q,
            "sched_wake_req": 1 if self.wake > 0 else 0,
            "sched_sleep_req": 1 if self.sleep > 0 else 0,
            "rst": 1 if self.reset > 0 else 0,
        }


def run(instances, first, last, hook=None):
    outputs = [instance.model.outputs() for instance in instances]
    for n in range(first, last):
        if hook:
            hook(n)
        inputs = [instance.inputs(n) for instance in instances]
        if len(instances) == 2:
            for me, other in ((0, 1), (1, 0)):
                inputs[me]["partner_in_error"] = outputs[other]["partner_out_error"]
                inputs[me]["partner_in_valid"] = outputs[other]["partner_out_valid"]
        for i, instance in enumerate(instances):
            writes = instance.pending
            instance.pending = []
            outputs[i] = instance.model.step(inputs[i], writes)
            instance.record(n)
            instance.wake = max(0, instance.wake - 1)
            instance.sleep = max(0, instance.sleep - 1)
            instance.reset = max(0, instance.reset - 1)


def window_rms(errors):
    errors = np.asarray(errors)
    if errors.size < WINDOW:
        return np.array([])
    squares = np.concatenate([[0.0], np.cumsum(errors ** 2)])
    return np.sqrt((squares[WINDOW:] - squares[:-WINDOW]) / WINDOW)


def lock_time(instance, start):
    """Cycles from start to the first 500-set window that begins 2,000 sets within the bound.

    Returns the lock time, or None, and the RMS over all sets after it.
    """
    cycles = np.array(instance.cycles)
    errors = np.array(instance.errors)
    select = cycles >= start
    cycles = cycles[select]
    errors = errors[select]
    inside = window_rms(errors) < LIMIT
    span = HOLD - WINDOW + 1
    if inside.size < span:
        return None, float("nan")
    held = np.convolve(inside, np.ones(span, dtype=int), mode="valid") == span
    hits = np.nonzero(held)[0]
    if not hits.size:
        return None, float(np.sqrt(np.mean(errors[-HOLD:] ** 2)))
    first = hits[0]
    return int(cycles[first] - start), float(np.sqrt(np.mean(errors[first:] ** 2)))


def solo(profile, phase, ppm, gains, cycles, seed, taps=None):
    samples_per_symbol = 2 if profile == 0 else 4
    signal = source.Signal(WAKE_EDGE + cycles + 16, samples_per_symbol, 0.2, phase, ppm, seed=seed)
    instance = Instance("X", profile, False, signal, gains, taps)
    instance.wake = 6
    run([instance], 0, WAKE_EDGE)
    instance.wake = 6
    run([instance], WAKE_EDGE, WAKE_EDGE + cycles)
    return instance


def pair(profile, phase, ppm, gains, cycles, seed):
    samples_per_symbol = 2 if profile == 0 else 4
    length = WAKE_EDGE + cycles + 16
    first = Instance("X", profile, True, source.Signal(length, samples_per_symbol, 0.2, phase, ppm, seed=seed), gains)
    second = Instance("Y", profile, True, source.Signal(length, samples_per_symbol, 0.2, phase, ppm, seed=seed + 1000), gains)
    run([first, second], 0, WAKE_EDGE)
    first.wake = second.wake = 6
    run([first, second], WAKE_EDGE, WAKE_EDGE + cycles)
    return first, second


def report(label, results):
    times = [t if t is not None else 10 ** 9 for t, _ in results]
    held = max(h for _, h in results)
    worst = max(times)
    verdict = "PASS" if worst <= BOUND else "FAIL"
    shown = "never" if worst >= 10 ** 9 else "%d" % worst
    print("  %-34s relock worst %6s  median %5d  RMS after lock worst %.3f  %s" % (label, shown, int(np.median(times)), held, verdict), flush=True)
    return verdict == "PASS"


# Relock of one instance at each rate
def case_relock(profile, gains, cycles):
    rate = "9 GBd" if profile == 0 else "4.5 GBd"
    print("relock at %s, one instance, %d initial phases" % (rate, len(PHASES)), flush=True)
    passed = True
    nine = 0
    for ppm in (-20, 0, 20):
        results = []
        for j, phase in enumerate(PHASES):
            instance = solo(profile, phase, ppm, gains, cycles, 10 + j)
            results.append(lock_time(instance, WAKE_EDGE))
            if profile == 0 and ppm == 20:
                nine += sum(1 for lanes in instance.lanes if lanes == 9)
            if instance.model.drops:
                print("  dropped strobes: %d" % instance.model.drops)
                passed = False
        passed &= report("%+d ppm" % ppm, results)
    if profile == 0:
        verdict = "PASS" if nine > 0 else "FAIL"
        print("  nine-lane sets at +20 ppm over all phases: %d  %s" % (nine, verdict), flush=True)
        passed &= nine > 0
    return passed


# Two instances waking together
def case_common(profile, gains, cycles):
    rate = "9 GBd" if profile == 0 else "4.5 GBd"
    print("common mode at %s, X and Y wake together with PARTNER_EN set" % rate, flush=True)
    passed = True
    for ppm in (-20, 20):
        results = []
        for j, phase in enumerate(PHASES[::2]):
            first, second = pair(profile, phase, ppm, gains, cycles, 30 + j)
            results.append(lock_time(first, WAKE_EDGE))
            results.append(lock_time(second, WAKE_EDGE))
        passed &= report("%+d ppm, X and Y" % ppm, results)
    return passed


# One-sided partner reset
def state_of(instance):
    tr = instance.model
    return tr.pointer, tr.count, tr.integrator


def shared_state(first, second, follower, start, stop):
    """Run two partners through a common wake.

    Returns the follower's exchange (integrator taken, partner shift, count
    shift), the edge of the first valid set, and the edges after it whose
    pointer, count or integrator differ between the two.
    """
    differing = []
    seen_valid = []
    taken = []

    def check(n):
        tr = follower.model
        if tr.state == model.WAKING and tr.timer == model.SHIFT_CYCLE:
            taken.append((tr.took_pitch, tr.shift, tr.count_shift))
        if n == start:
            return
        if not seen_valid and first.model.strobes.valid and second.model.strobes.valid:
            seen_valid.append(n - 1)
        if seen_valid and state_of(first) != state_of(second):
            differing.append(n - 1)

    run([first, second], start, stop, hook=check)
    check(stop)
    return (taken[0] if taken else None), (seen_valid[0] if seen_valid else None), differing


def partner_reset(profile, gains, cycles, phase):
    samples_per_symbol = 2 if profile == 0 else 4
    reset_edge = WAKE_EDGE + 4000
    sleep_edge = reset_edge + 40
    wake_edge = sleep_edge + 60
    length = wake_edge + cycles + 16
    first = Instance("X", profile, True, source.Signal(length, samples_per_symbol, 0.2, phase, 20, seed=51), gains)
    second = Instance("Y", profile, True, source.Signal(length, samples_per_symbol, 0.2, phase, 20, seed=52), gains)
    run([first, second], 0, WAKE_EDGE)
    first.wake = second.wake = 6
    run([first, second], WAKE_EDGE, reset_edge)
    second.reset = 16
    run([first, second], reset_edge, reset_edge + 16)
    second.load()
    run([first, second], reset_edge + 16, sleep_edge)
    first.sleep = 6
    run([first, second], sleep_edge, wake_edge)
    before = (state_of(first), state_of(second), first.model.trained, second.model.trained)
    first.wake = second.wake = 6
    taken, first_valid, differing = shared_state(first, second, second, wake_edge, length - 16)
    return {
        "before": before,
        "taken": taken,
        "first_valid": first_valid,
        "differing": differing,
        "second": lock_time(second, wake_edge),
        "first": lock_time(first, wake_edge),
        "wake_edge": wake_edge,
    }


def case_partner_reset(profile, gains, cycles):
    rate = "9 GBd" if profile == 0 else "4.5 GBd"
    print("one-sided reset at %s, +20 ppm: Y reset for 16 cycles while X runs, X sleeps, both wake at one edge" % rate, flush=True)
    second_results = []
    first_results = []
    passed = True
    for phase in (0.1, 0.3, 0.5, 0.7, 0.9):
        result = partner_reset(profile, gains, cycles, phase)
        second_results.append(result["second"])
        first_results.append(result["first"])
        (x_state, y_state, x_trained, y_trained) = result["before"]
        took, shift, count_shift = result["taken"] or (False, 0, 0)
        edges = len(result["differing"])
        print("  signal phase %.1f: before the wake X p %+.4f count %d h 0x%06x trained %d, Y p %+.4f count %d h 0x%06x trained %d"
              % (phase, x_state[0] / ONE, x_state[1], x_state[2] >> 8, x_trained, y_state[0] / ONE, y_state[1], y_state[2] >> 8, y_trained))
        print("    Y took X's integrator %s, partner shift %+.4f sample, count shift %d, first valid set at wake + %s, edges with X and Y apart after it %d"
              % ("yes" if took else "no", shift / ONE, count_shift,
                 "none" if result["first_valid"] is None else result["first_valid"] - result["wake_edge"], edges), flush=True)
        passed &= took and result["first_valid"] is not None and edges == 0
    held = report("Y relock after the common wake", second_results) & report("X through the common wake", first_results)
    print("  X and Y hold one pointer, count and integrator from the first valid set on: %s" % ("PASS" if passed else "FAIL"), flush=True)
    return passed and held


# Sleep gap with renormalization
def case_sleep_gap(gains):
    print("sleep gap at 9 GBd, -20 ppm: backlog before sleep, renormalization, wake", flush=True)
    burst = 4000
    gap = 500
    sleep_edge = WAKE_EDGE + burst
    wake_edge = sleep_edge + 17 + gap
    length = wake_edge + 2000
    instance = Instance("X", 0, False, source.Signal(length + 16, 2, 0.2, 0.3, -20, seed=61), gains)
    instance.wake = 6
    run([instance], 0, sleep_edge)
    before = instance.model.pointer / ONE
    count_before = len(instance.cycles)
    instance.sleep = 6
    skipped = []
    run([instance], sleep_edge, wake_edge, hook=lambda n: skipped.append(instance.model.strobes.skipped))
    asleep = instance.model.pointer / ONE
    instance.wake = 6
    run([instance], wake_edge, length)

    last = np.array(instance.errors[count_before - 500:count_before])
    after = np.array([e for n, e in zip(instance.cycles, instance.errors) if n >= wake_edge])
    first_sets = after[:20]
    step = float(np.mean(first_sets) - np.mean(last[-100:]))
    rms_after = window_rms(after)[0]
    print("  pointer at the sleep request %+.4f, before the wake %+.4f, skipped strobes in the gap %d" % (before, asleep, sum(skipped)))
    print("  mean error last 100 sets before sleep %+.4f, first 20 sets after wake %+.4f, step %+.4f symbol" % (np.mean(last[-100:]), np.mean(first_sets), step))
    print("  RMS over the first 500 sets after wake %.3f, drops %d" % (rms_after, instance.model.drops))
    passed = before < 0 and 0 <= asleep < 1.65 and sum(skipped) > 0 and abs(step) < STEP_LIMIT and rms_after < LIMIT
    print("  %s" % ("PASS" if passed else "FAIL"), flush=True)
    return passed


# Two partners that fall asleep one spacing apart
def case_wake_exchange(gains):
    print("wake exchange at 9 GBd: X at p = +0.001 and Y at p = -0.001 when they fall asleep, both wake at one edge", flush=True)
    passed = True
    for partner in (True, False):
        signal = source.Signal(400, 2, 0.2, 0.0, 0, seed=71)
        first = Instance("X", 0, partner, signal, gains)
        second = Instance("Y", 0, partner, signal, gains)
        run([first, second], 0, 2)
        for instance, pointer in ((first, 0.001), (second, -0.001)):
            instance.model.pointer = int(round(pointer * ONE))
            instance.model.count = 0
        run([first, second], 2, 22)
        asleep = (first.model.pointer / ONE, second.model.pointer / ONE)
        first.wake = second.wake = 6
        taken, first_valid, differing = shared_state(first, second, first, 22, 200)

        x_sets = dict(zip(first.cycles, first.starts))
        offsets = [abs(start - x_sets[n]) for n, start in zip(second.cycles, second.starts) if n in x_sets]
        lanes_first = (first.lanes[0], second.lanes[0])
        worst = max(offsets)
        _, shift, count_shift = taken
        label = "PARTNER_EN set" if partner else "PARTNER_EN clear"
        print("  %s: pointers asleep X %.4f Y %.4f, X partner shift %+.4f sample and count shift %d, first set lanes X %d Y %d,"
              " worst lane-0 offset %.4f sample, first valid set at wake + %d, edges apart after it %d"
              % (label, asleep[0], asleep[1], shift / ONE, count_shift, lanes_first[0], lanes_first[1], worst,
                 first_valid - 22, len(differing)))
        if partner:
            passed &= worst == 0 and not differing and first_valid is not None and shift < 0
        else:
            passed &= worst > 1.5 and shift == 0
    print("  %s" % ("PASS" if passed else "FAIL"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="run the timing loop relock cases")
    parser.add_argument("--cycles", type=int, default=6200)
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--gains", help="KP0,KI0,KP1,KI1 in place of the reset values")
    parser.add_argument("--taps", type=int, default=model.TAPS, choices=model.SUPPORTED_TAPS, help="taps per lane filter")
    arguments = parser.parse_args()
    Instance.taps = arguments.taps

    gains = model.GAIN_RESET
    if arguments.gains:
        values = [int(x) for x in arguments.gains.split(",")]
        gains = ((values[0], values[1]), (values[2], values[3]))
    print("%d taps, gains: profile 0 KP %d KI %d, profile 1 KP %d KI %d" % ((arguments.taps,) + gains[0] + gains[1]))
    print("lock: strobe phase within %.2f symbol RMS over every %d-set window of the next %d sets, bound %d cycles from the wake"
          % (LIMIT, WINDOW, HOLD, BOUND), flush=True)
    cases = {
        "relock0": lambda: case_relock(0, gains, arguments.cycles),
        "relock1": lambda: case_relock(1, gains, arguments.cycles),
        "common0": lambda: case_common(0, gains, arguments.cycles),
        "common1": lambda: case_common(1, gains, arguments.cycles),
        "reset0": lambda: case_partner_reset(0, gains, arguments.cycles),
        "reset1": lambda: case_partner_reset(1, gains, arguments.cycles),
        "sleep": lambda: case_sleep_gap(gains),
        "align": lambda: case_wake_exchange(gains),
    }
    failed = []
    for name, case in cases.items():
        if arguments.case and name not in arguments.case:
            continue
        if not case():
            failed.append(name)
    print("RELOCK %s%s" % ("FAIL: " if failed else "PASS", " ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
