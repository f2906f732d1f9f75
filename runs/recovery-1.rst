.. ===========================================================================
.. recovery-1.rst
.. Run record of the first power and area recovery run
.. ===========================================================================

==========================
Run recovery-1
==========================

1. Plan
=======

Release 1.1 (run eco-7) signed off at 51.80 mW on the workload and 9,610.3
um2 of cells. Sign-off's own breakdown of its rebuild of 1.0 (run route-8,
read by ``scripts/power_breakdown.py``) puts 24.37 mW in the SRAMs, 12.50 mW
of it the fixed macro figure of the limits, 9.31 mW in the clock network,
9.01 mW in the flops and 8.98 mW in the combinational cells. Its 10,779 hold
buffers draw 1.18 mW and take 785.8 um2 (8.2% of the cell area). The run
applies the changes below, each found from the tree repair stage's paths
and the databases of run route-8, and judged at the tree repair stage on
copies of that run's clock tree database before the run.

.. table:: Changes of run recovery-1, with the cause each removes

   ===================================== ============================================ ==========================================
   Change                                Cause                                        Expected gain
   ===================================== ============================================ ==========================================
   Scan chains regrouped by clock leaf   Chains were stitched by location before the  Scan inputs under 10 ps of hold slack at
   after the tree, each chain keeping    tree. 5,623 of 8,445 scan inputs had under   FF fall from 2,400 to 549 in the
   its flops and ends                    20 ps of hold slack at FF, because most      estimate. The chains grow from 18.3 to
                                         links joined two leaves                      24.1 mm.
   Hold repaired to 10 ps on data paths  One 20 ps margin for every path. The         Hold buffers at the tree stage from
   and to 5 ps on scan inputs, in        median scan link has 16 ps of slack of its   9,823 to about 1,000
   repeated calls until one adds no      own, so every one took a buffer. The
   buffer                                resizer also ends its hold loop early after
                                         it takes a buffer back out
   HB4xp67 delay cell for hold repair    BUFx2 gives 12.8 ps at FF for 0.073 um2,     2.6 times fewer hold cells for the same
   only                                  HB4xp67 33.8 ps for 0.102 um2                delay, about 700 um2 less than route-8
   SDC read again once parasitics are    The reference register of the port budgets   Port budgets as sign-off reads them, and
   estimated or extracted                was chosen on the bare tree, 12 ps ahead of  about 80 fewer hold buffers at the
                                         the estimated mean at SS                     stream inputs
   No dummy loads in the tree            691 dummy load cells on clock nets           About 1 mW of clock power and 83 um2,
                                                                                      skew unchanged (65.5 against 64.9 ps)
   Every clk port register balanced,     The balance took only the stream ports and   Every clk port register within 15 ps of
   late ones moved up one tree level     delayed early registers only, so the reset   the mean in the estimate, so within
                                         and scan-input register u_core_reset.stage1  30 ps at sign-off
                                         stayed 30.5 ps late
   Spare cell groups after global        No spare cells                               54 groups of 13 cells, 75.6 um2, every
   placement                                                                          register within 22.6 um of a group
   OpenROAD run with address-space       optimize_mirroring orders nets of equal      The tree repair stage repeats at a
   randomization off                     wire length by heap address                  pinned thread count
   ===================================== ============================================ ==========================================

The expected figures against release 1.1 are about 49.9 mW (1.0 mW from the
hold buffers, 0.9 mW from the dummy loads) and about 9,200 um2 with the
spare cells. The power goal of 49.2 mW is therefore not expected to be met
by this run alone.

2. Run
======

The run took commit 2f38771 through ``make release NUM_CORES=8`` in a clean
clone with the locked limits beside it. It was started at commit 0b8f6f6 at
02:13 and restarted twice at the tree stage, at 9789ffb and 2f38771, before
its detailed route began (the tree repair stage left the ``fec_stall``
input short of its hold margin, and then ran on one thread so that it
repeats). The stages before the tree were not run again. The detailed route
waited for the baseline's to end, so that two did not share the memory.

.. table:: Stages of run recovery-1 against run route-9

   ================== ========= ================ ================ ===================
   Stage              Time (s)  Setup WNS at SS  Hold WNS at FF   Cell area (um2)
   ================== ========= ================ ================ ===================
   tree repair        692       +9.8 (+7.7)      -10.8 (-29.3)    9,063.8 (9,693.5)
   global route       768       -4.4 (-9.1)      -0.6 (+3.2)      9,084.1 (9,780.4)
   detailed route     3,628     -                -                -
   routed repair      1,416     +5.2 (+3.8)      -0.6 (+3.3)      9,084.9 (9,780.5)
   ================== ========= ================ ================ ===================

