"""Unit tests of the reference model"""

import copy
import math
import os
import sys
import tempfile

if __name__ == "__main__":
    sys.path[0] = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

from model import coefficients
from model import leeboard_tr_model as model

ONE = model.ONE
NOMINAL = model.INTEGRATOR_RESET >> 8


def loaded(profile=0):
    tr = model.LeeboardTR()
    writes = [("COEF", address, word) for address, word in enumerate(coefficients.table_words())]
    writes.append(("CONTROL", profile))
    tr.step({}, writes)
    return tr


def active(profile=0, pitch=NOMINAL, pointer=0):
    tr = loaded(profile)
    tr.state = model.ACTIVE
    tr.profile = profile
    tr.table_ok = True
    tr.candidate_pitch = pitch
    tr.pointer = pointer
    tr.count = 0
    return tr


def fraction(value):
    return int(round(value * ONE))


def wake(tr, edges, inputs=None):
    history = []
    for n in range(edges):
        step_inputs = dict(inputs or {})
        step_inputs["sched_wake_req"] = 1 if n < 6 else 0
        history.append(tr.step(step_inputs))
    return history


# NCO step
def test_ten_lanes():
    tr = active(pointer=fraction(0.5))
    strobes, pointer, count = tr.nco_step()
    assert strobes.carried == 0x3FF
    assert strobes.taken == 10
    assert pointer == fraction(0.5) + 10 * NOMINAL - 16 * ONE
    assert count == 0


def test_nine_lanes_at_high_pitch():
    pitch = fraction(1.65)
    tr = active(pitch=pitch, pointer=fraction(1.5))
    strobes, pointer, count = tr.nco_step()
    assert strobes.carried == 0x1FF
    assert strobes.taken == 9
    assert pointer == fraction(1.5) + 9 * pitch - 16 * ONE
    assert count == 4


def test_slow_profile_lanes():
    tr = active(profile=1, pointer=fraction(1.0))
    strobes, pointer, count = tr.nco_step()
    assert strobes.carried == 0b0101010101
    assert strobes.taken == 5
    assert [strobes.lane_count(k) for k in (0, 2, 4, 6, 8)] == [0, 1, 2, 3, 4]


