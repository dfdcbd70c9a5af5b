"""leeboard_tr reference model"""

from operator import mul

ONE = 1 << 18
POINTER_MASK = (1 << 24) - 1
SUPPORTED_TAPS = (3, 4, 6)
DP_LIMIT = 32767
INTEGRATOR_RESET = 0x06666666
INTEGRATOR_MIN = 0x06333334
INTEGRATOR_MAX = 0x06999999
WEIGHTS = (0, -61, -38, 38, 61)
LANES = 10
CANDIDATES = 13
WORD_SAMPLES = 16
TAPS = 3

ASLEEP = 0
WAKING = 1
ACTIVE = 2
DRAIN = 3
STATE_NAMES = ("ASLEEP", "WAKING", "ACTIVE", "DRAIN")
WAKING_CYCLES = 14
DRAIN_CYCLES = 16

EVENT_TABLE_MISS = 1
EVENT_DROP = 2

# Partner state words
WORD_PITCH_HIGH = 0
WORD_PITCH_LOW = 1
WORD_POINTER_HIGH = 2
WORD_POINTER_LOW = 3
PITCH_CYCLE = 1
POINTER_CYCLE = 6
TAKE_PITCH_CYCLE = 3
TAKE_POINTER_CYCLE = 9
SHIFT_CYCLE = 11

# KP and KI shifts by profile, chosen for relock within 4,000 cycles
GAIN_RESET = ((5, 6), (3, 7))
CONTROL_RESET = 0x2
COEF_SEL_RESET = 0x100


def wrap24(value):
    return ((value + (1 << 23)) & POINTER_MASK) - (1 << 23)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def gain_word(kp, ki):
    return (kp & 0x1F) | ((ki & 0x1F) << 8)


def half_taps(taps):
    return (taps + 1) // 2


def first_start(lane):
    return (155 * lane) // 100


def last_start(lane, taps=TAPS):
    # Cap the start where the strobe's own sample is the first sample of W2, and keep the taps in the window
    half = half_taps(taps)
    value = 17 - half + (330 * (lane + 2) + 125) // 200
    return min(value, 33 - half, 3 * WORD_SAMPLES - taps)


def start_limits(taps=TAPS):
    return tuple(first_start(k) for k in range(LANES)), tuple(last_start(k, taps) for k in range(LANES))


def selector_span(lane, taps=TAPS):
    return last_start(lane, taps) - first_start(lane) + taps


