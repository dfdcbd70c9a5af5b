"""Compare an RTL trace with the reference model"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Pick the checkout whose model is compared before importing it
for index, argument in enumerate(sys.argv):
    if argument == "--model" and index + 1 < len(sys.argv):
        ROOT = os.path.abspath(sys.argv[index + 1])
sys.path[0] = ROOT

from model import leeboard_tr_model as model

LANES = 10
WORD_SAMPLES = 16
REGISTERS = ("CONTROL", "QOFFSET", "GAIN0", "GAIN1", "COEF_SEL", "PITCH")
FIELDS = ("eq_valid", "eq_i", "eq_q", "partner_out_error", "partner_out_valid", "sched_wake_ack",
          "sched_sleep_ack", "p", "count", "dp", "integrator", "state", "error", "drops", "events")
MINIMUM_EDGES = 2000
WAKES = 3
SLEEPS = 2
NEAR_DROP = 2


class TraceError(Exception):
    pass


def signed(value, bits):
    return model.signed(value, bits)


def samples(text, count, bits):
    value = int(text, 16)
    return [signed(value >> (bits * j), bits) for j in range(count)]


def parse_edge(fields, line_number):
    if len(fields) != 24:
        raise TraceError("line %d: expected 24 fields on an edge line, found %d" % (line_number, len(fields)))
    try:
        edge = int(fields[1])
        inputs = {
            "sched_wake_req": int(fields[2], 2),
            "sched_sleep_req": int(fields[3], 2),
            "partner_in_error": int(fields[4], 16),
            "partner_in_valid": int(fields[5], 2),
            "adc_i": samples(fields[6], WORD_SAMPLES, 6),
            "adc_q": samples(fields[7], WORD_SAMPLES, 6),
        }
        seen = {
            "eq_valid": int(fields[8], 16),
            "eq_i": samples(fields[9], LANES, 6),
            "eq_q": samples(fields[10], LANES, 6),
            "partner_out_error": signed(int(fields[11], 16), 16),
            "partner_out_valid": int(fields[12], 2),
            "sched_wake_ack": int(fields[13], 2),
            "sched_sleep_ack": int(fields[14], 2),
            "p": signed(int(fields[15], 16), 24),
            "count": int(fields[16]),
            "dp": signed(int(fields[17], 16), 16),
            "integrator": int(fields[18], 16),
            "state": int(fields[19]),
            "error": signed(int(fields[20], 16), 16),
            "error_valid": int(fields[21], 2),
            "drops": int(fields[22], 16),
            "events": int(fields[23], 16),
        }
    except ValueError as exception:
        raise TraceError("line %d: %s" % (line_number, exception))
    return edge, inputs, seen


def parse_write(fields, line_number):
    try:
        if fields[1] == "COEF" and len(fields) == 4:
            return ("COEF", int(fields[2], 16), int(fields[3], 16))
        if fields[1] in REGISTERS and len(fields) == 3:
            return (fields[1], int(fields[2], 16))
    except ValueError:
        pass
    raise TraceError("line %d: unreadable write %s" % (line_number, " ".join(fields)))


def read_trace(path):
    initial = None
    edges = []
    writes = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "I":
                try:
                    initial = dict((name, int(value, 16)) for name, value in (f.split("=") for f in fields[1:]))
                except ValueError:
                    raise TraceError("line %d: unreadable register line" % line_number)
            elif fields[0] == "W":
                writes.append(parse_write(fields, line_number))
            elif fields[0] == "E":
                edge, inputs, seen = parse_edge(fields, line_number)
                if edge != len(edges):
                    raise TraceError("line %d: edge %d out of order, expected %d" % (line_number, edge, len(edges)))
                edges.append((inputs, writes, seen))
                writes = []
            else:
                raise TraceError("line %d: unknown record %s" % (line_number, fields[0]))
    if initial is None:
        raise TraceError("no register line")
    if writes:
        raise TraceError("writes after the last edge")
    return initial, edges


def expected_fields(tr, out):
    valid = out["eq_valid"]
    return {
        "eq_valid": valid,
        "eq_i": out["eq_i"],
        "eq_q": out["eq_q"],
        "partner_out_error": out["partner_out_error"],
        "partner_out_valid": out["partner_out_valid"],
        "sched_wake_ack": out["sched_wake_ack"],
        "sched_sleep_ack": out["sched_sleep_ack"],
        "p": model.wrap24(out["p"]),
        "count": out["count"],
        "dp": out["dp"],
        "integrator": out["integrator"] & 0xFFFFFFFF,
        "state": out["state"],
        "error": out["error"] if out["error_valid"] else None,
        "error_valid": out["error_valid"],
        "drops": tr.drops,
        "events": tr.events,
    }


def differences(expected, seen):
    found = []
    for name in FIELDS + ("error_valid",):
        want = expected[name]
        got = seen[name]
        if name in ("eq_i", "eq_q"):
            lanes = [k for k in range(LANES) if (expected["eq_valid"] >> k) & 1]
            want = [want[k] for k in lanes]
            got = [got[k] for k in lanes]
        elif name == "error":
            if want is None:
                continue
        if want != got:
            found.append((name, want, got))
    return found


def show(value):
    if isinstance(value, list):
        return "[" + " ".join("%d" % v for v in value) + "]"
    if isinstance(value, int) and value > 255:
        return "%d (0x%x)" % (value, value)
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="replay an RTL trace through the reference model")
    parser.add_argument("trace")
    parser.add_argument("--report", required=True, help="file for the comparison summary")
    parser.add_argument("--model", default=ROOT, help="checkout that holds the model/ package")
    parser.add_argument("--all", action="store_true", help="compare every edge instead of stopping at the first mismatch")
    parser.add_argument("--resync", action="store_true", help="after a mismatch, continue from the RTL's loop state")
    arguments = parser.parse_args()

    try:
        initial, edges = read_trace(arguments.trace)
    except (OSError, TraceError) as exception:
        print("COMPARE ERROR: %s" % exception)
        return 2
    if len(edges) < MINIMUM_EDGES:
        print("COMPARE ERROR: the trace holds %d edges, fewer than %d" % (len(edges), MINIMUM_EDGES))
        return 2
    print("read %d edges from %s, model from %s" % (len(edges), arguments.trace, os.path.join(ROOT, "model")), flush=True)

    tr = model.LeeboardTR()
    lines = []

    # Check the register reset values
    for name, value in sorted(initial.items()):
        want = tr.register_read(name)
        if want != value:
            lines.append("reset value of %s: expected 0x%x, seen 0x%x" % (name, want, value))

    # Replay every edge
    first = {}
    totals = {}
    counts = {"COEF": 0}
    active = 0
    valid_lanes = 0
    coverage = Coverage()
    for edge, (inputs, writes, seen) in enumerate(edges):
        for write in writes:
            counts[write[0]] = counts.get(write[0], 0) + 1
        coverage.before(tr, edge, writes)
        out = tr.step(inputs, writes)
        coverage.after(tr, edge)
        if any(out["pslverr"]):
            first.setdefault("register write", (edge, "accepted", "refused by the model: %s" % (writes,)))
            totals["register write"] = totals.get("register write", 0) + 1
        found = differences(expected_fields(tr, out), seen)
        for name, want, got in found:
            first.setdefault(name, (edge, show(want), show(got)))
            totals[name] = totals.get(name, 0) + 1
        if found and arguments.resync:
            resync(tr, seen)
        active += out["state"] == model.ACTIVE
        valid_lanes += bin(out["eq_valid"]).count("1")
        if found and not arguments.resync and not arguments.all:
            break

    # Summarize
    summary = ["edges compared %d of %d, ACTIVE edges %d, valid output samples %d, COEF writes %d, other writes %s"
               % (edge + 1, len(edges), active, valid_lanes, counts.pop("COEF"),
                  " ".join("%s %d" % item for item in sorted(counts.items())) or "none")]
    summary += coverage.lines()
    summary += ["MISMATCH " + line for line in lines]
    for name, (edge, want, got) in sorted(first.items(), key=lambda item: item[1][0]):
        summary.append("MISMATCH edge %d %s: expected %s, seen %s (%d edges differ)" % (edge, name, want, got, totals[name]))
    missing = ", ".join(item for item in (counts_missing(edges), coverage.missing()) if item)
    if missing:
        summary.append("MISMATCH the scenario is incomplete: %s" % missing)
    passed = not lines and not first and not missing
    summary.append("COMPARE %s" % ("PASS" if passed else "FAIL"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if passed else 1


def resync(tr, seen):
    # Take the RTL's loop state, so that later and independent differences still show
    tr.pointer = seen["p"]
    tr.count = seen["count"]
    tr.dp = seen["dp"]
    tr.integrator = seen["integrator"]
    tr.state = seen["state"]


def counts_missing(edges):
    coef = sum(1 for _, writes, _ in edges for write in writes if write[0] == "COEF")
    wakes = sum(1 for n in range(1, len(edges)) if edges[n][0]["sched_wake_req"] and not edges[n - 1][0]["sched_wake_req"])
    sleeps = sum(1 for n in range(1, len(edges)) if edges[n][0]["sched_sleep_req"] and not edges[n - 1][0]["sched_sleep_req"])
    missing = []
    if coef != 256:
        missing.append("%d COEF writes instead of 256" % coef)
    if wakes != WAKES or sleeps != SLEEPS:
        missing.append("%d wakes and %d sleeps instead of %d and %d" % (wakes, sleeps, WAKES, SLEEPS))
    return ", ".join(missing)


class Coverage:
    """Paths of the scenario that the model took, counted during the replay."""

    def __init__(self):
        self.wakes = []
        self.drops = []
        self.qoffset_writes = []
        self.paired_sums = 0
        self.unpaired_sums = 0
        self.own_only = 0
        self.raw_shift = 0

    def before(self, tr, edge, writes):
        self.qoffset_writes += [edge for write in writes if write[0] == "QOFFSET"]
        if tr.own_delayed[1] and tr.control & 0x2:
            if tr.partner_in_valid and tr.paired:
                self.paired_sums += 1
            elif tr.partner_in_valid:
                self.unpaired_sums += 1
            else:
                self.own_only += 1
        if tr.state == model.WAKING and tr.timer == model.TAKE_POINTER_CYCLE:
            earlier = tr.partner_earlier[0] & 0x3FFF
            later = tr.partner_in_error & 0x3FFF
            self.raw_shift = model.wrap24(model.signed((earlier << 10) | (later >> 4), 24) - tr.pointer_sample[0])

    def after(self, tr, edge):
        if tr.strobes.dropped:
            self.drops.append(edge)
        if tr.strobes.shifted:
            follow = tr.took_pitch or tr.shift != 0 or tr.count_shift != 0
            self.wakes.append({
                "edge": edge,
                "same_edge": tr.same_edge,
                "took": tr.took_pitch,
                "paired": tr.paired,
                "follow": follow,
                "spacing": follow and self.raw_shift > 0,
                "count_shift": tr.count_shift,
            })

    def near_drops(self):
        drops = set(self.drops)
        return sum(1 for edge in self.qoffset_writes if any(edge + d in drops for d in range(-NEAR_DROP, NEAR_DROP + 1)))

    def lines(self):
        found = ["wake %d at shift edge %d: partner at the same edge %s, paired %s, integrator taken %s, follows %s, spacing taken off %s, count shift %d"
                 % (n + 1, wake["edge"], wake["same_edge"], wake["paired"], wake["took"], wake["follow"], wake["spacing"], wake["count_shift"])
                 for n, wake in enumerate(self.wakes)]
        found.append("drops %d, QOFFSET writes %d, of them within %d edges of a drop %d" % (len(self.drops), len(self.qoffset_writes), NEAR_DROP, self.near_drops()))
        found.append("loop sums with the partner's error in a paired burst %d, in a burst not paired %d, without the partner's error %d"
                     % (self.paired_sums, self.unpaired_sums, self.own_only))
        return found

    def missing(self):
        wanted = (
            ("integrator taken from the partner", any(w["took"] for w in self.wakes)),
            ("follow with a spacing taken off", any(w["follow"] and w["spacing"] for w in self.wakes)),
            ("follow without one", any(w["follow"] and not w["spacing"] for w in self.wakes)),
            ("wake without the partner", any(not w["same_edge"] for w in self.wakes)),
            ("nonzero count shift", any(w["follow"] and w["count_shift"] for w in self.wakes)),
            ("QOFFSET write next to a drop", self.near_drops() > 0),
            ("loop sum with the partner's error in a paired burst", self.paired_sums > 0),
            ("loop sum with the partner's error in a burst not paired", self.unpaired_sums > 0),
            ("loop sum without the partner's error", self.own_only > 0),
        )
        return ", ".join("no %s" % label for label, seen in wanted if not seen)


if __name__ == "__main__":
    sys.exit(main())