def test_drop_threshold_ignores_qoffset():
    assert model.DROP_THRESHOLD == -(14 * ONE + 3 * ONE // 8)
    for qoffset in (0, 0x200, 0x1FF):
        for offset, dropped in ((0, False), (-1, True)):
            tr = active()
            tr.qoffset = qoffset
            tr.pointer = model.DROP_THRESHOLD - (10 * NOMINAL - 16 * ONE) + offset
            strobes, pointer, count = tr.nco_step()
            assert strobes.dropped == dropped, (qoffset, offset)
            assert not strobes.skipped
            assert strobes.carried == 0x3FF
            assert count == (1 if dropped else 0)
            assert pointer == tr.pointer + (11 if dropped else 10) * NOMINAL - 16 * ONE
            tr.step({})
            assert tr.drops == 0
            tr.step({})
            assert tr.drops == (1 if dropped else 0)
            assert tr.events == (model.EVENT_DROP if dropped else 0)


def test_renormalization_while_asleep():
    tr = loaded()
    tr.pointer = fraction(-5.0)
    tr.count = 0
    skipped = 0
    taken = 0
    for _ in range(8):
        tr.step({})
        skipped += tr.strobes.skipped
        taken += tr.strobes.taken
    assert skipped == 4
    assert 0 <= tr.pointer < NOMINAL
    assert tr.count == taken % 5
    assert taken == 8 * 10 + 4


def test_renormalization_in_every_step_not_valid():
    # Take c_10 half a sample below zero, above the drop threshold
    pointer = fraction(-0.5) - (10 * NOMINAL - 16 * ONE)
    cases = (
        (model.WAKING, True, True),
        (model.DRAIN, True, True),
        (model.ACTIVE, False, True),
        (model.ACTIVE, True, False),
    )
    for state, table_ok, skipped in cases:
        tr = active(pointer=pointer)
        tr.state = state
        tr.table_ok = table_ok
        strobes, next_pointer, count = tr.nco_step()
        assert strobes.skipped == skipped, (state, table_ok)
        assert not strobes.dropped
        assert strobes.valid == (not skipped)
        assert next_pointer == pointer + (11 if skipped else 10) * NOMINAL - 16 * ONE
        assert count == (1 if skipped else 0)

    # Bring a backlog into [0, s) within the 16 steps of DRAIN
    tr = active(pointer=fraction(-14.0))
    tr.step({"sched_sleep_req": 1})
    while tr.state != model.DRAIN:
        tr.step({})
    for _ in range(model.DRAIN_CYCLES):
        tr.step({})
    assert tr.state == model.ASLEEP
    assert 0 <= tr.pointer < NOMINAL


# Filter
def test_filter_rounding_and_saturation():
    tr = loaded()
    taps = model.TAPS
    tr.taps[0][0] = (0, 64) + (0,) * (taps - 2)
    tr.taps[0][1] = (0, 1) + (0,) * (taps - 2)
    tr.taps[0][2] = (127,) * taps
    tr.taps[0][3] = (-128,) * taps
    lanes = model.LaneRegisters()
    lanes.valid = 1
    cases = (
        (0, [0, 5], 5),
        (1, [0, 31], 0),
        (1, [0, 32], 1),
        (1, [0, -32], 0),
        (1, [0, -33], -1),
        (2, [31] * taps, 31),
        (3, [31] * taps, -32),
        (3, [-32] * taps, 31),
    )
    for address, samples, expected in cases:
        tr.window_i = [0] * 48
        tr.window_i[4:4 + len(samples)] = samples
        lanes.start_i = [4] + [0] * 9
        lanes.address_i = [address] + [0] * 9
        tr.lanes = lanes
        assert tr.filter_step().y_i[0] == expected, (address, samples)


def test_filter_reads_its_taps_only():
    tr = loaded()
    taps = model.TAPS
    tr.taps[0][5] = tuple(range(1, taps + 1))
    lanes = model.LaneRegisters()
    lanes.valid = 1
    lanes.start_i = [7] + [0] * 9
    lanes.address_i = [5] + [0] * 9
    tr.lanes = lanes
    tr.window_i = [0] * 48
    tr.window_i[7:7 + taps] = [64] * taps
    tr.window_i[6] = 31
    tr.window_i[7 + taps] = 31
    assert tr.filter_step().y_i[0] == taps * (taps + 1) // 2


def test_coefficient_word_upper_byte_unused():
    tr = model.LeeboardTR(taps=3)
    tr.step({}, [("COEF_SEL", 2), ("COEF", 9, 0x7F3F02FE)])
    assert tr.taps[2][9] == (-2, 2, 63)
    assert tr.sram[2][9] == 0x3F02FE
    tr = model.LeeboardTR(taps=4)
    tr.step({}, [("COEF_SEL", 2), ("COEF", 9, 0x7F3F02FE)])
    assert tr.taps[2][9] == (-2, 2, 63, 127)


def test_window_start_and_phase():
    tr = loaded()
    tr.strobes = model.StrobeSet()
    tr.strobes.valid = True
    tr.strobes.carried = 0x3FF
    tr.strobes.positions = [fraction(-15.0) + k * NOMINAL for k in range(10)]
    tr.qoffset = 0x200
    lanes = tr.phase_step()
    assert lanes.start_i[0] == 0
    assert lanes.start_q[0] == 0
    assert lanes.address_i[0] == 0
    assert lanes.address_q[0] == 64
    tr.strobes.positions = [fraction(15.99) + fraction(3.0) for _ in range(10)]
    lanes = tr.phase_step()
    assert lanes.start_i[9] == 31
    assert lanes.start_i[0] == 18


# Detector and loop filter
def test_detector_weights():
    expected = [int(round(64 * math.sin(2 * math.pi * 0.8 * c))) for c in range(5)]
    assert list(model.WEIGHTS) == expected


def test_detector_error():
    tr = loaded()
    sums = model.Samples()
    sums.valid = 0b10011
    sums.y_i = [3, -5, 0, 0, 31, 9, 9, 9, 9, 9]
    sums.y_q = [-4, 2, 0, 0, -32, 9, 9, 9, 9, 9]
    sums.counts = [1, 2, 0, 0, 4, 0, 0, 0, 0, 0]
    tr.sums = sums
    for _ in range(3):
        tr.step({})
    total = 25 * -61 + 29 * -38 + (31 * 31 + 32 * 32) * 61
    assert tr.error == (total >> 5, 1)
    tr.step({})
    assert tr.partner_out_valid == 1
    assert tr.partner_out_error == total >> 5


def test_detector_saturates():
    tr = loaded()
    sums = model.Samples()
    sums.valid = 0x3FF
    sums.y_i = [-32] * 10
    sums.y_q = [-32] * 10
    sums.counts = [4] * 10
    tr.sums = sums
    for _ in range(3):
        tr.step({})
    assert tr.error == (32767, 1)


def test_loop_filter_rounding_and_saturation():
    tr = loaded()
    tr.gain[0] = model.gain_word(7, 4)
    tr.loop_sum = (-9, 1)
    tr.step({})
    assert tr.dp == -2
    assert tr.integrator == model.INTEGRATOR_RESET - 1
    tr.step({})
    assert tr.dp == 0
    assert tr.candidate_dp == -2

    tr.gain[0] = model.gain_word(4, 0)
    tr.loop_sum = (-32768, 1)
    tr.step({})
    assert tr.dp == -32767
    tr.loop_sum = (32767, 1)
    tr.step({})
    assert tr.dp == 32767

    tr.gain[0] = model.gain_word(1, 1)
    tr.loop_sum = (98301, 1)
    tr.integrator = model.INTEGRATOR_MAX - 10
    tr.step({})
    assert tr.dp == model.DP_LIMIT
    assert tr.integrator == model.INTEGRATOR_MAX
    tr.loop_sum = (-98304, 1)
    tr.integrator = model.INTEGRATOR_MIN + 10
    tr.step({})
    assert tr.dp == -model.DP_LIMIT
    assert tr.integrator == model.INTEGRATOR_MIN

    tr.gain[0] = 0
    tr.loop_sum = (-98304, 1)
    tr.step({})
    assert tr.dp == 0
    assert tr.integrator == model.INTEGRATOR_MIN


# Each sum gives 3 e where both errors are e; a paired sum s + (s >> 1) rounds toward minus infinity
def test_partner_weight():
    cases = ((0x2, 1, True, 100, -30, 105), (0x2, 1, True, -101, 0, -152), (0x2, 1, False, 100, -30, 170),
             (0x2, 0, True, 100, -30, 300), (0x0, 1, True, 100, -30, 300), (0x0, 1, False, 100, -30, 300))
    for control, partner_valid, paired, own, partner, expected in cases:
        tr = loaded()
        tr.control = control
        tr.paired = paired
        tr.own_delayed = (own, 1)
        tr.partner_in_error = partner
        tr.partner_in_valid = partner_valid
        tr.step({})
        assert tr.loop_sum == (expected, 1), (control, partner_valid, paired, own)


# Partner exchange
NEVER = 1 << 30


def kind(word):
    return (word & 0xFFFF) >> 14


def content(word):
    return word & 0x3FFF


def joined(first, second, edges, first_wake=0, second_wake=0, signal=None):
    """Step two partners; each raises its wake request at the edge given. Return the states after every edge."""
    outputs = [first.outputs(), second.outputs()]
    history = []
    for n in range(edges):
        inputs = []
        for me, other, wake_edge in ((0, 1, first_wake), (1, 0, second_wake)):
            step_inputs = {
                "sched_wake_req": 1 if wake_edge <= n < wake_edge + 6 else 0,
                "partner_in_error": outputs[other]["partner_out_error"],
                "partner_in_valid": outputs[other]["partner_out_valid"],
            }
            if signal is not None:
                step_inputs["adc_i"], step_inputs["adc_q"] = signal[me].word(n)
            inputs.append(step_inputs)
        outputs = [first.step(inputs[0]), second.step(inputs[1])]
        history.append([dict(out, valid=tr.strobes.valid) for out, tr in zip(outputs, (first, second))])
    return history


def partner(pointer, integrator=model.INTEGRATOR_RESET, trained=False, count=0, control=0x2):
    tr = loaded()
    tr.control = control
    tr.pointer = pointer
    tr.count = count
    tr.integrator = integrator
    tr.candidate_pitch = integrator >> 8
    tr.trained = trained
    return tr


def test_state_words_by_wake_cycle():
    tr = partner(fraction(0.3), integrator=0x06990123, trained=True, count=2)
    tr.step({"sched_wake_req": 1})
    history = []
    for _ in range(20):
        out = tr.step({"sched_wake_req": 1})
        history.append((out["partner_out_error"], tr.pointer, tr.count))

    # history[i] holds the word registered at edge w+1+i, which ends wake cycle i-1
    words = {i - 1: word for i, (word, _, _) in enumerate(history)}
    pointer_cycle = history[6][1:]
    low = 0x990123
    assert words[1] == model.signed((1 << 14) | ((low & 0x3FF) << 4) | (1 << 3), 16)
    assert words[6] == model.signed((2 << 14) | ((pointer_cycle[0] & 0xFFFFFF) >> 10), 16)
    assert words[7] == model.signed((3 << 14) | ((pointer_cycle[0] & 0x3FF) << 4) | (pointer_cycle[1] << 1), 16)
    assert history[5][1] != pointer_cycle[0] != history[7][1]
    for cycle, word in words.items():
        if cycle not in (1, 6, 7):
            assert kind(word) == 0 and content(word) == low >> 10, cycle


def test_untrained_instance_takes_integrator_pointer_and_count():
    first = partner(fraction(0.25), integrator=0x06600000, trained=True, count=3)
    second = partner(fraction(1.1), count=1)
    solo = copy.deepcopy(first)
    history = joined(first, second, 80)
    joined(solo, partner(fraction(1.1)), 80, second_wake=NEVER)

    # Take the integrator and trained flag at the end of wake cycle 3, edge w+5
    assert history[4][1]["integrator"] == model.INTEGRATOR_RESET and history[4][1]["trained"] == 0
    assert history[5][1]["integrator"] == 0x06600000 and history[5][1]["trained"] == 1

    # Shift at w+13, and share one state from w+15 on
    assert (history[12][0]["p"], history[12][0]["count"]) != (history[12][1]["p"], history[12][1]["count"])
    assert second.shift < 0 and second.count_shift == 2
    assert first.paired and second.paired
    for n in range(15, 80):
        x, y = history[n]
        assert (x["p"], x["count"], x["integrator"]) == (y["p"], y["count"], y["integrator"]), n
    assert not history[15][0]["valid"] and history[16][0]["valid"] and history[16][1]["valid"]

    # The leader keeps its own state
    assert (first.pointer, first.count, first.integrator) == (solo.pointer, solo.count, solo.integrator)


def test_equal_keys_follow_the_higher_pointer():
    for control, shared in ((0x2, True), (0x0, False)):
        first = partner(fraction(0.2), count=1, control=control)
        second = partner(fraction(0.9), count=0, control=control)
        history = joined(first, second, 40)
        assert second.shift == 0
        assert (first.shift < 0) == shared
        same = [(x["p"], x["count"]) == (y["p"], y["count"]) for x, y in history[15:]]
        assert all(same) if shared else not any(same)

    # Take one spacing and one count off a positive shift
    first = partner(fraction(0.9), count=2)
    second = partner(fraction(0.9), count=3)
    joined(first, second, 40)
    assert first.shift == 0 and first.count_shift == 1
    first = partner(fraction(0.2), count=2)
    second = partner(fraction(0.9), count=2)
    joined(first, second, 40)
    assert first.count_shift == 4 and -NOMINAL < first.shift <= 0


def test_partner_waking_at_another_edge_changes_nothing():
    for own_wake, partner_wake in ((0, 1), (1, 0)):
        leader = partner(fraction(0.25), integrator=0x06700000, trained=True)
        own = partner(fraction(1.1))
        own.paired = True
        solo = copy.deepcopy(own)
        joined(leader, own, 60, first_wake=partner_wake, second_wake=own_wake)
        joined(partner(0), solo, 60, first_wake=NEVER, second_wake=own_wake)
        assert not own.same_edge and not own.paired and own.shift == 0
        assert (own.pointer, own.count, own.integrator, own.trained) == (solo.pointer, solo.count, solo.integrator, solo.trained)


def test_partners_share_loop_updates():
    from model import signal as source
    signal = (source.Signal(400, 2, 0.2, 0.3, 0, seed=5), source.Signal(400, 2, 0.2, 0.3, 0, seed=6))
    first = partner(fraction(0.25), integrator=0x06680000, trained=True)
    second = partner(fraction(1.1))
    history = joined(first, second, 400, signal=signal)
    errors = [n for n, (x, y) in enumerate(history) if x["partner_out_valid"] and x["error"] != y["error"]]
    moved = [n for n, (x, _) in enumerate(history) if x["dp"]]
    assert errors and moved
    for n in range(15, 400):
        x, y = history[n]
        assert (x["p"], x["count"], x["integrator"], x["dp"]) == (y["p"], y["count"], y["integrator"], y["dp"]), n


# Table-complete flag
def test_table_in_order_load_sets_flag():
    tr = loaded()
    assert tr.complete == [True, True]
    assert tr.register_read("STATUS") == 0x18


def test_table_gap_leaves_flag_clear():
    tr = model.LeeboardTR()
    writes = [("COEF", phase, 0x40) for phase in range(128) if phase != 77]
    tr.step({}, writes)
    assert tr.complete == [False, False]


def test_table_out_of_order_and_single_macro_clear():
    tr = loaded()
    tr.step({}, [("COEF", 128 + 5, 0x40)])
    assert tr.complete == [True, False]
    tr = loaded()
    tr.step({}, [("COEF_SEL", 3), ("COEF", 9, 0x40)])
    assert tr.complete == [False, True]
    assert tr.sram[3][9] == 0x40
    assert tr.sram[4][9] != 0x40
    tr.step({}, [("COEF_SEL", 0x100)] + [("COEF", phase, 0x40) for phase in range(1, 128)])
    assert tr.complete == [False, True]


def test_refused_writes_change_nothing():
    tr = loaded()
    wake(tr, 20)
    assert tr.state == model.ACTIVE
    out = tr.step({}, [("COEF", 0, 0x12), ("CONTROL", 1), ("PITCH", 0x060000), ("COEF_SEL", 20)])
    assert out["pslverr"] == [True, True, True, True]
    assert tr.complete == [True, True]
    assert tr.control == 0
    assert tr.coef_sel == 0x100


# Controller timeline
def test_wake_timeline():
    tr = loaded()
    tr.step({"sched_wake_req": 1})
    history = [tr.step({"sched_wake_req": 1}) for _ in range(30)]
    acks = [n + 1 for n, out in enumerate(history) if out["sched_wake_ack"]]
    valid = [n + 1 for n, out in enumerate(history) if out["eq_valid"]]
    errors = [n + 1 for n, out in enumerate(history) if out["partner_out_valid"]]
    assert acks[0] == 15
    assert valid[0] == 22
    assert errors[0] == 25
    assert [out["state"] for out in history[:15]] == [model.WAKING] * 14 + [model.ACTIVE]


def test_sleep_timeline():
    tr = loaded()
    wake(tr, 40)
    tr.step({"sched_sleep_req": 1})
    history = [tr.step({"sched_sleep_req": 1}) for _ in range(20)]
    acks = [n + 1 for n, out in enumerate(history) if out["sched_sleep_ack"]]
    valid = [n + 1 for n, out in enumerate(history) if out["eq_valid"]]
    errors = [n + 1 for n, out in enumerate(history) if out["partner_out_valid"]]
    assert acks[0] == 17
    assert valid[-1] == 7
    assert errors[-1] == 10
    assert history[0]["state"] == model.DRAIN
    assert history[16]["state"] == model.ASLEEP
    history = [tr.step({}) for _ in range(2)]
    assert [out["sched_sleep_ack"] for out in history] == [1, 0]


def test_both_requests_hold_state():
    tr = loaded()
    history = [tr.step({"sched_wake_req": 1, "sched_sleep_req": 1}) for _ in range(6)]
    assert all(out["state"] == model.ASLEEP for out in history)
    assert [out["sched_sleep_ack"] for out in history] == [0, 1, 1, 1, 1, 1]
    assert all(out["sched_wake_ack"] == 0 for out in history)


def test_incomplete_table_marks_nothing_valid():
    tr = model.LeeboardTR()
    history = wake(tr, 40)
    assert all(out["eq_valid"] == 0 and out["partner_out_valid"] == 0 for out in history)
    assert tr.events & model.EVENT_TABLE_MISS
    assert tr.integrator == model.INTEGRATOR_RESET


# Reset and latency
def test_reset_values_and_first_step():
    tr = model.LeeboardTR()
    assert tr.pointer == 0 and tr.count == 0 and tr.dp == 0
    assert tr.integrator == 0x06666666
    tr.step({})
    assert tr.strobes.skipped
    assert tr.pointer == 11 * NOMINAL - 16 * ONE
    assert tr.count == 1
    tr.step({"rst": 1})
    assert tr.pointer == 0 and tr.state == model.ASLEEP and tr.complete == [False, False]


def test_adc_to_output_depth():
    tr = loaded()
    tr.qoffset = 0
    wake(tr, 30, {"adc_i": [0] * 16, "adc_q": [0] * 16})
    edge = None
    for n in range(12):
        word = [20] * 16 if n == 0 else [0] * 16
        out = tr.step({"adc_i": word, "adc_q": [0] * 16})
        if edge is None and any(out["eq_i"]):
            edge = n
    assert edge == 6


def test_loop_latency():
    tr = loaded()
    tr.gain[0] = model.gain_word(1, 0)
    zero = {"adc_i": [0] * 16, "adc_q": [0] * 16}
    wake(tr, 40, zero)

    # Hold lane 0 at sample 1.0, so that lane 9's last tap is the first sample of W2 and its weight is not zero
    tr.pointer = fraction(1.0)
    tr.count = 0
    for samples, depth in ((range(16), 14), (range(4, 16), 15)):
        probe = copy.deepcopy(tr)
        shadow = copy.deepcopy(tr)
        word = [25 if i in samples else 0 for i in range(16)]
        moved = None
        for n in range(20):
            inputs = {"adc_i": word, "adc_q": word} if n == 0 else zero
            probe.step(inputs)
            shadow.step(zero)
            if moved is None and probe.pointer != shadow.pointer:
                moved = n
        assert moved == depth, (samples, moved)


def test_hex_file_matches_generator():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "coefficients.hex")
    with open(path) as handle:
        assert "model/coefficients.py" in handle.readline()
    words = coefficients.read_hex(path)
    assert words == coefficients.table_words()
    for word in words:
        assert word >> (8 * model.TAPS) == 0
        assert sum(coefficients.unpack(word, model.TAPS)) == 64


