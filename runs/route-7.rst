.. ===========================================================================
.. route-7.rst
.. Release run, make signoff from a clean checkout
.. ===========================================================================

==================================================
Run route-7: release 1.0, from a clean checkout
==================================================

``make signoff NUM_CORES=8 RECORD=1`` ran on a fresh clone of commit
``8fa6cc6``, started at 15:05 and left alone to the end: synthesis to GDS,
the whole sign-off command in ``func`` and ``shift``, and the project's own
scripts. The sign-off command gave SIGNOFF PASS and every own script passed.
The commit holds the ring_clk leaf rule and the input hold margin of run
route-5, the emptied pending list, and the routed repair stage that adds
cells (run eco-4). In the same checkout ``make views``, ``make
views-check``, ``make record-reports`` and ``signoff run
signoff/cuitzeo_mnc.toml --release`` followed (run record views-2).

1. Stages
=========

The table below gives the stages of this run (8 threads). Every database
matched route-5's byte for byte, the final one included, except that of
the tree repair stage, whose report figures and whose next stage's
database were the same as route-5's. The GDS differed only in its time
stamp.

================== ========= ============ =========== =========
Stage              Time (s)  Setup WNS ps Hold WNS ps Util. %
================== ========= ============ =========== =========
synthesis          138       -            -           -
global placement   402       -            -           -
clock tree         141       -153.2       -75.7 (SS)  57.5
tree repair        320       +10.7        +2.6        61.1
global route       356       +1.6         +5.3        61.4
detailed route     3,413     -            -           -
routed repair      119       +2.2         +7.5        61.4
sign-off, SS/FF    -         +2.2         +7.5        61.4
================== ========= ============ =========== =========

The hold figures of the tree repair and global route stages include the
10 ps input hold margin. Global routing had no overflow, with layer usage
M2 40.3%, M3 42.4%, M4 11.9%, M5 17.0%, M6 13.5% and M7 4.1%. The detailed
router went from 13,116 violations to 1,404, 777, 19 and 0. The routed
repair stage read setup +2.17 ps and hold +7.46 ps on its own extraction,
so it changed nothing and copied the routed database.

2. Sign-off
===========

::

   PASS  size structure bench design crossings equiv coverage placement
         grid macros parasitics electrical slack corners mutants gatesim
         lvs rtl power exceptions constrained clocks sdc drc routing ir
         goals
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       16 figures were written to runs/signoff.csv
   figures: setup_slack_ns=0.002169 hold_slack_ns=0.007459
            power_mw=51.67 cell_area_um2=9573.8 wire_length_um=3.8104e+05
   SIGNOFF PASS cuitzeo_mnc: 27 passed; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in a checkout outside the project's
workspace. ``signoff lock`` in the workspace gave LOCK PASS at the same
commit. The table below gives the main items.

=========================================== ================================
Item                                        Figure
=========================================== ================================
setup, func, SS                             +2.2 ps
setup, shift, SS                            +55.9 ps
hold, func and shift, FF                    +7.5 ps
output hold, FF                             +43.2 ps
clock-pin slew at TT, worst of 8,445 pins   43.1 ps (u_config.snap_capture[5])
clk port registers against their mean, SS   25.0 ps (42.3 ps allowed)
ring_clk port registers, SS                 57.6 ps (500 ps allowed)
signal slew, worst corner                   248 ps (320 ps allowed)
capacitance, worst corner                   11.8 fF (23.04 fF allowed)
static IR drop, VDD and VSS                 1.80%, 1.35%
power (sign-off workload)                   51.67 mW
=========================================== ================================

3. Worst paths
==============

The five worst setup paths at SS in ``func`` all lie inside the solver::

   +2.2  u_solver.cycle[0] to g_engine[3].setup_y_p_magnitude
   +3.2  u_solver.cycle[0] to g_engine[3].setup_x_p_magnitude
   +3.4  u_solver.cycle[0] to g_engine[3].divisor_p_magnitude
   +8.8  g_engine[0].sigma[2] to g_engine[3].divisor[30]
   +12.2 g_engine[1].sigma_square[5] to g_engine[1].remainder[15]

