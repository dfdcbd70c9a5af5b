leeboard-TR specification
=========================

leeboard-TR recovers symbol timing for one polarization of a coherent-PON ONU
receiver. Every clk_dsp cycle it takes one ADC word of 16 I and 16 Q samples,
interpolates up to ten output samples per tributary at strobe positions set by
an NCO, and passes them east with a lane-valid mask. A reduced-complexity
Godard timing error detector on the decimated stream, summed with the partner
polarization's error, drives a PI loop filter that steers the NCO. Between its
own bursts the block sleeps behind regional clock gates, and the NCO keeps its
phase and frequency.

The ONU DSP carries two instances, X and Y, one per polarization. They share
clk_dsp and the ADC word timing, and they exchange timing errors over the
north partner bus.

The block is built at two levels from the same RTL and flow scripts.
leeboard_tr, released as release 1.1, has three taps per lane filter. Its
derivative leeboard_tr6 has six, with 64-bit coefficient macros in place of
the 32-bit ones, and the same function, ports, clocks, modes, targets and
throughput. Both top modules take their ports and body from
rtl/tr_top_ports.svh and rtl/tr_top_body.svh, so the hierarchy below the top
is the same at both levels. Where the levels differ, this document gives a
table column or a section per level, and everything else holds at both.

.. list-table:: Levels
   :header-rows: 1

   * - Item
     - leeboard_tr
     - leeboard_tr6
   * - Top module
     - leeboard_tr (rtl/leeboard_tr.sv)
     - leeboard_tr6 (rtl/leeboard_tr6.sv)
   * - TAPS
     - 3
     - 6
   * - Coefficient macros
     - 20 fakeram7_256x32, 8.36 x 42 um, 32-bit words
     - 20 fakeram_256x64, 16.72 x 42 um, 64-bit words
   * - Coefficient word
     - 24 bits, one APB access
     - 48 bits, two APB accesses
   * - Cells at synthesis
     - planned 50,000
     - about 82,000 with buffers and ties (81,585 at the first full-size synthesis), ceiling 164,000 in the sign-off limits (twice the corrected planned size)
   * - Design file
     - design.json
     - design_tr6.json
   * - Sign-off configuration
     - signoff/leeboard_tr.toml
     - signoff/leeboard_tr6.toml

Each level has its own outline, floorplan and build folder. The plan
scaled leeboard_tr6 from a four-tap synthesis to about 90,000 cells. Its
first full-size synthesis gave 81,585 cells and 20 macros (runs/tr6_synthesis.rst),
about 9% fewer, mainly because each sample window came to 9,486 cells
against the 11,000 that the scaling gave, so the planned size is about
82,000.

The ports, registers and handshakes are given in the interface description
(leeboard-TR interface). This document gives the function, the arithmetic and
the cycle timing to the bit, so that the reference model and the RTL agree
exactly.

Rates and sizes
---------------

clk_dsp runs at 1.125 GHz (888.8 ps in the constraints). The ADC delivers 16
samples per tributary per cycle, which is 18 GS/s.

.. list-table::
   :header-rows: 1

   * - Profile
     - Symbol rate
     - ADC samples per symbol
     - Strobe spacing (samples)
     - Active lanes
     - Output samples per cycle
   * - 0
     - 9 GBd
     - 2
     - h = 1.6
     - 0 to 9
     - 10
   * - 1
     - 4.5 GBd
     - 4
     - 2h = 3.2
     - 0, 2, 4, 6, 8
     - 5

At both rates the output is 1.25 samples per symbol, so output sample n lies
at symbol phase 0.8n. Lane k's strobe stays near sample 1.6k at both rates,
and the odd lanes are gated off at 4.5 GBd.

The size parameter TAPS sets the taps per lane filter. leeboard_tr is built
at TAPS 3, chosen at the first synthesis to bring the block nearest its
planned 50,000 cells: at 4 taps the logic came to 61,673 cells, and 3 taps
removes about 17% of it. leeboard_tr6 is built at TAPS 6. The RTL accepts
3 to 6. At 3 and 4 a coefficient word fits the 32-bit macro and one APB
access, and at 5 and 6 it needs the 64-bit macro and two accesses. TAPS 4
and 5 are not built, and release 1.1 is signed off at TAPS 3.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample, output sample
     - 6-bit two's complement, -32 to 31
   * - Coefficient
     - 8-bit two's complement, 64 is unity gain
   * - Pointer p, positions t
     - 24-bit two's complement, 18 fraction bits (range -32 to 32 samples)
   * - Pitch h
     - 24-bit unsigned, 18 fraction bits, held between 1.55 and 1.65
   * - Frequency integrator
     - 32 bits, 26 fraction bits, h is its upper 24 bits
   * - Q offset q
     - 10-bit two's complement in units of 1/1024 sample (-0.5 to +0.499)
   * - Detector error
     - 16-bit two's complement

Arithmetic on p, t and h wraps at 24 bits. The ranges below keep every value
far from the wrap.

Sample window
-------------