def test_tables_interpolate():
    for profile, limit in ((0, -27.0), (1, -40.0)):
        table = coefficients.profile_table(profile)
        assert table[0] == [0, 64, 0] or profile == 1
        mean, worst, _ = coefficients.table_error(profile, table)
        assert worst < limit, (profile, worst)


# Six taps
SIX = 6


def loaded6(profile=0):
    tr = model.LeeboardTR(taps=SIX)
    writes = model.coefficient_accesses(coefficients.table_words(SIX), SIX)
    writes.append(("CONTROL", profile))
    out = tr.step({}, writes)
    assert not any(out["pslverr"])
    return tr


def asleep6():
    tr = model.LeeboardTR(taps=SIX)
    tr.step({})
    return tr


def test_six_tap_hex_file_matches_generator():
    words = coefficients.check_hex(coefficients.HEX6_PATH, SIX)
    with open(coefficients.HEX6_PATH) as handle:
        header = handle.readline()
    assert "model/coefficients.py" in header and coefficients.REGENERATE6 in header
    assert words == coefficients.table_words(SIX)
    assert all(word >> 48 == 0 for word in words)


def test_hex_check_refuses_bad_files():
    good = coefficients.hex_header(SIX) + "".join("%012x\n" % word for word in coefficients.table_words(SIX))
    lines = good.splitlines(True)
    bad_cases = {
        "three-tap header": coefficients.hex_header(3) + "".join(lines[1:]),
        "eight digits": lines[0] + "%08x\n" % 0x40 + "".join(lines[2:]),
        "255 words": "".join(lines[:-1]),
        "tap sum 63": lines[0] + "%012x\n" % 0x3F00 + "".join(lines[2:]),
        "bits above tap 5": lines[0] + "%012x\n" % ((1 << 48) | int(lines[1], 16)) + "".join(lines[2:]),
    }
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "table.hex")
        with open(path, "w") as handle:
            handle.write(good)
        assert len(coefficients.check_hex(path, SIX)) == 256
        for label, text in bad_cases.items():
            with open(path, "w") as handle:
                handle.write(text)
            try:
                coefficients.check_hex(path, SIX)
            except ValueError:
                continue
            raise AssertionError("check_hex passed a file with %s" % label)


