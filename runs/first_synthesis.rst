First synthesis and the choice of TAPS
======================================

The first ORFS synthesis of the full RTL at TAPS = 4 (hierarchical, SS
corner, LVT, RVT and SLVT, no adder map) gave 67,171 cells, of which 5,478
were buffers and ties, so 61,673 logic cells against the planned 50,000.

.. list-table:: Cells by unit at TAPS = 4 (build/flow/reports/synth_stat.txt)
   :header-rows: 1

   * - Unit
     - Cells
   * - 20 lane filters
     - 30,940 (1,547 each)
   * - 2 sample windows
     - 14,668 (7,334 each)
   * - detector
     - 8,765
   * - NCO
     - 6,070
   * - register file and loader
     - 2,814
   * - phase generator
     - 1,839
   * - loop filter
     - 1,591
   * - output, controller, wrappers
     - 484

The lane filters and the window selectors scale with the tap count. A quick
flat Yosys synthesis of both sizes with the same RVT libraries (a script
kept outside the repository) gave 55,352 cells at 4 taps and 45,822 at 3, a
ratio of 0.83. Applied to the ORFS count, 3 taps gives about 51,000 logic
cells, against 61,673 at 4, so TAPS was set to 3. The macro stays
fakeram7_256x32, with bits 31:24 unused.

The reference model's 3-tap least-squares tables interpolate at -31 dB mean
error at 9 GBd (-38.5 dB with 4 taps) and -47 dB at 4.5 GBd, and the loop
still relocks within 1,886 cycles in the worst case (python3
model/relock.py).

Not checked: the cell count after timing repair, which adds buffers and
resized cells.