Each tributary has its own window of three words, W0 (oldest), W1 and W2
(newest), with sample indexes 0 to 47. W0 holds 0 to 15, W1 16 to 31 and W2 32
to 47, and within a word sample 0 (bits 5:0 of the port) is the earliest.
Let A(n) be the ADC port register after clock edge n. The window shifts every
cycle:

* W2(n) = A(n-1)
* W1(n) = A(n-2)
* W0(n) = A(n-3)

A position t is measured in samples from the start of W1, so window index
16 + floor(t) holds the sample at or just before t. A lane filter with TAPS
taps reads the samples from index s = 16 + floor(t) - ceil(TAPS/2) + 1
upward. That is floor(t) - 1 to floor(t) + 1 at TAPS 3, floor(t) - 1 to
floor(t) + 2 at TAPS 4 and floor(t) - 2 to floor(t) + 3 at TAPS 6.

Each lane and tributary has its own selector, which picks TAPS consecutive
samples starting at s. The selector of lane k covers only the starts that
lane k can reach:

* smallest start: floor(1.55 k) (the overflow limit below, the smallest
  pitch and the most negative Q offset)
* largest start: min(33 - ceil(TAPS/2), 17 - ceil(TAPS/2) +
  floor(1.65 (k + 2) + 0.625)) (the largest pointer at 4.5 GBd, the largest
  pitch, the largest Q offset and the proportional step), which is
  min(31, 15 + floor(1.65 (k + 2) + 0.625)) at TAPS 3 and 4 and
  min(30, 14 + floor(1.65 (k + 2) + 0.625)) at TAPS 6

The smallest start is the same at every size, because the overflow limit
moves up by one sample where the selector reaches one sample further below
floor(t).

.. list-table:: Selector starts and samples read by lane
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - First start
     - 0
     - 1
     - 3
     - 4
     - 6
     - 7
     - 9
     - 10
     - 12
     - 13
   * - Last start, TAPS 3 or 4
     - 18
     - 20
     - 22
     - 23
     - 25
     - 27
     - 28
     - 30
     - 31
     - 31
   * - Last start, TAPS 6
     - 17
     - 19
     - 21
     - 22
     - 24
     - 26
     - 27
     - 29
     - 30
     - 30
   * - Samples read, TAPS 3
     - 21
     - 22
     - 22
     - 22
     - 22
     - 23
     - 22
     - 23
     - 22
     - 21
   * - Samples read, TAPS 6
     - 23
     - 24
     - 24
     - 24
     - 24
     - 25
     - 24
     - 25
     - 24
     - 23

At TAPS 6 lane 8 reads window indexes 12 to 35, which is 24 samples, and
lanes 6 to 9 reach into W2.

A start outside the lane's range is clamped to the nearest end. This can only
happen with a strobe that is not valid.

Strobes, pointer and rates
--------------------------

The NCO holds the pointer p, the position of lane 0's strobe relative to the
start of W1. Lane k's strobe is at t_k = p + k h. The stride σ is that of
the profile latched at the last wake (STATUS[2]), in every state: σ = 1 at
profile 0 and σ = 2 at profile 1, so the strobe spacing is s = σ h. The lanes
that may carry a strobe are L = {0, ..., 9} at profile 0 and
L = {0, 2, 4, 6, 8} at profile 1.

NCO step
~~~~~~~~

At each clock edge n the NCO computes one strobe set from its registers after
edge n-1. The set applies to the window after edge n+1. With dp the
proportional step of the loop filter (below) and h the current pitch:

1. Form the candidates c_k = p + dp + k h - 16 for k = 0 to 12. The strobe
   of lane k lies at t_k = c_k + 16.
2. Let K be the smallest k in L with c_k >= 0, or 10 if there is none. The
   lanes k in L with k < K carry strobes. The number of strobes taken is
   K / σ.
3. The next pointer is p_next = c_K.
4. Backlog and renormalization. If K = 10, then:

   * in a step whose set is not marked valid (ASLEEP, WAKING, DRAIN, or a
     burst whose table is incomplete), if c_10 < 0, the next pointer is
     c_(10+σ) instead and one more strobe is counted as taken (a skipped
     strobe). Repeated every cycle, this brings p into [0, s) before DRAIN
     ends, so backlog builds only within a burst and every burst starts with
     p in [0, s).
   * in a step whose set is marked valid, if c_10 is below the drop threshold
     D (table below), the next pointer is c_(10+σ), one more strobe is
     counted as taken (a dropped strobe), and the drop counter advances.

5. Partner shift. In the shift step of a wake (Partner exchange), every
   candidate also includes the partner shift τ, c_k = p + dp + τ + k h - 16,
   and the count advances by the count shift as well. τ and the count shift
   are 0 in every other step.

The strobe count modulo 5 advances by the number of strobes taken, including
skipped and dropped ones, and by the count shift. The count registered
with a strobe set is the count of lane 0's strobe before the advance, and
lane k's strobe has count (count + k / σ) mod 5. The count is kept in the
always-on NCO, so it keeps step through sleep, skips and drops.