def test_six_tap_tables_interpolate():
    for profile, limit in ((0, -40.0), (1, -43.0)):
        table = coefficients.profile_table(profile, SIX)
        assert all(sum(phase_taps) == 64 for phase_taps in table)
        assert max(range(SIX), key=lambda i: table[0][i]) == 2
        assert max(range(SIX), key=lambda i: table[127][i]) == 3
        mean, worst, _ = coefficients.table_error(profile, table, SIX)
        assert worst < limit, (profile, worst)
    assert coefficients.table_error(0, coefficients.profile_table(0, SIX), SIX)[1] < coefficients.table_error(0, coefficients.profile_table(0), 3)[1]


def test_six_tap_selector_spans():
    first, last = model.start_limits(SIX)
    assert first == (0, 1, 3, 4, 6, 7, 9, 10, 12, 13)
    assert last == (17, 19, 21, 22, 24, 26, 27, 29, 30, 30)
    spans = [model.selector_span(k, SIX) for k in range(model.LANES)]
    assert spans == [23, 24, 24, 24, 24, 25, 24, 25, 24, 23]
    assert spans[8] == 24
    assert (first[8], last[8] + SIX - 1) == (12, 35)
    assert model.start_limits(3) == (model.FIRST_START, model.LAST_START)


def test_six_tap_window_samples():
    tr = loaded6()
    tr.strobes = model.StrobeSet()
    tr.strobes.valid = True
    tr.strobes.carried = 0x3FF
    for t in (-14.0, -0.5, 0.0, 2.75, 9.99):
        tr.strobes.positions = [fraction(t)] * 10
        lanes = tr.phase_step()
        assert lanes.start_i[0] == max(0, min(17, 16 + math.floor(t) - 2)), t
    tr.strobes.positions = [fraction(-14.0) - 256] * 10
    assert tr.phase_step().start_i[0] == 0
    tr.strobes.positions = [fraction(16.99)] * 10
    assert tr.phase_step().start_i[9] == 30

    # Weight each window sample by its index, so that the output names the first tap
    tr.taps[0][0] = (64, 0, 0, 0, 0, 0)
    tr.taps[0][1] = (0, 0, 0, 0, 0, 64)
    lanes = model.LaneRegisters()
    lanes.valid = 1
    tr.window_i = [i % 32 for i in range(48)]
    for address, start, expected in ((0, 5, 5), (1, 5, 10), (1, 24, 29)):
        lanes.start_i = [start] + [0] * 9
        lanes.address_i = [address] + [0] * 9
        tr.lanes = lanes
        assert tr.filter_step().y_i[0] == expected


