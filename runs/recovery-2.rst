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

2. Trials before the run
========================

The routed repair was tried on run recovery-1's routed database. One round
read -4.15 ps of hold at FF before and -0.57 ps at ``u_control.stall_west``
after routing and extraction, as in recovery-1. A second round on that
result changed nothing: the resizer's first iteration read the -0.57 ps of
the extraction, and its last read +3.1 ps without a change, since it timed
the ``fec_stall`` net on its own wire estimate. The round therefore reads
the SPEF again after the resizer and buffers each endpoint still under the
target, with the stage's own delay buffer (commit de4c0ee). In a further
session on the round's database, on 4 threads where the stage had run on
6, the resizer's first iteration read -19.5 ps at the register,
put three buffers on the ``fec_stall`` net, and the extraction after
routing read setup at SS -57.8 ps (hold +3.1 ps). That trial's database was
not used; the weakness is listed in section 5.

3. Run
======

Run recovery-2 took commit de4c0ee through ``make release NUM_CORES=8
RECORD=1`` in a clean clone with the locked limits beside it and an empty
HOME, from 08:05 to 10:34. A second clean clone of the same commit started
at 08:05 and held its detailed route until recovery-2's routed repair had
ended; it was stopped in its detailed route at 09:59, once recovery-2's
sign-off had shown that its pending rows had to go (section 4).

.. table:: Stages of run recovery-2 against run recovery-1

   ================== ========= ================ ================ ===================
   Stage              Time (s)  Setup WNS at SS  Hold WNS at FF   Cell area (um2)
   ================== ========= ================ ================ ===================
   tree               249       -149.5 (-155.1)  -                8,639.3 (8,762.4)
   tree repair        522       +9.5 (+9.8)      +4.3 (-10.8)     8,941.7 (9,063.8)
   global route       440       -8.9 (-4.4)      +0.9 (-0.6)      8,962.8 (9,084.1)
   detailed route     2,763     -                -                -
   routed repair      1,231     +11.5 (+5.2)     +3.0 (-0.6)      -
   ================== ========= ================ ================ ===================

Figures in brackets are recovery-1's; the tree and tree repair figures are
the flow's estimates, the routed repair's the flow's extraction. The tree
stage sized 795 of 884 leaf drivers to BUFx4, 76 to BUFx6f and 13 to
BUFx12, and took 8 late drivers one size back; the leaf balance needed 5
rounds (355, 183, 67, 9 and 0 early leaves) and the port balance 4, after
which every clk port register was within 15.9 ps of the mean in the
estimate. The tree repair stage added 960 hold buffers (572 on data paths
at 10 ps, one with the resizer's own buffer at ``fec_stall``, 387 on scan
inputs at 5 ps) and the global route stage 109. Global routing had no
overflow (M2 39.8%, M3 43.3%). The detailed router ended with no violation
in 2,763 s (22.6 GB). The routed repair read -2.26 ps of hold at FF on 17
scan inputs, added 17 hold buffers in one round, rerouted 80 nets, and the
extraction after routing read +3.0 ps; no endpoint was left for the stage's
own buffers.

4. Sign-off
===========

::

   FAIL  slack        36 of 38 items passed
         fail pending/hold/func/FF: nothing fails under the pending row
              cuitzeo_mnc:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row
              cuitzeo_mnc:slack:hold/shift/FF: remove the row
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.020605 ns (at most 0.0423),
              u_window.g_capture[0].part[66]$_SDFF_PN0_/CLK at 0.3921,
              mean 0.3715; 0 of 254 port registers over
         slew/func/TT 49.228 ps (at most 60)
   FAIL  goals        6 of 7 items passed
         fail pending/power_mw: nothing fails under the pending row
              cuitzeo_mnc:goals:power_mw: remove the row
   figures: cell_area_um2=8831.4 wire_length_um=3.7655e+05 power_mw=47.437
            setup_slack_ns=0.011545 hold_slack_ns=0.002962
   SIGNOFF FAIL cuitzeo_mnc (not signed off): 26 passed; failed: slack,
            goals; not applicable: frozen, antenna, rebuilt, levels, faults,
            record

Every item of the design passed: setup at SS +11.5 ps in func and +47.6 ps
in shift, hold +3.0 ps at FF, +6.2 ps at TT and +8.2 ps at SS in both
modes, power 47.44 mW against the goal of 49.2 mW and cell area 8,831.4
um2 against 9,420. The run failed only because the three pending rows of
commit de4c0ee no longer had anything under them, and a row under which
nothing fails must be removed. The release run is therefore made at the
next commit, which removes the list (run record release-2). ``--release``
of this run failed on the same rows. The own scripts passed: the reset
checks, the scan shift through all 16 chains (8,445 flops), the layout
targets (SLVT 12.11%), the clock targets (clk port registers within 20.9
ps of the mean at SS), the hold-buffer count (1,086, at most 1,150) and the
spare check (54 groups, 702 cells, every register within 22.52 um of a
group). ``make views`` and ``make views-check`` passed (115 figures at
each corner, the largest 1.7 ps at FF from flat timing), and the abstract's
279 pins equal release 1.1's.

