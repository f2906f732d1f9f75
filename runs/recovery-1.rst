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
