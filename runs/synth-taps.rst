.. ===========================================================================
.. synth-taps.rst
.. Trial synthesis at three statistics tap counts
.. ===========================================================================

=====================================
Run synth-taps: choice of STAT_TAPS
=====================================

The full RTL was synthesized with the project's ORFS settings (CORNER WC,
LVT, RVT and SLVT allowed, DFFHQx4 not used) at STAT_TAPS of 3, 6 and 12, with
the parameter set on the top module (VERILOG_TOP_PARAMS). The figures are read
from each run's ``synth_stat.txt`` by ``scripts/synth_summary.py``.

============ ========= ================ =========== ============= =========
STAT_TAPS    Cells     Without buffers  Flip-flops  Clock gates   Area um²
============ ========= ================ =========== ============= =========
3            59,727    55,311           7,913       114           13,283
6            63,413    58,705           7,995       114           13,841
12           66,563    61,665           8,145       114           14,138
============ ========= ================ =========== ============= =========

The statistics taps cost about 1,100 cells a tap. Every setting lies above the
planned 50,000 cells, so STAT_TAPS was set to 3, the nearest. The twelve lanes
(about 21,000 cells) and the solver (about 12,500) are larger than the plan's
estimates, which account for most of the excess. The testbench cases were
regenerated for 3 taps and the bench passed its eight runs again.

Not run: placement of the 3 and 12 tap netlists. The areas include the
5,770 um² of macros by their Liberty area.