def test_six_tap_filter_sum():
    tr = loaded6()
    lanes = model.LaneRegisters()
    lanes.valid = 1
    tr.taps[0][0] = tuple(range(1, 7))
    tr.taps[0][1] = (-128,) * SIX
    tr.taps[0][2] = (1, -1, 1, -1, 1, 31)
    cases = ((0, [64] * 6, 21), (1, [-32] * 6, 31), (1, [31] * 6, -32), (2, [0] * 5 + [1], 0), (2, [0] * 5 + [2], 1))
    for address, samples, expected in cases:
        tr.window_i = [0] * 48
        tr.window_i[3:9] = samples
        lanes.start_i = [3] + [0] * 9
        lanes.address_i = [address] + [0] * 9
        tr.lanes = lanes
        assert tr.filter_step().y_i[0] == expected, (address, samples)

    # Check that the widest sum fits the adder of 14 + clog2(6) bits
    assert SIX * 128 * 32 + 32 < 1 << (14 + 3 - 1)


def test_six_tap_drop_limit():
    assert model.drop_threshold(SIX) == -(13 * ONE + 3 * ONE // 8)
    assert model.drop_threshold(3) == model.DROP_THRESHOLD == -(14 * ONE + 3 * ONE // 8)
    for qoffset, offset, dropped in ((0, 0, False), (0, -1, True), (0x200, 0, False), (0x200, -1, True)):
        tr = loaded6()
        tr.state = model.ACTIVE
        tr.table_ok = True
        tr.candidate_pitch = NOMINAL
        tr.qoffset = qoffset
        tr.pointer = model.drop_threshold(SIX) - (10 * NOMINAL - 16 * ONE) + offset
        strobes, pointer, count = tr.nco_step()
        assert strobes.dropped == dropped
        assert pointer == tr.pointer + (11 if dropped else 10) * NOMINAL - 16 * ONE

    # Keep lane 0's lowest Q tap in W0 at the lowest kept pointer less the most negative dp and Q offset
    for taps in (3, SIX):
        lowest = model.drop_threshold(taps) - model.DP_LIMIT - ONE // 2
        assert lowest > -(17 - model.half_taps(taps)) * ONE
        assert 16 + math.floor(lowest / ONE) - model.half_taps(taps) + 1 == 0


def test_two_access_load():
    tr = loaded6(profile=1)
    words = coefficients.table_words(SIX)
    assert tr.complete == [True, True]
    assert tr.register_read("STATUS") == 0x18
    for macro in (0, 9, 10, 19):
        assert tr.sram[macro] == words
    assert tr.taps[3][128 + 40] == tuple(coefficients.unpack(words[128 + 40], SIX))
    assert tr.staged is None


def test_two_access_staging():
    tr = asleep6()
    out = tr.step({}, [("COEF_SEL", 4), ("COEF", 9, 0x11111111), ("COEF", 9, 0x7F3F02FE)])
    assert out["pslverr"] == [False, False, False]
    assert tr.sram[4][9] == 0 and tr.staged == (9, 0x7F3F02FE)
    out = tr.step({}, [("COEF_HIGH", 9, 0xABCD80C0)])
    assert out["pslverr"] == [False]
    assert tr.sram[4][9] == 0x80C07F3F02FE
    assert tr.taps[4][9] == (-2, 2, 63, 127, -64, -128)
    assert tr.sram[5][9] == 0 and tr.staged is None
    assert tr.coefficient_read(9) == (0x7F3F02FE, False)
    assert tr.coefficient_read(9, high=True) == (0x80C0, False)
    tr.coef_sel = 5
    assert tr.coefficient_read(9) == (0, False)


def test_two_access_refusals():
    tr = asleep6()

    # Refuse a high half with nothing staged
    out = tr.step({}, [("COEF_HIGH", 3, 0x1234)])
    assert out["pslverr"] == [True]
    assert all(tr.sram[macro][3] == 0 for macro in range(20))

    # Refuse one for another word, and drop the staged half with it
    out = tr.step({}, [("COEF", 3, 0x40), ("COEF_HIGH", 4, 0x1234), ("COEF_HIGH", 3, 0x1234)])
    assert out["pslverr"] == [False, True, True]
    assert tr.staged is None
    assert all(tr.sram[macro][3] == 0 and tr.sram[macro][4] == 0 for macro in range(20))

    # Drop the staged half after a completing write too
    out = tr.step({}, [("COEF", 3, 0x40), ("COEF_HIGH", 3, 0x01), ("COEF_HIGH", 3, 0x02)])
    assert out["pslverr"] == [False, False, True]
    assert tr.sram[0][3] == 0x0100000040


def test_two_access_other_accesses_keep_staged_half():
    tr = asleep6()
    writes = [
        ("COEF", 200, 0x00004000),
        ("GAIN0", 0x0604),
        ("COEF_SEL", 20),
        ("COEF_HIGH", 200, 0x0002, 0x3),
        ("COEF", 201, 0x1, 0x1),
        ("QOFFSET", 0x10, 0x7),
        ("COEF_SEL", 0x100),
    ]
    out = tr.step({}, writes)
    assert out["pslverr"] == [False, False, True, True, True, True, False]
    assert tr.register_read("STATUS") == 0 and tr.coefficient_read(200, high=True) == (0, False)
    assert tr.qoffset == 0 and tr.gain[0] == 0x0604
    assert tr.staged == (200, 0x4000)
    out = tr.step({}, [("COEF_HIGH", 200, 0x0002)])
    assert out["pslverr"] == [False]
    assert all(tr.sram[macro][200] == 0x000200004000 for macro in range(20))


def test_two_access_discard_at_wake_and_resets():
    for inputs in ({"rst": 1}, {"apb_rst": 1}):
        tr = asleep6()
        tr.step({}, [("COEF", 7, 0x40)])
        out = tr.step(inputs, [("COEF", 8, 0x40)])
        assert out["pslverr"] == [True]
        assert tr.staged is None
        out = tr.step({}, [("COEF_HIGH", 7, 0)])
        assert out["pslverr"] == [True]
        assert tr.sram[0][7] == 0

    # Wake, fall asleep again, and find the staged half gone
    tr = loaded6()
    tr.step({}, [("COEF", 7, 0x12345678)])
    wake(tr, 20)
    assert tr.state == model.ACTIVE and tr.staged is None
    assert tr.step({}, [("COEF", 7, 0x40), ("COEF_HIGH", 7, 0), ("STATUS", 0)])["pslverr"] == [True, True, False]
    assert tr.coefficient_read(7) == (0, True) and tr.coefficient_read(7, high=True) == (0, True)
    for _ in range(2):
        tr.step({"sched_sleep_req": 1})
    while tr.state != model.ASLEEP:
        tr.step({})
    out = tr.step({}, [("COEF_HIGH", 7, 0)])
    assert out["pslverr"] == [True]
    assert tr.sram[0][7] == coefficients.table_words(SIX)[7]


def test_two_access_table_complete():
    words = coefficients.table_words(SIX)
    tr = asleep6()
    tr.step({}, [("COEF", n, words[n] & 0xFFFFFFFF) for n in range(256)])
    assert tr.complete == [False, False]
    tr.step({}, model.coefficient_accesses(words, SIX))
    assert tr.complete == [True, True]
    tr.step({}, [("COEF_SEL", 6), ("COEF", 130, 0x40), ("COEF_HIGH", 130, 0)])
    assert tr.complete == [True, False]
    assert tr.sram[6][130] == 0x40 and tr.sram[7][130] == words[130]

    # Count nothing for a refused high half in the middle of a broadcast load
    tr = asleep6()
    writes = model.coefficient_accesses(words[:128], SIX)
    writes[2 * 77] = ("COEF", 78, words[77] & 0xFFFFFFFF)
    tr.step({}, writes)
    assert tr.complete == [False, False]


def test_two_access_three_tap_map_unchanged():
    tr = model.LeeboardTR(taps=3)
    tr.step({})
    out = tr.step({}, [("COEF_SEL", 2), ("COEF", 9, 0x7F3F02FE), ("COEF_HIGH", 9, 0x1234)])
    assert out["pslverr"] == [False, False, False]
    assert tr.sram[2][9] == 0x3F02FE and tr.staged is None
    assert tr.coefficient_read(9) == (0x3F02FE, False)
    assert tr.coefficient_read(9, high=True) == (0, False)


def test_six_tap_wake_timeline():
    tr = loaded6()
    tr.step({"sched_wake_req": 1}, [("COEF", 0, 0x40)])
    history = [tr.step({"sched_wake_req": 1}) for _ in range(30)]
    valid = [n + 1 for n, out in enumerate(history) if out["eq_valid"]]
    assert valid[0] == 22
    assert tr.sram[0][0] == coefficients.table_words(SIX)[0]


# Relock at six taps with the reset gains, at the initial phases that relock slowest in the relock0 and relock1 cases
def test_six_tap_relock():
    from model import relock
    cases = ((0, 0.5, 0, 14), (0, 0.375, 20, 13), (1, 0.125, -20, 11), (1, 0.125, 20, 11))
    for profile, phase, ppm, seed in cases:
        instance = relock.solo(profile, phase, ppm, model.GAIN_RESET, 6200, seed, SIX)
        cycles, rms = relock.lock_time(instance, relock.WAKE_EDGE)
        print("profile %d, phase %.3f, %+d ppm: relock %s cycles, RMS after lock %.3f" % (profile, phase, ppm, cycles, rms))
        assert cycles is not None and cycles <= relock.BOUND, (profile, phase, ppm, cycles)
        assert rms < relock.LIMIT
        assert instance.model.drops == 0


def test_relock_check_fails_open_loop():
    from model import relock
    instance = relock.solo(0, 0.5, 20, ((0, 0), (0, 0)), 6200, 14, SIX)
    cycles, _ = relock.lock_time(instance, relock.WAKE_EDGE)
    assert cycles is None


if __name__ == "__main__":
    tests = [name for name in sorted(globals()) if name.startswith("test_")]
    failed = 0
    for name in tests:
        try:
            globals()[name]()
            print("PASS %s" % name)
        except Exception as exception:
            failed += 1
            print("FAIL %s: %r" % (name, exception))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
