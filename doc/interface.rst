leeboard-TR interface
=====================

This page gives what you see at the ports and registers of leeboard_tr and
of its six-tap derivative leeboard_tr6: every port, every register, and the
outcome wherever two requests can meet on one resource. The two levels have
the same ports, handshakes and registers. At the ports they can differ only
in the depths that a third filter stage would add, and in the registers only
in the coefficient window, which takes two accesses per word at leeboard_tr6
(Coefficient words at six taps). Function and cycle timing are in the
leeboard-TR specification.

Ports
-----

All clk_dsp ports are sampled or driven by a register within about 10 um of
the pin, on the rising edge of clk_dsp.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - west
     - adc_data_i, adc_data_q
     - in
     - 96 each
     - clk_dsp
     - 16 samples of 6 bits, sample 0 (the earliest) in bits 5:0
   * - east
     - eq_data_i, eq_data_q
     - out
     - 60 each
     - clk_dsp
     - 10 output samples of 6 bits, lane 0 (the earliest) in bits 5:0
   * - east
     - eq_valid
     - out
     - 10
     - clk_dsp
     - bit k high when lane k carries a sample; the data of a low bit is don't-care
   * - north
     - partner_out_error
     - out
     - 16
     - clk_dsp
     - own cycle error when partner_out_valid is high, else a state word (leeboard-TR specification, Partner exchange)
   * - north
     - partner_out_valid
     - out
     - 1
     - clk_dsp
     - own error valid
   * - north
     - partner_in_error, partner_in_valid
     - in
     - 16, 1
     - clk_dsp
     - the partner instance's partner_out_error and partner_out_valid
   * - south
     - sched_wake_req, sched_sleep_req
     - in
     - 1 each
     - clk_dsp
     - burst scheduler requests, level
   * - south
     - sched_wake_ack, sched_sleep_ack
     - out
     - 1 each
     - clk_dsp
     - acknowledges, level
   * - south
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0], apb_pstrb[3:0], apb_pprot[2:0]
     - in
     -
     - pclk
     - APB4 requester signals
   * - south
     - apb_prdata[31:0], apb_pready, apb_pslverr
     - out
     -
     - pclk
     - APB4 completer signals
   * - south
     - clk_dsp, pclk, scan_clk
     - in
     - 1 each
     -
     - clocks: 1.125 GHz, 100 MHz, 100 MHz (shift only)
   * - south
     - rst_dsp_n, presetn
     - in
     - 1 each
     -
     - active-low resets, asserted asynchronously
   * - south
     - scan_mode, scan_en
     - in
     - 1 each
     -
     - static in func (both 0); both 1 in shift
   * - south
     - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - scan chains; scan_out is 0 in the RTL, chains are stitched in the layout

Burst scheduler handshake
-------------------------

Both requests are levels with four-phase handshakes. Raise sched_wake_req to
start a burst and hold it until sched_wake_ack is high, then drop it. The
acknowledge falls at the edge after the one that registers the request low. Sleep works the same
way with sched_sleep_req and sched_sleep_ack. sched_wake_ack rises 15 cycles
after the edge that registers the wake request. The first eq_valid follows
that edge by the wake depth given for each level in the leeboard-TR
specification (Pipeline and latency), which is within 32 cycles at both
levels. sched_sleep_ack rises 17 cycles after the edge that registers the
sleep request, when the gates have closed.

.. list-table:: Where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - wake request while asleep
     - the block wakes; ack when ACTIVE
   * - sleep request while asleep
     - acknowledged at once, nothing changes
   * - wake request while active
     - acknowledged at once, nothing changes
   * - both requests high
     - the block stays in its state and acknowledges the matching one; the other acts once the first falls
   * - sleep request during WAKING
     - WAKING completes, then the block drains and sleeps
   * - wake request during DRAIN
     - DRAIN completes, then the block wakes
   * - wake request during a coefficient access that reaches the macros (a read, or a write of a whole word)
     - the wake waits for that one access (at most 8 cycles)
   * - wake request with a low half staged (leeboard_tr6)
     - the wake does not wait; it discards the staged half, and the high-half write that follows ends with PSLVERR
   * - coefficient access after the block has left ASLEEP
     - ends with PSLVERR, nothing written
   * - wake with the latched profile's table incomplete
     - the burst runs with no valid strobe; eq_valid and partner_out_valid stay low, EVENTS.TABLE_MISS is set
   * - CONTROL write while not asleep
     - ends with PSLVERR, nothing written (PARTNER_EN included); a profile takes effect at the next wake
   * - COEF, CONTROL or PITCH access reaching the clk_dsp side at the edge a wake starts
     - the wake wins and the access ends with PSLVERR
   * - requests during rst_dsp_n
     - ignored, acknowledges held low