The tree repair stage added 955 hold buffers (560 on data paths at 10 ps,
395 on scan inputs at 5 ps) where route-9's added 9,785, and the global
route stage 98 more. The delay cell could not drive the long ``fec_stall``
net to its four registers, and the round with the resizer's own buffer
added nothing at the tree stage, because the resizer keeps the buffer list
of its first call in the session. In the global route stage, a new session,
it added one buffer there. Global routing had no overflow (M2 39.7%, M3
43.4%). The detailed router went from 13,456 violations to 1,420, 726, 17
and 0 in 3,628 s (23.0 GB). The routed repair stage read -4.2 ps of hold at
FF, added 8 hold buffers and two cells of its own, rerouted 45 nets, and
read -0.6 ps afterwards at ``u_control.stall_west``.

3. Sign-off
===========

::

   FAIL  slack        34 of 36 items passed
         hold/func/FF  -0.000622 ns (at least 0), fec_stall to
                       u_control.stall_west$_DFF_P_/D; 1 of 17654 endpoints miss
         hold/shift/FF -0.000622 ns, the same path
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.018802 ns (at most 0.0423),
                       u_stats.g_block_gate[0].running[62] at 0.3923, mean 0.3735;
                       0 of 254 port registers over
   FAIL  goals        5 of 6 items passed
         power_mw      50.08 (at most 49.2)
         cell_area_um2 8952.2 (at most 9420)
   FAIL  record       16 of 18 items passed
   figures: cell_area_um2=8952.2 wire_length_um=3.7669e+05 power_mw=50.08
            setup_slack_ns=0.005158 hold_slack_ns=-0.000622
   SIGNOFF FAIL cuitzeo_mnc (not signed off): 26 passed; failed: slack,
            goals, record

The record check compares with release 1.0's recorded figures, from which
power and cell area now differ by design. A second sign-off run of the same
database with the pending list of commit ed5c735 gave SIGNOFF OPEN: 26
passed; open: slack, goals, record. Every other check passed,
electrical, DRC, LVS, equivalence, gate simulation, crossings and IR drop
(1.51% VDD, 1.15% VSS) among them.

.. table:: Sign-off figures of run recovery-1 against the baseline and release 1.1

   ================================== ============ ============ ============
   Figure                             1.1 (eco-7)  route-9      recovery-1
   ================================== ============ ============ ============
   power on the workload              51.80 mW     51.78 mW     50.08 mW
   clock network                      -            9.45 mW      8.58 mW
   combinational                      -            8.91 mW      8.01 mW
   sequential                         -            9.06 mW      9.13 mW
   hold buffers (instances)           -            10,842       1,063
   hold buffer power                  -            1.05 mW      0.14 mW
   cell area                          9,610.3 um2  9,647.8 um2  8,952.2 um2
   spare cells                        -            -            702, 75.6 um2
   setup at SS                        +4.6 ps      +3.8 ps      +5.2 ps
   hold at FF                         +9.9 ps      +3.3 ps      -0.6 ps
   clk port registers from the mean   30.5 ps      24.5 ps      18.8 ps
   clock-pin slew at TT               42.2 ps      57.5 ps      48.5 ps
   wire length                        -            383.3 mm     376.7 mm
   ================================== ============ ============ ============

4. What it gained and what is left
==================================

Cell area fell by 6.8% against release 1.1 (goal 2%), and the hold buffers
by 90% (goal 75%). Power fell by 1.72 mW (3.3%), 0.88 mW short of the goal
of 49.2 mW: 0.91 mW came from the hold buffers and 0.87 mW from the clock
tree without its dummy loads, as planned, while the longer scan chains and
the spare cells added 0.08 mW in the flops and nothing measurable of their
own (702 cells, 0.7 uW). The power goal stays open, and this run is the
first of the three attempts that the release allows before it is listed as
missed. The clock network (8.58 mW) is now the largest part that the flow
controls: its leaves are BUFx12 throughout, and 390 BUFx4 delay buffers
balance the early leaves.

The hold miss of 0.6 ps at ``u_control.stall_west`` is the ``fec_stall``
input. In the hold check at FF the register's late clock arrival (244.6 ps)
lies 40 ps after the early arrival at the input's reference register
(204.1 ps), of which the register's own offset from the mean is +11 ps at
most and the rest is derate and the reference register's place. The routed
repair stage runs one round; its estimate of the new buffers' wires read
the path as repaired, and the extraction after routing did not. A second
round of that stage, or a port balance that holds the stall registers at
or before the mean, is the next fix.
