.. ===========================================================================
.. route-5.rst
.. New ring_clk leaf rule, make signoff from a clean checkout
.. ===========================================================================

=========================================================
Run route-5: the ring_clk leaf rule, from a clean checkout
=========================================================

``make signoff NUM_CORES=8 RECORD=1`` ran on a fresh clone of commit
``8399a96``, without a hand step, from synthesis to GDS, the whole sign-off
command and the project's own scripts. Every design check passed, and so did
the own scripts. The verdict was SIGNOFF FAIL all the same, because the two
pending rows of run route-4 were still listed and nothing failed under them
any more. The list was emptied at ``61ccc7c`` and the run was repeated as
route-6.

1. Cause of the slow ring_clk pin
=================================

In run route-4 the ring's registers lay 60 to 200 um north of the south
edge, except its port registers. The cell counts per 20 um band from the
south edge were 9, 0, 0, 23, 88, 127, 124, 21, 108 and 121
(``scripts/report_pull.tcl`` on the route-4 database). The table below lists
where the connections of the ring's registers to other units lead.

===================== ======== ===========================
Other unit            Pins     Centre x, y (um)
===================== ======== ===========================
u_config              356      59.1, 117.7
u_solver              336      55.8, 110.8
lanes (g_lane)        57       79.1, 125.2
u_control             54       51.1, 161.8
u_store               49       44.7, 128.3
parameter copies      48       50 to 86, 112 to 135
u_window, u_stats     30       55 to 57, 102 to 144
reset synchronizers   5        61.5 to 69.8, 2.5
===================== ======== ===========================

About 950 connections lead to the middle of the die and 5 to the pins, so
the placer was right to keep the register file by its consumers. A region at
the pins would have stretched those nets by about 100 um each, and the
register file has 10 ns to spare. The fault was in the tree. The tree
builder spread its 16 ring_clk leaves over the ring's whole height, from
y = 2.6 to 196 um, and leaf ``clknet_4_12__leaf_ring_clk_regs`` took four
address registers at y = 127 to 160 um and the output register
``u_ring.ring_out_data[4]`` at y = 2.6 um. The far-leaf step saw a pin over
60 ps and put one buffer at the centre of all six sinks, at y = 127.8 um, so
the output register hung 129.4 um away on one wire. The table below gives
its clock-pin slew on sign-off's parasitics.

======== ========= ========= =========
Run      SS        TT        FF
======== ========= ========= =========
route-4  84.2 ps   77.5 ps   74.7 ps
======== ========= ========= =========

2. Fix
======

The far-leaf step now splits a leaf into groups of at most 50 um, counted
from the farthest sink still free, and gives each group its own buffer at
its centre. Every ring_clk leaf whose sinks reach more than 50 um from its
driver is split the same way, whatever its slew. The step's trigger went
down from 60 ps to 50 ps of estimated clock-pin slew at SS, because a clk
pin of route-4 read 59.8 ps routed at TT for 56.4 ps in the estimate at the
end of the tree stage. The tree stage of this run printed::

   cts: clknet_4_12__leaf_ring_clk_regs group 0 of 1 sinks buffered at 60.5 2.6
   cts: clknet_4_12__leaf_ring_clk_regs group 1 of 4 sinks buffered at 54.7 162.1
   cts: clknet_4_4__leaf_ring_clk_regs group 0 of 4 sinks buffered at 51.8 172.1
   cts: clknet_4_4__leaf_ring_clk_regs group 1 of 2 sinks buffered at 54.8 128.7

In all, 17 leaves got buffers in this step, 8 of them split into groups.

The repair stages also see ``eq_*`` and ``fec_stall`` arrive 10 ps early for
hold (``tighten_input_hold``, a flow-only constraint), so that hold at those
ports keeps margin when the block is timed again at the top.

3. Results
==========

The table below gives the clock figures of both clocks on sign-off's
parasitics of the final database (``make record-reports``). Leaf span is the
distance from a leaf's driver to its farthest sink. The slew is the worst
register clock pin, with the SRAM clock pins apart, since their Liberty limit
applies to them.

========= ========== ============== ============== ================== ============
Clock     Corner     Register slew  SRAM pin slew  Largest leaf span  route-4 slew
========= ========== ============== ============== ================== ============
clk       SS         61.5 ps        77.5 ps        61.6 um            64.0 ps
clk       TT         43.1 ps        70.5 ps        61.6 um            59.8 ps
clk       FF         35.8 ps        67.0 ps        61.6 um            59.1 ps
ring_clk  SS         40.3 ps        -              38.6 um            84.2 ps
ring_clk  TT         35.3 ps        -              38.6 um            77.5 ps
ring_clk  FF         34.5 ps        -              38.6 um            74.7 ps
========= ========== ============== ============== ================== ============