Partner bus
-----------

Connect partner_out_error and partner_out_valid of each instance to
partner_in_error and partner_in_valid of the other directly, with no
register between the instances: the partner_out registers are the only
registers on the way, and the pipeline counts them. An
instance adds the partner's error only in cycles where its own error and
partner_in_valid are both high and CONTROL.PARTNER_EN is set. With
partner_in_valid low, partner_in_error is read as a state word in wake
cycles 3 and 9 and ignored otherwise. Set PARTNER_EN and the same GAIN0,
GAIN1 and PITCH in both instances, and wake both at the same edge, so that
they hold one timing state and carry the same instants in the same lanes.
A partner in reset or asleep changes nothing in the own state.

APB
---

The register file is an APB4 completer on pclk. Every access has at least the
setup and one access cycle. Registers marked pclk and unused addresses
answer without wait states, also while the dsp-reset flag is set.
apb_paddr[1:0] are ignored.
Registers on clk_dsp answer after a request and acknowledge handshake across
the clocks, typically 6 to 8 pclk cycles. apb_pprot is ignored.

.. list-table:: Access outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - write with apb_pstrb other than 4'hF, at any address
     - PSLVERR, nothing written
   * - access to an unused address
     - read 0, write ignored, OKAY
   * - access to a clk_dsp register while the dsp-reset flag is set, or pending when it becomes set
     - PSLVERR and read data 0, or the access's own answer if that answer was already crossing back. A write may have been performed.
   * - access in the first pclk cycle after the flag clears
     - performed normally
   * - access during presetn
     - not accepted, apb_pready low from the first pclk edge after presetn falls
   * - read-only register written
     - write ignored, OKAY

Register map
------------