def drop_threshold(taps=TAPS):
    # Keep the lowest tap of lane 0 inside W0 at the most negative dp and Q offset
    return -((17 - half_taps(taps)) * ONE - 5 * ONE // 8)


def state_word(kind, content):
    return signed((kind << 14) | (content & 0x3FFF), 16)


def word_fields(word):
    word &= 0xFFFF
    return word >> 14, word & 0x3FFF


def two_halves(taps):
    return taps > 4


def coefficient_accesses(words, taps=TAPS):
    """Register writes that load a list of packed words at index 0 upwards."""
    if not two_halves(taps):
        return [("COEF", n, word) for n, word in enumerate(words)]
    writes = []
    for n, word in enumerate(words):
        writes.append(("COEF", n, word & 0xFFFFFFFF))
        writes.append(("COEF_HIGH", n, (word >> 32) & 0xFFFF))
    return writes


FIRST_START, LAST_START = start_limits(TAPS)
DROP_THRESHOLD = drop_threshold(TAPS)


class StrobeSet:
    __slots__ = ("valid", "carried", "positions", "count", "profile", "taken", "skipped", "dropped", "shifted")

    def __init__(self):
        self.valid = False
        self.carried = 0
        self.positions = [0] * LANES
        self.count = 0
        self.profile = 0
        self.taken = 0
        self.skipped = False
        self.dropped = False
        self.shifted = False

    def lane_count(self, k):
        stride = 2 if self.profile else 1
        return (self.count + k // stride) % 5


class LaneRegisters:
    __slots__ = ("valid", "address_i", "address_q", "start_i", "start_q", "counts")

    def __init__(self):
        self.valid = 0
        self.address_i = [0] * LANES
        self.address_q = [0] * LANES
        self.start_i = [0] * LANES
        self.start_q = [0] * LANES
        self.counts = [0] * LANES


class Samples:
    __slots__ = ("valid", "y_i", "y_q", "counts")

    def __init__(self):
        self.valid = 0
        self.y_i = [0] * LANES
        self.y_q = [0] * LANES
        self.counts = [0] * LANES


class LeeboardTR:
    """One instance of leeboard_tr, or of leeboard_tr6 at six taps, at the clk_dsp level.

    The object holds the registers after a clock edge.  step() applies one
    edge and returns the ports after it.  A new object is in the state after
    edge e+1 of the reset timeline, so its first step() is edge e+2.
    """

    def __init__(self, gains=GAIN_RESET, taps=TAPS):
        if taps not in SUPPORTED_TAPS:
            raise ValueError("the model covers 3, 4 or 6 taps, not %d" % taps)
        self.tap_count = taps
        self.word_mask = (1 << (8 * taps)) - 1
        self.first_start, self.last_start = start_limits(taps)
        self.drop_threshold = drop_threshold(taps)
        self.gain_reset = tuple(gain_word(kp, ki) for kp, ki in gains)
        self.sram = [[0] * 256 for _ in range(2 * LANES)]
        self.taps = [[(0,) * taps] * 256 for _ in range(2 * LANES)]
        self.reset()

    # Reset values
    def reset(self):
        self.adc_i = [0] * WORD_SAMPLES
        self.adc_q = [0] * WORD_SAMPLES
        self.window_i = [0] * (3 * WORD_SAMPLES)
        self.window_q = [0] * (3 * WORD_SAMPLES)
        self.wake_request = 0
        self.sleep_request = 0
        self.partner_in_error = 0
        self.partner_in_valid = 0

        self.state = ASLEEP
        self.timer = 0
        self.profile = 0
        self.table_ok = False
        self.wake_ack = 0
        self.sleep_ack = 0

        self.control = CONTROL_RESET
        self.qoffset = 0
        self.gain = list(self.gain_reset)
        self.coef_sel = COEF_SEL_RESET
        self.events = 0
        self.drops = 0
        self.event_flags = 0
        self.complete = [False, False]
        self.load_next = [None, None]
        self.staged = None

        self.pointer = 0
        self.count = 0
        self.candidate_dp = 0
        self.candidate_pitch = INTEGRATOR_RESET >> 8

        self.strobes = StrobeSet()
        self.lanes = LaneRegisters()
        self.selected = Samples()
        self.read = Samples()
        self.products = Samples()
        self.sums = Samples()

        self.eq_i = [0] * LANES
        self.eq_q = [0] * LANES
        self.eq_valid = 0
        self.terms = (0, 0)
        self.lane_sum = (0, 0)
        self.error = (0, 0)
        self.partner_out_error = 0
        self.partner_out_valid = 0
        self.own_delayed = (0, 0)
        self.loop_sum = (0, 0)
        self.dp = 0
        self.integrator = INTEGRATOR_RESET

        # Partner exchange
        self.trained = False
        self.partner_earlier = (0, 0)
        self.pointer_sample = (0, 0)
        self.same_edge = False
        self.took_pitch = False
        self.keys_equal = False
        self.paired = False
        self.shift = 0
        self.count_shift = 0

    # Register file, clk_dsp side
    @property
    def pitch(self):
        return self.integrator >> 8

    @property
    def qoffset_value(self):
        return signed(self.qoffset, 10)

    def register_read(self, name):
        if name == "ID":
            return 0x54520001
        if name == "STATUS":
            return self.state | (self.profile << 2) | (int(self.complete[0]) << 3) | (int(self.complete[1]) << 4)
        if name == "EVENTS":
            return self.events
        if name == "DROPS":
            return self.drops
        if name == "CONTROL":
            return self.control
        if name == "QOFFSET":
            return self.qoffset
        if name == "GAIN0":
            return self.gain[0]
        if name == "GAIN1":
            return self.gain[1]
        if name == "PITCH":
            return self.pitch & POINTER_MASK
        if name == "POINTER":
            return self.pointer & POINTER_MASK
        if name == "COEF_SEL":
            return self.coef_sel
        raise KeyError(name)

    def register_write(self, write, state):
        """Apply one write after the edge; return True when it ends with PSLVERR.

        A write is (name, value) or ("COEF", n, data) and ("COEF_HIGH", n, data)
        for word index n.  A PSTRB value may follow; anything but 0xF is refused
        on the pclk side and changes nothing.
        """
        name = write[0]
        asleep = state == ASLEEP
        fields = 3 if name in ("COEF", "COEF_HIGH") else 2
        if len(write) > fields and write[fields] != 0xF:
            return True
        if name == "EVENTS":
            self.events &= ~write[1] & 0x3
        elif name == "DROPS":
            self.drops = 0
        elif name == "CONTROL":
            if not asleep:
                return True
            self.control = write[1] & 0x3
        elif name == "QOFFSET":
            self.qoffset = write[1] & 0x3FF
        elif name == "GAIN0":
            self.gain[0] = write[1] & 0x1F1F
        elif name == "GAIN1":
            self.gain[1] = write[1] & 0x1F1F
        elif name == "PITCH":
            if not asleep:
                return True
            self.integrator = saturate((write[1] & POINTER_MASK) << 8, INTEGRATOR_MIN, INTEGRATOR_MAX)
        elif name == "COEF_SEL":
            if (write[1] & 0x1F) > 19:
                return True
            self.coef_sel = write[1] & 0x11F
        elif name == "COEF":
            if not asleep:
                return True
            if two_halves(self.tap_count):
                self.staged = (write[1] & 0xFF, write[2] & 0xFFFFFFFF)
            else:
                self.coefficient_write(write[1], write[2])
        elif name == "COEF_HIGH":
            if not two_halves(self.tap_count):
                return False
            staged = self.staged
            self.staged = None
            if not asleep or staged is None or staged[0] != write[1] & 0xFF:
                return True
            self.coefficient_write(write[1], ((write[2] & 0xFFFF) << 32) | staged[1])
        elif name in ("ID", "STATUS", "POINTER"):
            pass
        else:
            raise KeyError(name)
        return False

    def coefficient_read(self, address, high=False):
        """Read one coefficient half of the macro that COEF_SEL selects; return (PRDATA, PSLVERR)."""
        if high and not two_halves(self.tap_count):
            return 0, False
        if self.state != ASLEEP:
            return 0, True
        word = self.sram[self.coef_sel & 0x1F][address & 0xFF]
        return ((word >> 32) & 0xFFFF, False) if high else (word & 0xFFFFFFFF, False)

    def coefficient_write(self, address, word):
        profile = (address >> 7) & 1
        phase = address & 0x7F
        word &= self.word_mask
        decoded = tuple(signed(word >> (8 * i), 8) for i in range(self.tap_count))
        if self.coef_sel & 0x100:
            macros = range(2 * LANES)
            if phase == 0:
                self.complete[profile] = False
                self.load_next[profile] = 1
            elif self.load_next[profile] == phase:
                self.load_next[profile] = phase + 1
                if phase == 127:
                    self.complete[profile] = True
                    self.load_next[profile] = None
            else:
                self.complete[profile] = False
                self.load_next[profile] = None
        else:
            macros = [self.coef_sel & 0x1F]
            self.complete[profile] = False
            self.load_next[profile] = None
        for macro in macros:
            self.sram[macro][address & 0xFF] = word
            self.taps[macro][address & 0xFF] = decoded

    # NCO step, stage P0 and P1
    def shift_step(self):
        return self.state == WAKING and self.timer == SHIFT_CYCLE

    def nco_step(self):
        stride = 2 if self.profile else 1
        pitch = self.candidate_pitch
        shifted = self.shift_step()
        shift = self.shift if shifted else 0
        base = self.pointer + self.candidate_dp + shift - 16 * ONE
        candidates = [wrap24(base + k * pitch) for k in range(CANDIDATES)]

        first = 10
        for k in range(0, 10, stride):
            if candidates[k] >= 0:
                first = k
                break

        strobes = StrobeSet()
        strobes.valid = self.state == ACTIVE and self.table_ok
        strobes.shifted = shifted
        index = first
        if first == 10:
            if not strobes.valid:
                if candidates[10] < 0:
                    index = 10 + stride
                    strobes.skipped = True
            elif candidates[10] < self.drop_threshold:
                index = 10 + stride
                strobes.dropped = True

        carried = 0
        for k in range(0, first, stride):
            carried |= 1 << k
        strobes.carried = carried
        strobes.positions = [candidates[k] + 16 * ONE for k in range(LANES)]
        strobes.count = self.count
        strobes.profile = self.profile
        strobes.taken = index // stride

        next_pointer = candidates[index]
        next_count = (self.count + index // stride + (self.count_shift if shifted else 0)) % 5
        return strobes, next_pointer, next_count

    # Lane phase generator, stage P2
    def phase_step(self):
        strobes = self.strobes
        lanes = LaneRegisters()
        lanes.valid = strobes.carried if strobes.valid else 0
        q = self.qoffset_value
        profile_bit = strobes.profile << 7
        for k in range(LANES):
            position = strobes.positions[k] >> 8
            for tributary, offset in ((0, 0), (1, q)):
                shifted = position + offset
                start = 16 + (shifted >> 10) - ((self.tap_count + 1) // 2) + 1
                start = saturate(start, self.first_start[k], self.last_start[k])
                address = profile_bit | ((shifted >> 3) & 0x7F)
                if tributary == 0:
                    lanes.start_i[k] = start
                    lanes.address_i[k] = address
                else:
                    lanes.start_q[k] = start
                    lanes.address_q[k] = address
            lanes.counts[k] = strobes.lane_count(k)
        return lanes

    # Window select, SRAM read and filter, stages WS to M2
    def filter_step(self):
        lanes = self.lanes
        out = Samples()
        out.valid = lanes.valid
        out.counts = lanes.counts
        if not lanes.valid:
            return out
        window_i = self.window_i
        window_q = self.window_q
        count = self.tap_count
        for k in range(LANES):
            if not (lanes.valid >> k) & 1:
                continue
            s = lanes.start_i[k]
            acc = sum(map(mul, self.taps[k][lanes.address_i[k]], window_i[s:s + count]))
            out.y_i[k] = saturate((acc + 32) >> 6, -32, 31)
            s = lanes.start_q[k]
            acc = sum(map(mul, self.taps[LANES + k][lanes.address_q[k]], window_q[s:s + count]))
            out.y_q[k] = saturate((acc + 32) >> 6, -32, 31)
        return out

    # Partner exchange
    def outgoing_word(self):
        cycle = self.timer if self.state == WAKING else None
        low = self.integrator & POINTER_MASK
        if cycle == PITCH_CYCLE:
            return state_word(WORD_PITCH_LOW, ((low & 0x3FF) << 4) | (int(self.trained) << 3))
        if cycle == POINTER_CYCLE:
            return state_word(WORD_POINTER_HIGH, (self.pointer & POINTER_MASK) >> 10)
        if cycle == POINTER_CYCLE + 1:
            pointer, count = self.pointer_sample
            return state_word(WORD_POINTER_LOW, ((pointer & 0x3FF) << 4) | (count << 1))
        return state_word(WORD_PITCH_HIGH, low >> 10)

    def exchange_step(self, integrator):
        """Return the exchange registers after the edge, with the integrator and trained flag."""
        registers = {
            "trained": self.trained or bool(self.error[1]),
            "integrator": integrator,
            "pointer_sample": self.pointer_sample,
            "same_edge": self.same_edge,
            "took_pitch": self.took_pitch,
            "keys_equal": self.keys_equal,
            "paired": self.paired,
            "shift": self.shift,
            "count_shift": self.count_shift,
        }
        if self.state != WAKING:
            return registers
        cycle = self.timer
        earlier_kind, earlier = word_fields(self.partner_earlier[0])
        later_kind, later = word_fields(self.partner_in_error)
        idle = (self.control & 0x2) and not self.partner_earlier[1] and not self.partner_in_valid

        # Record the own pointer and count of the pointer cycle
        if cycle == POINTER_CYCLE:
            registers["pointer_sample"] = (self.pointer, self.count)

        # Step 1, integrator and trained flag
        if cycle == TAKE_PITCH_CYCLE:
            same_edge = bool(idle) and (earlier_kind, later_kind) == (WORD_PITCH_HIGH, WORD_PITCH_LOW)
            partner_trained = (later >> 3) & 1
            partner_low = (earlier << 10) | (later >> 4)
            partner_key = (partner_trained << 24) | partner_low
            own_key = (int(self.trained) << 24) | (self.integrator & POINTER_MASK)
            took = same_edge and partner_key > own_key
            registers["same_edge"] = same_edge
            registers["took_pitch"] = took
            registers["keys_equal"] = same_edge and partner_key == own_key
            if took:
                registers["integrator"] = (INTEGRATOR_RESET & ~POINTER_MASK) | partner_low
                registers["trained"] = bool(partner_trained)

        # Step 2, pairing, partner shift and count shift
        if cycle == TAKE_POINTER_CYCLE:
            paired = bool(idle) and (earlier_kind, later_kind) == (WORD_POINTER_HIGH, WORD_POINTER_LOW)
            shift = 0
            count_shift = 0
            if self.same_edge and paired:
                partner = (signed((earlier << 10) | (later >> 4), 24), (later >> 1) & 0x7)
                own = self.pointer_sample
                if self.took_pitch or (self.keys_equal and partner > own):
                    shift = wrap24(partner[0] - own[0])
                    count_shift = (partner[1] - own[1]) % 5
                    if shift > 0:
                        shift -= (2 if self.profile else 1) * (self.integrator >> 8)
                        count_shift = (count_shift - 1) % 5
            registers["paired"] = paired
            registers["shift"] = shift
            registers["count_shift"] = count_shift
        return registers

    # Controller
    def controller_step(self):
        state = self.state
        timer = self.timer
        wake = self.wake_request and not self.sleep_request
        sleep = self.sleep_request and not self.wake_request
        latch = False
        if state == ASLEEP:
            if wake:
                state = WAKING
                timer = 0
                latch = True
        elif state == WAKING:
            if timer == WAKING_CYCLES - 1:
                state = ACTIVE
            else:
                timer += 1
        elif state == ACTIVE:
            if sleep:
                state = DRAIN
                timer = 0
        elif timer == DRAIN_CYCLES - 1:
            state = ASLEEP
        else:
            timer += 1
        return state, timer, latch

    def step(self, inputs=None, writes=()):
        """Apply one clk_dsp edge.  inputs holds the port values sampled at it."""
        inputs = inputs or {}
        if inputs.get("rst"):
            self.reset()
            return self.outputs([True] * len(writes))
        apb_reset = bool(inputs.get("apb_rst"))
        if apb_reset:
            self.staged = None

        # Timing core
        strobes, next_pointer, next_count = self.nco_step()
        state, timer, latch = self.controller_step()

        # Loop filter, stages L1 and L2, then the NCO's candidate registers
        kp = self.gain[self.profile] & 0x1F
        ki = (self.gain[self.profile] >> 8) & 0x1F
        candidate_dp = self.dp
        candidate_pitch = self.integrator >> 8
        u, update = self.loop_sum
        if update:
            dp = saturate((16 * u) >> kp, -DP_LIMIT, DP_LIMIT) if kp else 0
            integrator = saturate(self.integrator + (u >> ki), INTEGRATOR_MIN, INTEGRATOR_MAX) if ki else self.integrator
        else:
            dp = 0
            integrator = self.integrator
        own, own_valid = self.own_delayed
        if not (self.control & 0x2 and self.partner_in_valid):
            loop_sum = (3 * own, own_valid)
        elif self.paired:
            pair_sum = own + self.partner_in_error
            loop_sum = (pair_sum + (pair_sum >> 1), own_valid)
        else:
            loop_sum = (2 * own + self.partner_in_error, own_valid)
        exchange = self.exchange_step(integrator)

        # Partner registers, stage X
        error, error_valid = self.error
        own_delayed = (self.partner_out_error, self.partner_out_valid)
        partner_out_error = error if error_valid else self.outgoing_word()

        # Detector, stages T1 to T3
        total, total_valid = self.lane_sum
        new_error = (saturate(total >> 5, -32768, 32767), total_valid)
        lane_sum = self.terms
        sums = self.sums
        power_sum = 0
        for k in range(LANES):
            if (sums.valid >> k) & 1:
                power_sum += (sums.y_i[k] ** 2 + sums.y_q[k] ** 2) * WEIGHTS[sums.counts[k]]
        terms = (power_sum, 1 if sums.valid else 0)

        # Lane pipeline, stages P2 to O
        eq_i = list(sums.y_i)
        eq_q = list(sums.y_q)
        eq_valid = sums.valid
        new_sums = self.products
        new_products = self.read
        new_read = self.selected
        new_selected = self.filter_step()
        new_lanes = self.phase_step()

        # Window and port registers
        window_i = self.window_i[WORD_SAMPLES:] + self.adc_i
        window_q = self.window_q[WORD_SAMPLES:] + self.adc_q
        adc_i = [int(x) for x in inputs.get("adc_i", [0] * WORD_SAMPLES)]
        adc_q = [int(x) for x in inputs.get("adc_q", [0] * WORD_SAMPLES)]

        # Commit the edge
        old_state = self.state
        self.pointer = next_pointer
        self.count = next_count
        self.strobes = strobes
        self.candidate_dp = candidate_dp
        self.candidate_pitch = candidate_pitch
        self.dp = dp
        for name, value in exchange.items():
            setattr(self, name, value)
        self.loop_sum = loop_sum
        self.own_delayed = own_delayed
        self.partner_out_error = partner_out_error
        self.partner_out_valid = error_valid
        self.error = new_error
        self.lane_sum = lane_sum
        self.terms = terms
        self.eq_i = eq_i
        self.eq_q = eq_q
        self.eq_valid = eq_valid
        self.sums = new_sums
        self.products = new_products
        self.read = new_read
        self.selected = new_selected
        self.lanes = new_lanes
        self.window_i = window_i
        self.window_q = window_q
        self.adc_i = adc_i
        self.adc_q = adc_q

        if latch:
            self.profile = self.control & 0x1
            self.table_ok = self.complete[self.profile]
        self.state = state
        self.timer = timer
        self.wake_ack = 1 if state == ACTIVE and self.wake_request else 0
        self.sleep_ack = 1 if state == ASLEEP and self.sleep_request else 0
        self.wake_request = 1 if inputs.get("sched_wake_req") else 0
        self.sleep_request = 1 if inputs.get("sched_sleep_req") else 0
        self.partner_earlier = (self.partner_in_error, self.partner_in_valid)
        self.partner_in_error = signed(int(inputs.get("partner_in_error", 0)), 16)
        self.partner_in_valid = 1 if inputs.get("partner_in_valid") else 0

        if apb_reset:
            refused = [True] * len(writes)
        else:
            refused = [self.register_write(write, old_state) for write in writes]

        # Drop a staged low half outside ASLEEP, so that a wake discards it
        if self.state != ASLEEP:
            self.staged = None

        # Count the event flags of the last edge
        # The NCO and controller register their flags and the register file counts them one edge later, so a flag wins over a clear at that edge.
        if self.event_flags & EVENT_DROP:
            self.drops = min(self.drops + 1, 0xFFFF)
        self.events |= self.event_flags
        self.event_flags = (EVENT_DROP if strobes.dropped else 0) | (EVENT_TABLE_MISS if latch and not self.table_ok else 0)
        return self.outputs(refused)

    def outputs(self, refused=()):
        return {
            "eq_i": [y if (self.eq_valid >> k) & 1 else 0 for k, y in enumerate(self.eq_i)],
            "eq_q": [y if (self.eq_valid >> k) & 1 else 0 for k, y in enumerate(self.eq_q)],
            "eq_valid": self.eq_valid,
            "partner_out_error": self.partner_out_error,
            "partner_out_valid": self.partner_out_valid,
            "sched_wake_ack": self.wake_ack,
            "sched_sleep_ack": self.sleep_ack,
            "pslverr": list(refused),
            "p": self.pointer,
            "h": self.pitch,
            "integrator": self.integrator,
            "trained": int(self.trained),
            "count": self.count,
            "state": self.state,
            "dp": self.dp,
            "error": self.error[0],
            "error_valid": self.error[1],
        }
