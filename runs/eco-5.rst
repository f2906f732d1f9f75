.. ===========================================================================
.. eco-5.rst
.. Routed repair stage with hold buffers on the route-6 database
.. ===========================================================================

======================================================
Run eco-5: hold repair on the routed route-6 database
======================================================

The routed repair stage of run eco-4 (commit ``8fa6cc6``) ran on the
detailed-routed database of run route-6, which had ended 0.4 ps short of
hold at FF. It ran as ``make`` runs it (``flow/eco.tcl``, 6 threads), in a
scratch folder, and the finishing stages (``flow/fill.tcl``,
``flow/final.tcl``, ``flow/gds.py``) and the whole sign-off command followed
by hand. This is the first time the stage's repair path ran inside the
stage itself.

1. Repair
=========

The stage printed::

   eco: before, setup_ss -0.59 setup_tns_ss -0.79 hold_ff -0.40 hold_tns_ff -0.40
   eco: cells_added 1 cells_removed 0 cells_resized 0 cells_swapped 2
        cells_moved 0 nets_over_cells 1 nets_touched 3 wires_destroyed 1

Two threshold-voltage swaps met setup, and one hold buffer met hold. The
router needed one attempt, two passes (16 violations, then 0), and the
stage 1,291 s in all. The table below compares the stage's own figures with
those of route-6, whose stage could only swap.

==================== ================ ================
Figure               route-6 stage    eco-5 stage
==================== ================ ================
setup at SS, before  -0.6 ps          -0.6 ps
hold at FF, before   -0.4 ps          -0.4 ps
cells swapped        2                2
cells added          0                1
nets rerouted        0                11
router violations    -                0
setup at SS, after   +4.6 ps          +4.6 ps
hold at FF, after    -0.4 ps          +7.6 ps
==================== ================ ================

2. Sign-off
===========

The whole sign-off command ran on the result (``signoff run
signoff/cuitzeo_mnc.toml --out build/signoff/eco6``)::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.00457 hold_slack_ns=0.009861 power_mw=51.67
            cell_area_um2=9572.6 wire_length_um=3.8044e+05
   SIGNOFF PASS cuitzeo_mnc: 28 passed; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults

Hold at FF was +9.9 ps, clock-pin slew at TT 42.2 ps, the clk port
registers lay within 30.7 ps of their mean arrival at SS (42.3 ps
allowed), and static IR drop was 1.78% (VDD) and 1.34% (VSS). The
corner-spacing marker of route-6 on M2 did not appear. The router's passes
visit the whole die, but which of them removed it was not traced.

This database is signed off by the sign-off command, but it did not come
from one uninterrupted ``make signoff``: route-6 ran at the commit before
the stage, and the stage and the finishing steps were run by hand on its
routed database. The own scripts were not run on it.
