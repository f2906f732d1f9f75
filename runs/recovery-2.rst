.. ===========================================================================
.. recovery-2.rst
.. Run record of the second power recovery run, run as the release run
.. ===========================================================================

==========================
Run recovery-2
==========================

1. Plan
=======

Run recovery-1 signed off 50.08 mW on the workload against the goal of
49.2 mW, and missed hold at FF by 0.6 ps at ``u_control.stall_west`` from
``fec_stall``. Its power breakdown (``scripts/power_breakdown.py`` on its
sign-off) puts 8.58 mW in the clock network. Read by master from sign-off's
``power/instances.tsv`` and from the final database:

- 1,156 BUFx12 draw 6.97 mW (4.51 mW internal), and 607 BUFx4 1.45 mW;
- 536 BUFx12 are leaf drivers of 5 to 20 registers; another 372 BUFx12 are
  leaf drivers that the leaf balance turned into the single load of a BUFx4
  delay buffer, and 161 BUFx4 drive one more BUFx4;
- the tree builder uses BUFx12 for every buffer, since it is the only one in
  its list, whatever the load.

The changes below were tried at the tree stage on copies of run
recovery-1's scan-stitched database (commit of the trials: the working tree
before this run's commit), each judged by the tree report and by OpenROAD's
vectorless power at TT on the estimated tree, which read 10.70 mW for the
clock group of recovery-1's tree database.

.. table:: Changes of run recovery-2, with the cause each removes

   ===================================== ============================================ ==========================================
   Change                                Cause                                        Expected gain
   ===================================== ============================================ ==========================================
   Leaf drivers sized to their load:     Every leaf driver is a BUFx12, though a      Clock group 10.70 to 7.57 mW in the
   the smallest of BUFx4, BUFx6f and     BUFx4 keeps the registers' clock slew under  vectorless estimate of the tree (-3.1
   BUFx12 that keeps the leaf slew       the leaf limit on 795 of 884 leaves. Drivers mW). At recovery-1's ratio of sign-off
   within 50 ps, and a late leaf one     of clock gates keep their size, since a      to estimate (0.80), about -2.5 mW on the
   size larger again                     slower one delays all registers behind them  workload, so about 47.6 mW in all
   A leaf driver that the balance        It drives one delay buffer only              Part of the figure above
   leaves with one load becomes a
   BUFx2
   Leaf balance in up to 6 rounds        The smaller chain driver gives less delay,   clk skew in the estimate 54.7 ps (52.9 in
   (4 before)                            so early leaves need more rounds             recovery-1)
   A port register taken off its leaf    A register between the bypass and the delay  Every clk port register within 15.7 ps of
   is delayed again only if it is        buffer went to and fro, and three ended 22   the mean in the estimate
   early by more than 25 ps              ps late in a trial
   Routed repair in rounds until the     One round read the fec_stall path as         Hold at FF met after routing; a trial of
   extraction after routing reads both   repaired on estimated wires; the extraction  the second round on recovery-1's routed
   targets met, at most 3                after routing read -0.6 ps                   database is listed in section 2
   ===================================== ============================================ ==========================================

The trial tree had 8,639.3 um2 of cells at the tree stage (8,762.4 in
recovery-1). The hold buffers of the tree repair stage are expected near
recovery-1's (955), since the tree's hold TNS at SS was -5,688 ps against
-5,929 ps. The run is made as the release run of 1.2: a clean clone of one
commit with the locked limits beside it, ``make release NUM_CORES=8
RECORD=1``.