The clk span of 61.6 um is the history SRAM's clock net, from its gate's
buffer to the macro pin. The largest ring_clk span fell from 129.4 um to
38.6 um, and the largest clk span among registers from 75.6 um (the reset
synchronizer at the south edge) to under 50 um. The history SRAM's clock pin
rose from 61.6 ps to 70.5 ps at TT. It is held to the macro's Liberty limit,
which the electrical check passed, and not to the 60 ps register limit.

The table below compares the stages with route-4 (8 threads).

================== ========= ============ =========== =========== =========
Stage              Time (s)  Setup WNS ps Hold WNS ps route-4 WNS Util. %
================== ========= ============ =========== =========== =========
clock tree         184       -153.2       -75.7 (SS)  -165.7      57.5
tree repair        457       +10.7        +2.6        +10.7       61.1
global route       514       +1.6         +5.3        -0.2        61.4
detailed route     3,343     -            -           -           -
routed repair      104       +2.2         +7.5        +5.4        61.4
sign-off, SS/FF    -         +2.2         +7.5        +5.4        61.4
================== ========= ============ =========== =========== =========

The routed picture ``runs/layout.png`` and the placed picture
``runs/layout_placed.png`` were drawn from this run's databases by ``make
images``. The hold figures of the tree repair and global route stages include the
10 ps of input hold margin. Global routing had no overflow. Its layer usage
was M2 40.3%, M3 42.4%, M4 11.9%, M5 17.0%, M6 13.5% and M7 4.1%. The
detailed router went from 13,116 violations to 1,404, 777, 19 and 0. The
routed repair stage read no miss and swapped nothing.

4. Port groups
==============

The table below gives the worst slack of each port group in func on
sign-off's parasitics (``scripts/report_paths.tcl``), with route-4 beside
it.

============== ============ ============ ============ ============
Port group     Setup SS     Hold FF      route-4 SS   route-4 FF
============== ============ ============ ============ ============
eq_* inputs    +126.0 ps    +34.1 ps     +158.7 ps    +27.6 ps
fec_stall      +29.3 ps     +12.9 ps     +51.1 ps     +5.2 ps
fec_* outputs  +99.6 ps     +45.5 ps     +102.2 ps    +47.2 ps
ring inputs    +3,955 ps    +46.0 ps     +3,948 ps    +46.8 ps
ring outputs   +4,455 ps    +76.6 ps     +4,456 ps    +76.5 ps
============== ============ ============ ============ ============

The input hold margin widened hold at ``fec_stall`` from 5.2 ps to 12.9 ps
and at ``eq_*`` from 27.6 ps to 34.1 ps. It cost the stall's own setup
22 ps, which leaves 29.3 ps. The block's worst setup path is inside the
solver (+2.2 ps against +5.4 ps in route-4). Those paths do not touch the
ports, so the loss there is not attributable to the margin from these
figures alone.

5. Sign-off (excerpt)
=====================

::

   PASS  size structure placement bench design crossings coverage grid
         equiv macros electrical parasitics corners slack lvs gatesim rtl
         power routing mutants constrained exceptions sdc drc ir goals
   FAIL  clocks       16 of 18 items passed
         fail pending/slew/func/TT: nothing fails under the pending row
         cuitzeo_mnc:clocks:slew/func/TT: remove the row
   N/A   lock         there is no ../shared/lock, so nothing was compared
   figures: setup_slack_ns=0.002169 hold_slack_ns=0.007459
            power_mw=51.67 cell_area_um2=9573.8 wire_length_um=3.8104e+05
   SIGNOFF FAIL cuitzeo_mnc (not signed off): 26 passed; failed: clocks

Clock-pin slew at TT was 43.093 ps on ``u_config.snap_capture[5]``, with no
pin of 8,445 over 60 ps. The clk port registers lay within 25.0 ps of their
mean arrival at SS (42.3 ps allowed, 38.5 ps in route-4). Static IR drop was
1.80% (VDD) and 1.35% (VSS). The lock check had nothing to compare in a
checkout outside the project's workspace; ``signoff lock`` in the workspace
passed.

The own scripts all passed in the run: the four-state reset on the RTL and
on the synthesized netlist, the scan shift of all 16 chains (8,445 flops),
the layout targets (SLVT 12.88%, 60.9% of the core in cells) and the clock
targets (port registers within 8.0 ps of their mean at SS, and 177.9 ps of
setup slack from the registered stall at SS).