Addresses are byte addresses. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Clock
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - pclk
     - 0x54520001
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - clk_dsp
     - 0
     - [1:0] state (0 ASLEEP, 1 WAKING, 2 ACTIVE, 3 DRAIN), [2] latched profile, [3] table 0 complete, [4] table 1 complete
   * - 0x008
     - EVENTS
     - RW1C
     - clk_dsp
     - 0
     - [0] TABLE_MISS, a wake found its table incomplete; [1] DROP, a strobe was dropped
   * - 0x00C
     - DROPS
     - RO, write clears
     - clk_dsp
     - 0
     - [15:0] dropped strobes, saturating at 0xFFFF
   * - 0x010
     - CONTROL
     - RW
     - clk_dsp
     - 0x2
     - [0] PROFILE (0 is 9 GBd, 1 is 4.5 GBd), [1] PARTNER_EN; written only in ASLEEP
   * - 0x014
     - QOFFSET
     - RW
     - clk_dsp
     - 0
     - [9:0] q, two's complement, 1/1024 sample
   * - 0x018
     - GAIN0
     - RW
     - clk_dsp
     - 0x0605
     - [4:0] KP shift, [12:8] KI shift for profile 0; 0 turns the path off
   * - 0x01C
     - GAIN1
     - RW
     - clk_dsp
     - 0x0703
     - the same for profile 1
   * - 0x020
     - PITCH
     - RW
     - clk_dsp
     - 0x066666
     - [23:0] h; a write (only in ASLEEP, else PSLVERR) sets the integrator to {h, 8'h00} clamped to 0x06333334 to 0x06999999; a read gives the current h
   * - 0x024
     - POINTER
     - RO
     - clk_dsp
     - 0
     - [23:0] p
   * - 0x028
     - COEF_SEL
     - RW
     - clk_dsp
     - 0x100
     - [4:0] macro 0 to 19 (0 to 9 the I macros of lanes 0 to 9, 10 to 19 the Q macros), [8] BROADCAST; an index above 19 ends with PSLVERR and writes nothing, BROADCAST included
   * - 0x400 to 0x7FC
     - COEF
     - RW
     - clk_dsp
     - unknown
     - word {profile, phase} at address 0x400 + 4 x (128 profile + phase), tap i in bits 8i+7:8i. leeboard_tr: the whole word of three coefficients, bits 31:24 written as 0 and read as 0. leeboard_tr6: the low half, word bits 31:0 (taps 0 to 3)
   * - 0x800 to 0xBFC
     - COEF_HIGH
     - RW
     - clk_dsp
     - unknown
     - leeboard_tr6: the high half of the word at 0x800 + 4 x (128 profile + phase), word bits 47:32 (taps 4 and 5) in [15:0]. leeboard_tr: unused address

GAIN0 resets to 0x0605 (KP 5, KI 6) and GAIN1 to 0x0703 (KP 3, KI 7), the
gains with which every burst of the relock measurement (Specification, Loop
filter) relocks within 4,000 cycles at both rates. EVENTS and DROPS change one edge after the NCO step that drops a
strobe, and a flag or count raised at the same edge as a clearing write wins
over the clear (DROPS then reads 1). TABLE_MISS is set at edge w+2 of a wake.

A COEF write goes to all twenty macros when COEF_SEL.BROADCAST is set, else to
the macro that COEF_SEL selects. A COEF read always comes from the selected
macro. COEF accesses are served only in ASLEEP.

leeboard_tr is built at TAPS 3. At TAPS 3 and 4 the register map is exactly
the one of leeboard_tr given here, with one access per word at 0x400 to
0x7FC and 0x800 to 0xBFC unused (read 0, write ignored, OKAY), because a
word of three or four taps fits 32 bits. At TAPS 4, which is not built,
tap 3 takes bits 31:24.

Coefficient words at six taps
-----------------------------

At leeboard_tr6 a coefficient word is 48 bits, six taps of 8 bits with tap i
in bits 8i+7:8i, and bits 63:48 of the macro word are written as 0. Word
n = 128 x profile + phase takes two accesses.

.. list-table::
   :header-rows: 1

   * - Half
     - Address
     - Word bits
     - Bus bits
   * - low
     - 0x400 + 4n (COEF)
     - 31:0, taps 0 to 3
     - apb_pwdata and apb_prdata 31:0
   * - high
     - 0x800 + 4n (COEF_HIGH)
     - 47:32, taps 4 and 5
     - 15:0; apb_pwdata 31:16 ignored, apb_prdata 31:16 read 0

Write the low half first and then the high half of the same word. The
low-half write only stages its half, and no macro is written. The high-half
write completes the word and writes {high[15:0], low[31:0]} into the macro
that COEF_SEL selects, or into all twenty with BROADCAST set, as a COEF
write does at leeboard_tr. A read of either address returns that half of
the word in the selected macro and never touches a staged half.

.. list-table:: Two-access outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - low-half write in ASLEEP
     - the half is staged, no macro is written, OKAY
   * - second low-half write before the high half
     - replaces the staged half and its word index, OKAY
   * - high-half write with the low half of the same word staged
     - writes the word, OKAY
   * - high-half write with no low half staged, or with one staged for another word
     - PSLVERR, nothing written
   * - any high-half write that reaches the clk_dsp side, OKAY or not
     - the staged half is discarded
   * - wake (the controller leaving ASLEEP), rst_dsp_n or presetn between the halves
     - the staged half is discarded; the high-half write that follows ends with PSLVERR and writes nothing
   * - between the halves, a register read or write, a COEF or COEF_HIGH read, or an access refused with PSLVERR for another reason (apb_pstrb other than 4'hF, a COEF_SEL index above 19)
     - the staged half stays; a high-half write with apb_pstrb other than 4'hF is refused before it reaches the clk_dsp side, so it also leaves the half
   * - any COEF or COEF_HIGH access, read or write, outside ASLEEP
     - PSLVERR, nothing done

Every high-half write reaches the clk_dsp side except one with apb_pstrb
other than 4'hF or one ended by the dsp-reset flag. A wake that starts while
a low-half write is in flight discards that half even when the write ends
OKAY. After PSLVERR on a high-half write, write
both halves of the word again.

The table-complete bits of STATUS count the completing broadcast writes in
phase order, as one-access broadcast writes count at leeboard_tr. Low-half
writes count nothing, and a completing write to a single macro clears its
profile's bit.

A wake waits only for a macro access that the clk_dsp side has already
taken, which is a read or a completing write, and never for a staged half.
The first valid output after a wake therefore stays within 32 cycles.

Resets and their minimum lengths
--------------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
   * - rst_dsp_n
     - 64 clk_dsp cycles (56.9 ns) with clk_dsp and pclk running
     - two clk_dsp flops; for the APB flag, a two-flop pclk synchronizer and two more pclk flops
   * - presetn
     - 4 pclk cycles with pclk running
     - two pclk flops

The two resets are independent and may overlap in any way.
