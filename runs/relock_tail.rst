Relock over many symbol sequences
=================================

The relock limit of 4,000 cycles bounds every burst of the relock
measurement (Specification, Loop filter). The sign-off bench measures one
burst at each rate, from one side of the symbol centre, so the tail of the
figure does not show there. tests/relock_tail/run.sh runs the bench's
relock9 and relock45 tests with 150 symbol sequences (+seed=1 to 150) at
each rate, each with the first strobes 0.45 symbol before (-0.45) and after
(+0.45) the symbol centre, 600 bursts a level, and fails on the worst
burst. Each burst takes 1 to 2 s in Verilator; a level takes about 5
minutes at 4 runs at a time.

Each table cell gives bursts over 4,000 cycles (or never locked), worst and
mean relock in cycles, from the bench's FIGURE relock_cycles lines.

Loop before the repair
----------------------

Commit 0bfd15f: u = e_own + e_partner in a paired burst and u = 2 e_own
without the partner, where the reset gains are set for about 3 e; GAIN0
0x0705 (KP 5, KI 7), GAIN1 0x0703. At leeboard_tr this is
``make LEVEL=leeboard_tr test-relock-bad`` (tests/relock_tail/loop_gain_two_thirds.patch
on copies of rtl and tb); at leeboard_tr6 the same script ran in a worktree
of 0bfd15f.

.. list-table::
   :header-rows: 1

   * - Level
     - 9 GBd, -0.45
     - 9 GBd, +0.45
     - 4.5 GBd, -0.45
     - 4.5 GBd, +0.45
   * - leeboard_tr
     - 1, 4,300, 2,482
     - 1, 5,000, 2,091
     - 2, 4,500, 1,367
     - 1, 4,600, 921
   * - leeboard_tr6
     - 1, 4,600, 2,673
     - 1, 4,500, 2,361
     - 0, 3,700, 1,246
     - 0, 3,300, 869

Loop sum weighted, reset gains kept
-----------------------------------

u = s + (s >> 1) with s = e_own + e_partner in a paired burst, 3 e_own
without the partner, GAIN0 0x0705. At leeboard_tr6 one burst still missed:
9 GBd, -0.45, sequence 143, 4,400 cycles. Its block phases pulled in to
-0.01 symbol by cycle 700 and then sat between -0.07 and -0.107 from cycle
1,500 to 4,500 (spans of 5 blocks up to 0.106 symbol RMS), while the
integrator took up the 40 ppm step at KI 7. The leeboard_tr run of this
loop was spoiled (its script was edited while it ran) and is not counted.

.. list-table:: leeboard_tr6
   :header-rows: 1

   * - 9 GBd, -0.45
     - 9 GBd, +0.45
     - 4.5 GBd, -0.45
     - 4.5 GBd, +0.45
   * - 1, 4,400, 1,481
     - 0, 2,800, 1,201
     - 0, 2,800, 786
     - 0, 2,900, 659

Gain trials at 9 GBd and 4.5 GBd
--------------------------------

On copies of rtl and tb with the weighted sum, with the reset gains
changed in the RTL and in the bench's model:

.. list-table::
   :header-rows: 1

   * - Gains
     - Level, tests
     - -0.45
     - +0.45
   * - GAIN0 0x0605 (KP 5, KI 6)
     - leeboard_tr6, relock9
     - 0, 2,700, 1,145
     - 0, 1,900, 951
   * - GAIN0 0x0704 (KP 4, KI 7)
     - leeboard_tr6, relock9
     - 0, 2,000, 487
     - 0, 1,900, 375
   * - GAIN1 0x0603 (KP 3, KI 6)
     - leeboard_tr, relock45
     - 0, 3,600, 843
     - 0, 3,600, 678
   * - GAIN1 0x0603 (KP 3, KI 6)
     - leeboard_tr6, relock45
     - 0, 3,300, 821
     - 0, 2,800, 697

KI 6 at 9 GBd doubles the integral path, which takes up the frequency step,
and leaves the proportional path, and with it the locked timing's noise
bandwidth, as it was. KP 4 relocks faster but doubles the proportional
path; its locked jitter was not measured, and it was not taken. KI 6 at
4.5 GBd gave no better worst burst (3,600 against 3,700 at leeboard_tr,
3,300 against 2,900 at leeboard_tr6), so GAIN1 stays 0x0703.

Main's loop
-----------

The weighted sum, GAIN0 0x0605 and GAIN1 0x0703:
``make LEVEL=leeboard_tr6 test-relock`` and ``make LEVEL=leeboard_tr test-relock``.

.. list-table::
   :header-rows: 1

   * - Level
     - 9 GBd, -0.45
     - 9 GBd, +0.45
     - 4.5 GBd, -0.45
     - 4.5 GBd, +0.45
     - Relock figure
   * - leeboard_tr
     - 0, 2,100, 1,237
     - 0, 2,900, 989
     - 0, 3,600, 854
     - 0, 3,700, 623
     - 3,700
   * - leeboard_tr6
     - 0, 2,700, 1,145
     - 0, 1,900, 951
     - 0, 2,800, 786
     - 0, 2,900, 659
     - 2,900

The reference model's relock cases (``python3 model/relock.py --case relock0
--case relock1 --taps N``: one instance without its partner, eight start
phases at -20, 0 and +20 ppm) pass at the new gains. At six taps the worst
9 GBd relock is 536, 498 and 433 cycles (545, 561 and 528 at KI 7) and the
worst RMS after lock 0.051 symbol (0.053 at KI 7); at three taps 1,231,
1,368 and 1,415 cycles, RMS at most 0.055 symbol. At 4.5 GBd, with GAIN1
unchanged, the six-tap figures equal those at KI 7 (worst 1,012 cycles,
RMS 0.057 symbol).