The five worst hold paths at FF are scan inputs (SI) of registers, timed in
``func`` with ``scan_en`` held low, from the lanes, the window and the
statistics into the configuration, statistics and window registers::

   +7.5  g_lane[11].subtract_lsb_slope[7] to u_config.config_threshold[16]/SI
   +9.4  u_window.g_capture[0].part[41] to u_stats.g_block_gate[1].finished[85]/SI
   +9.8  g_lane[6].product_lsb_negative to g_lane[4].product_msb_negative/SI
   +10.2 u_window.g_capture[1].part[25] to u_window.g_capture[0].part[59]/SI
   +10.8 u_window.g_capture[0].part[35] to u_stats.g_block_gate[1].running[26]/SI

The setup slack from the registered stall to the clock gates was 177.9 ps at
SS (clock-target script).

4. Clocks and port groups
=========================

The table below gives the clock insertion delay to the registers and the
port registers' spread, in ``func`` on sign-off's parasitics
(``make record-reports``).

========= ====== ============ ============================= ==========
Clock     Corner Mean arrival Port registers                Skew
========= ====== ============ ============================= ==========
clk       SS     369.3 ps     224, 357.3 to 392.7 ps        35.5 ps
clk       FF     215.5 ps     224, 205.6 to 224.5 ps        18.9 ps
ring_clk  SS     243.5 ps     547, 227.7 to 301.1 ps        73.3 ps
ring_clk  FF     149.2 ps     547, 139.2 to 187.6 ps        48.4 ps
========= ====== ============ ============================= ==========

The largest leaf span (leaf driver to its farthest sink) was 38.6 um for
ring_clk and 61.6 um for clk, the latter on the history SRAM's clock net.
The worst register clock-pin slew was 61.5, 43.1 and 35.8 ps for clk and
40.3, 35.3 and 34.5 ps for ring_clk at SS, TT and FF. The history SRAM's
clock pin read 77.5, 70.5 and 67.0 ps. It is held to the macro's Liberty
limit, which the electrical check passed.

The table below gives the hold margin left at each port group at FF, and
its setup margin at SS. Timed at the top from the models or flat, hold can
read a few ps worse. The repair stages held the ``eq_*`` and ``fec_stall``
inputs 10 ps early for hold, which widened hold at ``fec_stall`` from
5.2 ps (route-4) to 12.9 ps and at ``eq_*`` from 27.6 ps to 34.1 ps. The
stall's setup margin went from 51.1 to 29.3 ps, and the block's worst
setup path, inside the solver, does not touch the ports.

============== ============ ============
Port group     Setup SS     Hold FF
============== ============ ============
eq_* inputs    +126.0 ps    +34.1 ps
fec_stall      +29.3 ps     +12.9 ps
fec_* outputs  +99.6 ps     +45.5 ps
ring inputs    +3,955 ps    +46.0 ps
ring outputs   +4,455 ps    +76.6 ps
============== ============ ============

5. Own scripts
==============

Every own script passed in the run::

   CHECK reset_x_rtl: PASS
   CHECK reset_x_synth: PASS
   CHECK scan_shift: PASS 16 chains, 8445 flops, lengths 521 to 617,
         649 bits per chain over 1267 cycles at 5 ns, 3 chains invert
   CHECK layout_targets: PASS slvt=12.88% utilization=60.9% pins=277
         macros=7 above_M7=0
   CHECK clock_targets: PASS func/ss port_skew=8.0ps;
         func/ss stall_slack=177.9ps; func/tt port_skew=5.5ps;
         func/ff port_skew=5.1ps

The clock-target script reports that the SDC sets no clock-path transition
limit, so it leaves clock slew to the sign-off command, which judged it
above.

The final database of this run is identical to route-5's, so the pictures
``runs/layout.png`` and ``runs/layout_placed.png`` serve both. ``make
images`` in this checkout drew the same pictures.