The drop threshold is D = -(17 - ceil(TAPS/2)) + 5/8 sample. With dp limited
to ±1/8 sample and the Q offset to ±1/2 sample, it keeps the I and Q
positions of lane 0 in every valid set at or above the overflow limit
P = D - 5/8, so the lowest tap of every valid lane stays at or above window
index 0 whatever QOFFSET holds.

.. list-table:: Overflow limit
   :header-rows: 1

   * - Limit
     - TAPS 3 or 4 (leeboard_tr)
     - TAPS 6 (leeboard_tr6)
   * - Overflow limit P, lower of the I and Q positions
     - -15.0
     - -14.0
   * - Drop threshold D on c_10
     - -14.375
     - -13.375

The next pointer always stays below s, and the pointer that a valid set
uses (with its dp) stays in [P + 1/2, s + 0.125). Since h stays in
[1.55, 1.65] and τ lies in (-s, 0], c_7 is always negative, so K is 8, 9 or
10. The drop test does not read QOFFSET, so a QOFFSET write can land at any
edge.

A strobe is valid when its lane carries a strobe and the controller marks the
set valid (state ACTIVE and the table of the latched profile complete). The
lanes' SRAMs are enabled only for valid strobes.

Frequency offset and burst length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the OLT's symbols run faster than the ADC's nominal rate, h falls below
1.6, ten strobes span less than 16 samples, and p drifts downward into W0.
W0 absorbs 15 samples of backlog at leeboard_tr and 14 at leeboard_tr6,
whose selectors reach one sample further back. At a residual frequency
offset of 20 ppm the backlog grows by 16 x 20e-6 = 3.2e-4 samples per cycle.
A burst starts with p in [0, s). From p = 0 it can build -D samples of
backlog before its first drop, which is W0 less 1/8 sample for dp and half
a sample for the Q offset.

.. list-table:: Burst length at 20 ppm
   :header-rows: 1

   * - Level
     - Backlog before the first drop
     - Cycles
     - Time at 1.125 GHz
   * - leeboard_tr
     - 14.375 samples
     - 44,900
     - 39.9 us
   * - leeboard_tr6
     - 13.375 samples
     - 41,800
     - 37.2 us

These lengths are derived, not simulated.

When the symbols run slower, h exceeds 1.6, the tenth strobe falls past the
end of W1 in some cycles, and those cycles carry nine valid lanes. The loop
holds h within 1.55 to 1.65, which is 3% either side and far more than any
PON clock offset.

Q offset
~~~~~~~~

The Q strobe of lane k is at t_k + q, so the Q filter reads its own taps and
coefficient phase. q trims I/Q skew by up to half a sample either way.

Lane phase generator
--------------------

The phase generator registers each strobe set as lane positions and derives,
for each lane and tributary, the window start index and the SRAM address.
For a position t (t_k for I, t_k + q for Q, computed on bits 23:8 of the
position, which is exact because q has 10 fraction bits):

* integer part floor(t), from bits 23:18
* filter phase φ = bits 17:11, the upper 7 of the 18 fraction bits
* SRAM address {profile, φ}
* window start 16 + floor(t) - ceil(TAPS/2) + 1, clamped to the lane's range

The profile bit is the profile latched at wake, which travels with each
strobe set.

Interpolator lanes
------------------

Each lane has an I filter and a Q filter, each with its own SRAM. The SRAM
word at {profile, φ} holds the coefficients of phase φ: coefficient i (for
the sample at start + i) in bits 8i+7 to 8i. The word has 8 x TAPS bits.
Bits 31:24 of the 32-bit macro of leeboard_tr and bits 63:48 of the 64-bit
macro of leeboard_tr6 are written as 0 and not used. The filter computes

   acc = sum over i of coef_i x_i

   y = saturate((acc + 32) >> 6)