.. table:: Sign-off figures of run recovery-2 against recovery-1, the baseline and release 1.1

   ================================== ============ ============ ============ ============
   Figure                             1.1 (eco-7)  route-9      recovery-1   recovery-2
   ================================== ============ ============ ============ ============
   power on the workload              51.80 mW     51.78 mW     50.08 mW     47.44 mW
   clock network                      -            9.45 mW      8.58 mW      5.90 mW
   sequential                         -            9.06 mW      9.13 mW      9.16 mW
   combinational                      -            8.91 mW      8.01 mW      8.00 mW
   SRAMs, 12.50 mW assumed included   -            24.37 mW     24.37 mW     24.37 mW
   hold buffers (instances)           -            10,842       1,063        1,086
   hold buffer power                  -            1.05 mW      0.14 mW      0.14 mW
   cell area                          9,610.3 um2  9,647.8 um2  8,952.2 um2  8,831.4 um2
   setup at SS, func                  +4.6 ps      +3.8 ps      +5.2 ps      +11.5 ps
   setup at SS, shift                 +61.9 ps     -            +32.2 ps     +47.6 ps
   hold at FF                         +9.9 ps      +3.3 ps      -0.6 ps      +3.0 ps
   clk port registers from the mean   30.5 ps      24.5 ps      18.8 ps      20.6 ps
   clock-pin slew at TT               42.2 ps      57.5 ps      48.5 ps      49.2 ps
   IR drop, VDD and VSS               1.78, 1.34%  1.52, 1.21%  1.51, 1.15%  1.42, 1.06%
   wire length                        -            383.3 mm     376.7 mm     376.6 mm
   ================================== ============ ============ ============ ============

The power rows are sign-off's on the workload at TT, split by
``scripts/power_breakdown.py``. In the clock network the internal power
fell from 5.25 to 2.75 mW and the switching power from 3.32 to 3.15 mW.

.. table:: Clock buffers of the final database, recovery-1 against recovery-2

   ============================== ============= =============
   Clock buffer                   recovery-1    recovery-2
   ============================== ============= =============
   BUFx12 driving buffers         620           235
   BUFx12 leaf drivers            536           43
   BUFx6f leaf drivers            0             9
   BUFx4 leaf drivers             386           869
   BUFx4 driving buffers          167           8
   BUFx2 chain drivers            0             649
   BUFx12 power (all)             6.97 mW       2.05 mW
   ============================== ============= =============

5. What it gained and what is left
==================================

Power fell by 2.64 mW against recovery-1 and by 4.36 mW (8.4%) against
release 1.1, 1.76 mW under the goal, as the plan expected (about -2.5 mW).
All of it is clock network: the sized leaves and the BUFx2 chain drivers
took 2.50 mW of internal power off it, and the smaller input pins 0.17 mW
of switching. Cell area fell by a further 120.8 um2 (8.1% under release
1.1). Setup at SS gained 6.3 ps, and the hold at the ``fec_stall``
registers is met (11.4 ps at FF at ``u_control.stall_centre`` in the path
report): the new tree clocks the stall registers 1.6 to 14.8 ps after the
mean at SS, and the tree repair and global route stages buffered the input
on their estimate with the port hold margin. The routed repair stage ran
one round and left no endpoint, so its new search for endpoints left on the
extracted wires found none to buffer in this run.

The clk port registers lie within 20.6 ps of the mean at SS, 1.8 ps more
than in recovery-1; the largest is a scan-input register,
``u_window.g_capture[0].part[66]``. The west input and east output
registers span 28.3 ps among themselves at SS in the path report (376.9 to
408.7 ps, 31.8 ps, in the clock target script's reading), against 23.8 ps
in recovery-1, since the output registers sit 1.2 to 18.4 ps before the
mean; this spread is not a target of the specification, whose bar is the
mean.

Nothing of section 3 of the release's targets is left open, so this is the
last recovery attempt. The weakness found in the trials stands: the
resizer's hold repair on the routed database times its changes on its own
wire estimate, and two sessions on one database read the ``fec_stall``
path 19 ps apart; a round that buffers that net can break setup after
routing. The stage's extraction after each round reads such a result, but
the next round repairs setup by threshold swaps and sizing only, which may
not win it back.
