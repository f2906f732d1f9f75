.. ===========================================================================
.. route-6.rst
.. Repeat of route-5 with the pending list emptied
.. ===========================================================================

=================================================
Run route-6: route-5 repeated, pending list empty
=================================================

``make signoff NUM_CORES=8 RECORD=1`` ran on a fresh clone of commit
``61ccc7c``, without a hand step. The stages' inputs were those of run
route-5; only the pending list was now empty, and the views, documents and
record scripts had changed. The verdict was SIGNOFF FAIL, by 0.4 ps of hold
at FF on one endpoint and one corner-spacing marker on M2.

1. A second run of the same inputs
==================================

Every database up to the tree stage was identical to route-5's, byte for
byte. The tree repair stage (4_2) wrote a different database with the same
report figures, and from global routing on the two runs part::

   route-5  global route   setup -> +1.6 ps   hold FF +5.3 ps
   route-6  global route   setup -> -9.9 ps   hold FF +7.1 ps

The repair commands of OpenROAD in that stage are therefore not repeatable
on this machine at a fixed thread count. The detailed router went from
13,087 violations to 1,372, 735, 11 and 0 in 2,845 s. The routed repair
stage read::

   eco: before, setup -0.6 ps, hold -0.4 ps, 0 slew and 0 capacitance misses
   eco: 2 cells swapped to another threshold voltage
   eco: after, setup 4.6 ps, hold -0.4 ps, 0 slew and 0 capacitance misses

At this commit the stage could only swap threshold voltages, so the hold
miss stayed.

2. Sign-off (excerpt)
=====================

::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000398 ns (at least 0),
         g_lane[11].u_lane.subtract_lsb_slope[7]$_DFF_P_/QN to
         u_config.config_threshold[16]$_SDFFE_PP0P_/SI; 1 of 17654
         endpoints miss
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1: _006425_ and net6163 at
         52.443 68.517 um
   SIGNOFF FAIL cuitzeo_mnc (not signed off): 25 passed; failed: routing,
         slack

The hold miss is the endpoint that was also the worst in route-5, where it
had +7.5 ps. It is the scan input of a configuration register, timed in
func with ``scan_en`` held low. The corner-spacing marker lies 14 um and
more from the two swapped cells (``_101909_`` at 56.8, 82.6 um and
``u_stats.g_block_gate[0].finished[73]`` at 19.0, 27.0 um). The router
reported no violation, so it is a rule that only sign-off's deck checks,
and route-5 had none. Clock-pin slew passed as in route-5. The own
scripts' four-state reset checks passed; the rest of this record does not
depend on them.

3. Next step
============

The routed repair stage that adds hold buffers (run eco-4) was merged
after this commit. Run on this run's routed database by itself, it read
setup -0.59 ps and hold -0.40 ps, swapped two cells, added one hold buffer,
and destroyed the wires of one net. Run route-7 is the next clean
``make signoff``, at the commit that holds that stage.