with an arithmetic shift and saturation to -32 to 31. Each product is 14
bits wide and the sum 14 + clog2(TAPS) bits, which is 16 at leeboard_tr and
17 at leeboard_tr6. The coefficient tables
of both profiles are derived by the reference model and loaded by software.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Content
   * - P0, P1
     - n
     - timing core
     - NCO step, lane positions, valid flags and count registered
   * - P2
     - n+1
     - lane and window
     - SRAM address and valid at the lane, window start at the window
   * - W
     - n+1
     - window
     - window holds the words that the set applies to
   * - WS
     - n+2
     - window
     - selected taps registered; SRAM read at this edge
   * - R, S
     - n+3
     - lane
     - coefficient word and taps registered
   * - M1 to MF
     - n+4 to n+3+F
     - lane
     - lane filter stages (table below)
   * - O
     - n+4+F
     - east edge
     - eq_data and eq_valid
   * - T1
     - n+4+F
     - detector
     - sample power times phase weight
   * - T2
     - n+5+F
     - detector
     - lane sum
   * - T3
     - n+6+F
     - detector
     - cycle error
   * - X
     - n+7+F
     - north edge
     - partner_out registered, partner_in registered (partner's T3 of the same set at n+8+F)
   * - L1
     - n+9+F
     - timing core
     - weighted sum of own error (delayed to n+8+F) and partner error
   * - L2
     - n+10+F
     - timing core
     - proportional step dp and integrator update
   * - P0
     - n+12+F
     - timing core
     - first NCO step that uses the update

F is the number of lane filter stages after R, S, given for each level in
the table below. The loop filter's registers after edge n+10+F feed the
NCO's candidate registers at edge n+11+F, and the pointer registered at
edge n+12+F is the first that the update moves. An ADC word registered at
edge a lies in W1 after edge a+2, so its strobes are computed at edge a+1
and the pointer update from it lands at edge a+13+F. The upper lanes' taps
can reach the first samples of W2, so a word can also reach the pointer one
cycle earlier. The loop latency, ADC port to NCO update with the partner
exchange, is therefore 12+F to 13+F cycles against a limit of 20. The
port-to-port depths are 5+F cycles from ADC to eq_data (the word in W1) and
8+F cycles from ADC to partner_out_error.

.. list-table:: Filter stages and depths by level
   :header-rows: 1

   * - Item
     - leeboard_tr
     - leeboard_tr6
   * - Filter stages after R, S
     - M1 products, M2 sum of three, round and saturate (F = 2)
     - M1 products, M2 sum of six, round and saturate (F = 2)
   * - ADC to eq_data
     - 7 cycles
     - 7 cycles
   * - ADC to partner_out_error
     - 10 cycles
     - 10 cycles
   * - Wake request registered to first eq_valid
     - 22 cycles
     - 22 cycles
   * - Loop latency, ADC to NCO update
     - 15 cycles, measured by tests/loop_latency
     - 15 cycles, measured by tests/loop_latency

leeboard_tr6 keeps two filter stages. Its first placement met setup at SS
with 23.2 ps to spare (ideal clocks, scan flops and clock gates in, 5% OCV,
27 ps uncertainty), the sum of six products included (runs/tr6_first_pass.rst),
so no third stage is needed. The wake figure is the sign-off bench's at both
levels.

Timing error detector
---------------------

The detector works on the outputs of the last filter stage (MF) for the
valid lanes of one strobe set.
For a valid lane k with output samples y_I and y_Q and count c_k:

   pw_k = y_I^2 + y_Q^2

   e = saturate16((sum over valid k of pw_k W[c_k]) >> 5)

with W = [0, -61, -38, 38, 61] for counts 0 to 4, which is 64 sin(2π 0.8 c)
rounded, and an arithmetic shift. The error is valid when the set has at
least one valid lane. It estimates minus the sine of the timing phase of the
symbol-rate line in the signal power, so a negative error means the strobes
are late.

Loop filter
-----------

The loop filter updates only on a valid own error. The own error is delayed
one cycle to meet the partner's registered error. With PARTNER_EN set and
partner_in_valid high in that cycle, the sum is

   u = s + (s >> 1) with s = e_own + e_partner in a paired burst, else u = 2 e_own + e_partner

and otherwise u = 3 e_own (18 bits). A burst is paired when its wake
completed the partner exchange (Partner exchange). With shifts kp and ki from the gain
register of the latched profile (0 turns a path off):

* dp = (16 u) >> kp, saturated to ±32767 (1/8 sample), applied once
* integrator += sign-extended u >> ki, saturated to 0x06333334 and
  0x06999999 (the nearest values inside 1.55 and 1.65)

Cycles without a valid own error give dp = 0 and hold the integrator, so the
integrator holds through sleep. Where both errors are alike, each sum is
about 3 e, the loop gain that the reset gains are set for. In a paired burst
both errors have the same weight, so the two instances, which hold one
state, make the same update.
Outside it the own error counts twice the partner's, so the phase
difference of two instances that woke at different edges decays. The
reference model gives the
gain values in the register reset values. A PITCH write sets the integrator
to {h, 8'h00}, clamped to the same limits, because the NCO's lane selection
and the integrator's width rely on h staying in range. Only the integrator's
low 24 bits are stored, since its upper 8 bits are 0x06 throughout the range.
For the same reason the top byte of h is the parameter PITCH_TOP of the loop
filter, NCO and register file, and only the low 16 bits of h pass between
them.

The detector's gain per sample of timing error is about six times lower at
4.5 GBd, where a cycle carries half as many output samples and a sample is
half as large a part of a symbol. The gains are therefore set per profile.
Note that the detector at 1.25 samples per symbol has self-noise, so the
locked timing wanders by 0.03 to 0.065 symbol RMS in the reference model at
these gains, with 500-set windows up to about 0.09 symbol. After a one-sided
reset, the reset instance takes its partner's state at the first wake that
both take at the same edge, and from that wake on lane k of X and lane k of
Y sample the same instant in every set.

The relock limit of 4,000 cycles bounds every burst of the relock
measurement. The sign-off bench runs one burst at each rate (tests relock9
and relock45), and the relock test (tests/relock_tail) runs those tests with
150 symbol sequences at each rate, each with the first strobes before and
after the symbol centre; the relock figure is the worst of its bursts. Each
burst runs one instance from reset with its partner input mirrored from its
own output, with the reference model's coefficient tables
(tests/cases/coefficients.hex at three taps, tests/cases/coefficients6.hex
at six), at the reset gains and the reset pitch of 1.6, for 6,000 cycles. The signal is QPSK with raised-cosine pulses of roll-off 0.2
at ±15.8 LSB per tributary, with no noise beyond the 6-bit rounding. The
symbols run 40 ppm slow at 9 GBd and 20 ppm slow at 4.5 GBd, so the whole
offset is the frequency step since the last lock, and the first strobes
lie 0.45 symbol from lock. The bench takes the phase of the count-0
strobes in blocks of 100 cycles. The loop counts as locked from the first
block at which the spans of 5 blocks starting at it and at each of the next
15 blocks, as far as they end within the burst, all have an RMS phase below
0.1 symbol, the phase taken from the symbol centre and not from the locked
mean. The relock figure is the cycles from the wake to that block. A 64-set window is too short a
criterion at roll-off 0.2, because the locked phase averaged over 64 sets
wanders by more than 1/8 symbol over thousands of cycles.

Partner exchange
----------------

Two instances joined at the partner bus, with PARTNER_EN set in both, hold
one timing state: the pointer, the strobe count and the integrator. Each
wake that both take at the same edge copies the state of one instance into
the other. From then on both make the same NCO steps and loop updates, so
lane k of X and lane k of Y carry the same instant and count in every set.
They stay together until one of them sleeps, is reset, misses its table or
takes a PITCH or GAIN write that the other does not take, and the next wake
that both take at the same edge brings them together again. A wake that
only one instance takes leaves both states as they are.

partner_out_error carries the own error with partner_out_valid high. While
it is low, it carries a state word, with its type in bits 15:14 and its
content in bits 13:0. Wake cycle j is the cycle after edge w+1+j, the
(j+1)th cycle in WAKING (Sleep, wake and loads).

.. list-table:: State words
   :header-rows: 1

   * - Type
     - Content
     - Registered at the end of
   * - 0
     - integrator bits 23:10
     - every cycle not named below
   * - 1
     - integrator bits 9:0, trained flag, 3'b000
     - wake cycle 1
   * - 2
     - bits 23:10 of the pointer in wake cycle 6
     - wake cycle 6
   * - 3
     - bits 9:0 of that pointer, its count, 1'b0
     - wake cycle 7

The trained flag is set by the first valid own error after rst_dsp_n. With
PARTNER_EN set, an instance takes its partner's state in three steps:

1. In wake cycle 3 it holds the partner's words of wake cycles 0 and 1. If
   they are of types 0 and 1 and partner_in_valid was low for both, the
   partner woke at the same edge. If the partner's key, its trained flag
   above its integrator, is higher than the own key, the instance takes the
   partner's integrator and trained flag at the end of wake cycle 3. From
   wake cycle 5 on both NCOs use the same pitch, so their strobe trains keep
   a fixed distance.
2. In wake cycle 9 it holds the partner's words of types 2 and 3, which give
   the partner's pointer p_P and count c_P of wake cycle 6, and its own p_O
   and c_O of that cycle. It follows the partner if it took the partner's
   integrator in step 1, or if both keys were equal and {p_P, c_P} is higher
   than {p_O, c_O}. The burst is paired if these words were of types 2 and
   3 and partner_in_valid was low for both. The follower sets the partner shift τ = p_P - p_O and
   the count shift (c_P - c_O) mod 5. If τ > 0, it takes one spacing off
   τ and 1 off the count shift. Both pointers lie in [0, s), so τ lies in
   (-s, 0].
3. The NCO step at the end of wake cycle 11 adds τ and the count shift
   (Strobes, pointer and rates), so the follower moves onto its partner's
   strobe train and count. The steps of wake cycles 12 and 13 renormalize,
   and both pointers are then the same value in [0, s).

Note that an instance whose partner does not wake at the same edge sees
other word types in wake cycle 3 or 9, and keeps its own state.

Sleep, wake and loads
---------------------

The burst and sleep controller has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Regional gates
     - Strobes
     - Leaves when
   * - ASLEEP
     - closed (loader may open lanes)
     - none, p renormalized
     - wake request alone and no macro access in progress
   * - WAKING
     - open
     - computed, not valid
     - after 14 cycles
   * - ACTIVE
     - open
     - valid if the table is complete
     - sleep request alone
   * - DRAIN
     - open
     - computed, not valid
     - after 16 cycles

Let w be the edge at which the controller's input register first holds
sched_wake_req high with sched_sleep_req low, in ASLEEP. The sequence is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - w+1
     - state WAKING, profile latched, gate enables set, table checked
   * - w+2
     - gated registers clocked, A takes the first fresh word
   * - w+5
     - integrator taken from the partner (Partner exchange)
   * - w+13
     - partner shift step
   * - w+15
     - state ACTIVE, sched_wake_ack high
   * - w+16
     - first valid strobe set
   * - w+20+F
     - first eq_valid at the port

The first valid output therefore follows the registered wake request by
the wake depth of the table in Pipeline and latency, against a limit of 32
at both levels. A wake that meets a macro access in progress starts up to 8
cycles later (Memories), and a staged coefficient half never delays it.

On a sleep request registered at edge r in ACTIVE, the state becomes DRAIN at
r+1 and the last valid strobe set is the one computed at r+1. Its output
leaves at r+5+F, its error at r+8+F, and its loop update lands at r+11+F,
so the 16 cycles of DRAIN also cover a third filter stage. At r+17
the state becomes ASLEEP, the gate enables fall and sched_sleep_ack rises, so
eq_valid and partner_out_valid are low through the gap and no register holds
a valid flag while its gate is closed.

A request acts only while the other request is low. With both high, the
controller stays in its state and acknowledges the one that matches it
(sleep in ASLEEP, wake in ACTIVE). WAKING and DRAIN always run to the end.
Each acknowledge stays high while its request stays high in the matching
state and falls at the edge after the one that registers the request low.
The profile is latched at
each wake and the odd lanes' gates stay closed through a 4.5 GBd burst.

A wake whose latched profile has an incomplete table marks no strobe valid
for the whole burst and sets EVENTS.TABLE_MISS. eq_valid and
partner_out_valid then stay low and the loop filter does not update, so
neither this instance's integrator nor its partner's loop takes errors from
unloaded coefficients.

Memories
--------

Twenty macros, one per lane and tributary, each hold both profiles: address
{profile, phase}. They are fakeram7_256x32 at leeboard_tr and fakeram_256x64
at leeboard_tr6, which have the same timing models. Software loads the
tables through the COEF window of the register map. A write goes to all
twenty macros (broadcast) or to the one that COEF_SEL selects, and a read
comes from the selected one. The loader works only while the controller is
in ASLEEP. For each access that reaches the macros it opens the gates of the
lanes that it touches and takes their SRAM ports, and closes them again when
done. A load or read attempted in any other state ends with PSLVERR and
touches nothing. A wake request that meets a macro access in progress waits
for that access, which takes at most 8 cycles.

Each profile has a table-complete flag. A broadcast write of phase 0 clears
it and starts a new load. Each following broadcast write must be of the next
phase of the same profile, and writes to the other profile may come between.
The write of phase 127 in order sets the flag. After phase 127, any broadcast
write of that profile but phase 0 is out of order. A write out of order,
or any write to a single macro, clears the flag of its profile and spoils the
load until the next broadcast write of phase 0. A refused write changes
nothing.

The macro's inputs need 50 ps of hold. Its clock may lead its lane's flops by
up to 20 ps.

Two-access words at six taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 48-bit word does not fit one APB access, so leeboard_tr6 takes it in two:
the low half (taps 0 to 3) first, then the high half (taps 4 and 5). The
low-half write only stages its half in a register on the always-on clk_dsp
branch, and a flag on the pclk side records that the half was accepted. The
high-half write of the same word is the one access that reaches the macros,
and it writes the whole word. Every high-half write that reaches the clk_dsp
side empties the staging register, whatever its outcome. The outcome of each
access is listed in the interface description (leeboard-TR interface,
Coefficient words at six taps).

A wake waits only for a macro access that the clk_dsp side has already
taken, and never for a staged half. It discards the staged half instead, as
rst_dsp_n and presetn do, and the high-half write that follows ends with
PSLVERR and writes nothing. A wake that waited for the high half would wait
at least two pclk periods (22.5 cycles) for that access alone, and without
end if it never came.

The table-complete flags count the completing broadcast writes of phases 0
to 127 in order, as the one-access broadcast writes of leeboard_tr do.
Low-half writes count nothing, and a completing write to a single macro
clears its profile's flag.

Resets
------

rst_dsp_n resets every clk_dsp register and presetn every pclk register, so
either reset discards a staged coefficient half at leeboard_tr6. Both
are asserted asynchronously and released through a two-flop synchronizer.
Apart from the synchronizers every register has a synchronous reset or none,
since the scan flops have no asynchronous reset.

While the synchronized rst_dsp_n is asserted, every regional gate enable is
forced on, so the synchronous resets reach every gated register, and the
SRAM enables are held low. The minimum rst_dsp_n assertion is 64 clk_dsp
cycles (56.9 ns) with both clocks running. The clk_dsp side needs only two
edges to pass the forced enables through the gates and reset the gated
registers. The length is set by the APB side: the dsp-reset flag reaches the
APB logic up to three pclk edges after rst_dsp_n falls, the access then ends
and withdraws its request at the next pclk edge, and the withdrawal takes two
clk_dsp edges to cross. That is at most 42 ns, so a request raised just
before the flag is seen is withdrawn while the clk_dsp side is still in
reset, and never performed. After release the block is
in ASLEEP with p = 0, count 0, the integrator at 0x06666666 (h = 0x066666,
about 1.6), dp = 0 and the control registers at their reset values. Both
table-complete flags are clear, since the SRAM contents are unknown.

The release is exact to the cycle, so that a testbench can follow the
pointer from reset. If the first synchronizer flop first samples rst_dsp_n
high at edge e, the synchronized reset is released after edge e+1. Every
clk_dsp register holds its reset value after edge e+1, and the first NCO step
is taken at edge e+2 from p = 0, dp = 0 and h = 0x066666. While ASLEEP the
pointer keeps stepping at every edge, with renormalization, so its value at a
wake follows from the number of edges since reset and the pitch.

The pclk side holds a dsp-reset flag that rst_dsp_n sets asynchronously and
that is released through a pclk synchronizer. The flag passes through two
more pclk flops before any APB logic uses it. While it is seen set, an access
to a clk_dsp register, or one waiting for the clk_dsp side, ends with
PSLVERR. The clk_dsp side acts only on a rising edge of its synchronized
request, and its edge detector resets to high, so a request left high across
rst_dsp_n is never performed. The flag is held for at least four pclk cycles
after rst_dsp_n rises, by which time the clk_dsp side is out of reset.

The minimum presetn assertion is 4 pclk cycles. presetn alone resets the APB
side and drops any pending request. The APB side leaves reset two pclk edges
after presetn rises, while the requester may start an access at once. The
completer therefore serves an access whose setup phase it missed: it acts on
the access phase (psel and penable high) alone. The clk_dsp side keeps its registers and
drops its acknowledge once it sees the request low. A new access starts only
when the acknowledge is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it clears
     - What the other domain sees
   * - rst_dsp_n alone
     - 64 clk_dsp cycles
     - datapath, NCO, loop, controller, loader with its staged coefficient half, clk_dsp registers
     - APB accesses to clk_dsp registers end with PSLVERR; ID reads normally
   * - presetn alone
     - 4 pclk cycles
     - APB slave with its record of a staged coefficient half, synchronizers on pclk
     - clk_dsp side runs on and keeps its registers, and a staged half can no longer complete a word
   * - both
     - the longer of the two
     - everything
     - nothing

No port accepts a transfer while the logic behind it is in reset: the
acknowledges, eq_valid and partner_out_valid are low from the second clk_dsp
edge after rst_dsp_n falls, and pready is low from the first pclk edge after
presetn falls.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk_dsp 888.8 ps, pclk 10 ns, asynchronous to each other
     - scan_mode = 0, scan_en = 0
   * - shift
     - scan_clk 10 ns through the clock muxes at the clk_dsp and pclk roots
     - scan_mode = 1, scan_en = 1

clk_dsp enters at the middle of the south edge, passes an input buffer, the
scan clock mux and a trunk of two buffers, one behind the mux and one at the
gate cluster, and ends at fifteen regional clock gates and one always-on
branch matched to the gates' delay by two small buffers. The gates stand in
a cluster about 55 um north of the pin. Each gate, and the end of the
always-on branch, drives one leaf driver beside it, and the leaf tree below
that driver carries the clock to the region's flops and SRAMs. Delay buffers
between a gate and its leaf driver bring every leaf's mean arrival to that of
the latest leaf, which is the common insertion target. Each SRAM clock is
taken from the leaf buffer nearest its pin among those that clock its lane's
flops.

The clock cells are SLVT from the pin to the leaves. With LVT cells the trunk
took about 220 ps to the gate outputs and the insertion delay reached 414 ps
at SS in the first tree, against 160 ps and 350 ps. Clock nets are routed on
M4 to M7.

.. list-table:: Clock regions
   :header-rows: 1

   * - Region
     - Gate
     - Contents
   * - window I, window Q
     - u_gate_window_i, u_gate_window_q
     - ADC port register, window, selectors, select index registers
   * - lane 0 to 9
     - g_lane[k].u_gate_lane
     - address registers, SRAMs, filters of both tributaries
   * - output
     - u_gate_output
     - eq output registers
   * - detector
     - u_gate_ted
     - detector pipeline
   * - loader
     - u_gate_loader
     - loader data and read registers
   * - always-on
     - buffers
     - NCO, phase generator, loop filter, partner registers, controller, clk_dsp registers of the register file, synchronizers, gate enable registers

Each lane gate and the loader gate takes its enable from its own register on
the always-on branch. The window I, window Q, detector and output enables
have the same reset value and the same next state (awake_next), so
synthesis merges their four registers into one, which drives all four gates
in the cluster. The enable paths have more than 500 ps of slack at SS, so
the shared register costs nothing, and no timing exception covers any gate
enable. The gate's test enable is scan_en. At least 80% of
the clk_dsp flops sit behind a regional gate.

The clock targets are 350 ps of insertion delay or less to every clk_dsp flop
and SRAM, and 80 ps of skew or less over all of them. The skew is split as
25 ps between the regions' mean flop arrivals, 35 ps within a leaf, 5 ps of
SRAM lead and 15 ps of margin. The total skew is the difference between the
mean flop arrivals of the regions that hold the latest and the earliest sink,
plus the distance of each of those two sinks from its region's mean. The two
distances add up to no more than the skew within a leaf where each region's
flops and SRAMs lie evenly about its mean, and an SRAM clocked ahead of its
flops lengthens the early one by at most its lead, so the first three shares
bound the total under that assumption alone. The SRAMs of the built tree lag
their flops and leave the lanes uneven, so the margin is kept for that and
the total skew is judged on its own as well. The trunk reaches each gate
output within 160 ps, with the gates matched within 25 ps, and every leaf is
built to one common insertion target. All clk_dsp port registers share that
target within ±15 ps at SS and FF.

Port budgets count from the mean clock arrival at the port registers. Each
port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF, and has its
register within about 10 um of its pin.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside delay
     - Inside share
   * - ADC in
     - 400 ps
     - 462 ps
   * - equalizer out
     - 445 ps
     - 417 ps
   * - partner in and out
     - 485 ps
     - 377 ps
   * - scheduler in and out
     - 355 ps
     - 507 ps
   * - APB, scan
     - 4 ns
     - 6 ns

The inside share is the period less the outside delay and the 27 ps setup
uncertainty. pclk and clk_dsp cross only inside the register file, through
two-flop synchronizers with request and acknowledge, bounded by one clk_dsp
period of delay. No multicycle path is used.

Each bound covers two kinds of path. The request and acknowledge flops drive
the first stages of their synchronizers, and the bound keeps each level
within one clk_dsp cycle of its launch. The request bus (address, data,
write) and the response (read data, error) are held buses. The request bus
is loaded at least one pclk cycle before the request rises and is first
used at the third clk_dsp edge after the request reaches its synchronizer,
and the response is stable for at least two pclk periods before the pclk
side takes it, so one clk_dsp period settles them long before their first
capture. An own test checks that the request bus never changes while the
clk_dsp side can sample it.

Scan replaces every flop except the reset synchronizers with SDFH cells.
Sixteen chains are stitched by location and no chain mixes the clk_dsp and
pclk trees. Every output-port register ends its chain or drives a scan input
at most 10 um away, so that the scan wire adds little load to a port path.

Floorplan
---------

The outline of each level is sized at its first full-size synthesis so
that cells and macros fill 52% of a core 1.3 wide to 1 high, and it is
fixed from the level's RTL freeze. The floorplan check and the layout
report hold each level to its outline.

.. list-table:: Outline by level
   :header-rows: 1

   * - Item
     - leeboard_tr
     - leeboard_tr6
   * - Core
     - 183.924 x 141.480 um (3,406 sites by 524 rows)
     - 237.924 x 183.060 um (4,406 sites by 678 rows)
   * - Die
     - 186.084 x 143.640 um
     - 240.084 x 185.220 um
   * - RTL freeze
     - commit 3fc3512
     - the RTL of commit afb2a61, declared after the first full pass
   * - Macro column pitch
     - 18.4 um, slot about 9 um wide
     - 23.8 um, slot about 6 um wide
   * - Filter region
     - the slot beside the macro
     - the slot and a 27 um strip of the band under the I macro or over the Q macro

The text below describes leeboard_tr. leeboard_tr6 differs where the table
says. Its slot holds only the macro's address, read and hold cells, and
each lane filter stands in its strip, so the I filters form a row along the
north edge of the band and the Q filters one along its south edge. The
window and selectors, the timing core and the detector share the middle of
the band between the two strips.

The core is 1.3 wide to 1 high, sized at the first synthesis so that cells
and macros fill 52% of it, and it has been fixed since RTL freeze at
183.924 x 141.480 um (die 186.084 x 143.640 um). Every release keeps it,
whatever its synthesized area, so that the block drops into the same place. The ten I macros stand in a
row along the north edge and the ten Q macros along the south edge, lane 0 at
the west and lane 9 at the east. All face west (R0 in the north row, MX in
the south row) so that their M4 pins open onto a slot of about 9 um beside
the macro. Each slot holds that lane and tributary's address, coefficient and
hold cells and its filter. The band between the rows holds the window and
selectors, the timing core at its centre, the detector beside it, and the
port registers at their edges: ADC at the west, outputs at the east, partner
at the north above the timing core, the register file and controller at the
south centre.

A third of the M7 tracks are reserved by evenly spaced M7 routing blockages
over the whole block for DSP feedthrough buses. Signals use M1 to M7, and M8
and M9 carry power only.

Power grid
----------

Rails run on M1 and M2, with straps on M5 and M6, sparse M7 straps in the
unreserved two thirds, and a mesh on M8 and M9. Each macro's M4 supply pins
join the grid through M5 straps that cross every macro. The supply is fed
along the M9 straps under each bump pad, with 16 um pads on a 50 um pitch per
rail, which stands for the chip's bumps over the block. The macro rows draw
about 1.6 W/mm2 from the SRAMs alone (1.2 mW each at one read per cycle).
The static drop limit is 3% per rail.
