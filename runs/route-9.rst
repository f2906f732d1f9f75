.. ===========================================================================
.. route-9.rst
.. Run record of the baseline of release 1.2
.. ===========================================================================

==========================
Run route-9
==========================

1. Run
======

Run route-9 is the baseline of release 1.2: release 1.1's function folded
into the RTL (commit 2448d0e), taken through the unchanged flow of release
1.1 by ``make signoff NUM_CORES=8`` and ``make record-reports`` in a clean
clone with the locked limits beside it, from 00:59 to 03:32. Its figures
are the "before" column of release 1.2.

The table below gives each stage. The hold figures of the tree repair and
global route stages include the 10 ps input hold margin.

.. table:: Stages of run route-9

   ================== ========= ============ =========== ==========
   Stage              Time (s)  Setup WNS ps Hold WNS ps Cell area
                                at SS        at FF       um2
   ================== ========= ============ =========== ==========
   synthesis          173       -            -           -
   global placement   656       -            -           -
   tree               210       -            -           -
   tree repair        722       +7.7         -29.3       9,693.5
   global route       697       -9.1         +3.2        9,780.4
   detailed route     3,236     -            -           -
   routed repair      1,395     +3.8         +3.3        9,780.5
   ================== ========= ============ =========== ==========

Global routing had no overflow (M2 40.8%, M3 42.7%). The detailed router
went from 13,542 violations to 1,399, 702, 9 and 0, with a peak of 23.7 GB.
The routed repair stage read -1.7 ps of hold at FF and added two hold
buffers. The tree repair stage ended its hold loop with -29.3 ps left at FF
and wrote ``Inserted 433 hold buffers``, while its database holds 9,785 new
hold buffers (section 3).

2. Sign-off
===========

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: cell_area_um2=9647.8 power_mw=51.775 setup_slack_ns=0.003774
            hold_slack_ns=0.003273 wire_length_um=3.8331e+05
   SIGNOFF PASS cuitzeo_mnc: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Against release 1.1 (run eco-7) the power is 0.03 mW lower (51.775 against
51.803 mW) and the cell area 37.5 um2 higher (9,647.8 against 9,610.3 um2,
+0.4%), both inside the record's 2%. Setup at SS is +3.8 ps (+4.6 in
eco-7) and hold at FF +3.3 ps (+9.9). The hold figure is lower because the
routed repair stage aims at 3 ps and found the database 1.7 ps short, where
in eco-7 nothing was short.

3. Power and hold buffers
=========================

The table below is ``scripts/power_breakdown.py`` on the run's sign-off
folder and final DEF (figures in mW, on the workload at TT). The macros'
column includes the specification's assumed 12.5 mW for the SRAMs.

.. table:: Power of run route-9 by group and kind

   ================ ======== ========= ========= ========= ======== =======
   Group            Cells    Internal  Switching Leakage   Assumed  Total
   ================ ======== ========= ========= ========= ======== =======
   clock network    2,507    5.549     3.885     0.013     -        9.447
   sequential       8,445    7.862     1.157     0.036     -        9.055
   combinational    60,568   4.125     4.690     0.092     -        8.907
   macros           7        10.753    0.211     0.902     12.500   24.366
   total                     28.289    9.943     1.043     12.500   51.775
   ================ ======== ========= ========= ========= ======== =======

By unit, the store draws 24.81 mW (47.9%), the clock tree 9.15, the lanes
8.66, the resizer's buffers 2.91 (1.85 of them placement buffers and 1.05
the hold buffers), the statistics 1.51 and the solver 1.19 mW. The 10,842
hold buffers draw 1.05 mW (2.0%) and take 790 um2. The scan-input nets
switch 0.15 mW where every load of the driver is a scan input or a hold
buffer, and 0.44 mW when each driver's switching is shared out by its
loads.

``scripts/count_hold_buffers.tcl`` counts every instance named
``hold<N>`` (the resizer's hold repair) or ``eco_hold_<N>`` (the routed
repair stage) once, and classes it by what it drives. It also gives the
resizer's own figure, which counts only the buffers numbered after the last
gap in the numbering, because the resizer restarts its count when it takes
a buffer back out. On the tree repair database that figure is 433, the
stage log's figure.

.. table:: Hold buffers of run route-9

   ==================== ========== ========== ========== =========
   Database             SI, shift  SI, func   Data       Total
   ==================== ========== ========== ========== =========
   tree repair          7,344      46         2,395      9,785
   final (FF.spef)      7,938      2          2,902      10,842
   ==================== ========== ========== ========== =========

Three quarters of the hold buffers serve scan inputs. The scan inputs are
captured only in shift, and their clock path is the same in both modes, so
their hold slack is the same in both and they are classed as shift.

4. Paths and clocks
===================

The worst paths at SS and FF, from ``make record-reports`` on sign-off's
parasitics::

   PATH func ss setup 3.8 ps from u_stats.g_block_gate[1].finished[14]
        to u_window.g_level[2].partial_sample[24]/D
   PATH func ss hold 17.8 ps from fec_stall to u_control.stall_east_south/D
   PATH func ff hold 3.3 ps from g_lane[11].u_lane.subtract_lsb[7]/QN
        to u_config.config_threshold[25]/SI
   PATH func ff hold 4.5 ps from u_copy_west.copy[29]/QN
        to u_config.snap_capture[341]/SI
   PORT func ss stall_input setup 27.0 ps at u_control.stall_west/D
   PORT func ff stall_input hold 9.8 ps at u_control.stall_east_south/D

The ``clk`` port registers lie from -19.2 to +24.5 ps of the mean arrival of
371.3 ps at SS, the largest at ``u_control.stall_centre``. Sign-off reads
24.5 ps there against its bar of 42.3 ps, and the 254 port registers include
the scan-input and scan-output registers and ``u_core_reset.stage1``. The
worst clock-pin slew at TT is 57.5 ps at a ring register, against 60 ps.
IR drop is 1.52% on VDD and 1.21% on VSS.

5. Own scripts
==============

The own scripts of ``make signoff`` passed: the four-state reset check on
the RTL and the synthesized netlist, the scan shift through all 16 chains of
the final netlist, the layout targets (SLVT 11.13%) and the clock targets
of that commit, which judged only the stream port registers (11.2 ps).
