.. ===========================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ===========================================================================

=====================
Cuitzeo-MNC run table
=====================

Every run that decided something is listed below, in order. Slacks are setup
at SS (0.63 V, 100 C) with the func SDC, 5% derates and 25 ps uncertainty;
hold is at FF. Placement figures use estimated wire parasitics and ideal
clocks. A dash means the stage was not reached or the figure not measured.

============ ========== ===================== ========= ========= ========= ========== ====== =============
Run          STAT_TAPS  Stage reached         WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC    Cell area um²
============ ========== ===================== ========= ========= ========= ========== ====== =============
synth-taps   3, 6, 12   synthesis             -         -         -         -          -      7,640 (3)
place-1      6          detailed placement    -33.0     -437.5    -         -          -      9,075
place-2      3          detailed placement    -45.6     -648.7    -         -          -      8,706
place-3      3          detailed placement    +6.8      0.0       -         -          -      8,309
route-1      3          GDS, whole sign-off   -10.2     -36.6     -6.6      0          0      9,385
eco-1        3          failed in routing     -         -         -         -          -      -
route-2      3          GDS, whole sign-off   -7.8      -8.7      +6.1      0          0      9,668
grid-1       3          grid on route-1       -         -         -         -          0      -
eco-2        3          stopped in routing    -         -         -         -          -      -
eco-3        3          swaps on route-2      +4.6      0.0       +6.1      -          -      -
route-3      3          GDS by hand, sign-off +4.3      0.0       +5.6      0          0      9,514
route-4      3          make signoff, clean   +5.4      0.0       +5.2      0          0      9,514
views-1      3          views of route-4      -         -         -         -          -      -
route-5      3          make signoff, clean   +2.2      0.0       +7.5      0          0      9,574
eco-4        3          ECO test on route-4   +5.3      0.0       +11.5     -          0      9,649
route-6      3          make signoff, clean   +4.6      0.0       -0.4      0          1      9,573
eco-5        3          stage on route-6      +4.6      0.0       +9.9      -          0      9,573
route-7      3          make signoff, release +2.2      0.0       +7.5      0          0      9,574
views-2      3          views of route-7      -         -         -         -          -      -
eco-6        3          ECO on route-7, GDS   +2.1      0.0       +7.2      -          0      9,612
views-3      3          views of route-7      -         -         -         -          -      -
route-8      3          release run, 1.0      +4.6      0.0       +9.9      0          0      9,573
eco-7        3          release run, ECO      +4.6      0.0       +9.9      -          0      9,610
views-4      3          views of eco-7        -         -         -         -          -      -
route-9      3          sign-off, 1.2 base    +3.8      0.0       +3.3      0          0      9,648
recovery-1   3          sign-off, 1.2 try 1   +5.2      0.0       -0.6      0          0      8,952
release-1    3          release run of try 1  +5.2      0.0       -0.6      0          0      8,952
recovery-2   3          sign-off, 1.2 try 2   +11.5     0.0       +3.0      0          0      8,831
release-2    3          release run, 1.2      +11.5     0.0       +3.0      0          0      8,831
release-3    3          release run, 1.3 ECO  +11.5     0.0       +3.0      0          0      8,831
rebuild-1    3          final, 1.2 (stopped)  +11.5     0.0       +3.0      -          -      -
release-4    3          release run, 1.3 ECO  +11.5     0.0       +3.0      0          0      8,831
============ ========== ===================== ========= ========= ========= ========== ====== =============

The records of these runs are in this folder under the run's name.

For route-1 and route-2 the DRC column is the router's count; the kit deck
found 113 markers in two rules in each (run records route-1 and route-2).
From route-3 on, both the router and the kit deck found none. The records of
eco-2 and eco-3 are in eco-2.rst. The hold figures of route-3 and the later
route runs are sign-off's at FF; earlier ones are the flow's. The DRC
column of route-6 is the corner-spacing marker that sign-off's routing
check found on M2. Run eco-4 is the
ECO test (20 hold buffers and three resized cells on the route-4 routed
database), with the flow's extraction and the router's count. Run eco-6 is
the first functional ECO of release 1.1 on the route-7 database, with the
figures of its own sign-off run.

Runs route-8, eco-7 and views-4 are the three parts of the release run of
release 1.1 (``make release-1.1`` from a clean clone at commit 8f2000e):
release 1.0 rebuilt and signed off, the saturation ECO on that database with
its own sign-off, and the views of the ECO database. Their records are in
eco-7.rst and views-4.rst.

Run route-9 is the baseline of release 1.2: the RTL with release 1.1's
saturation folded in, through the unchanged flow, signed off. Run
recovery-1 is the first attempt at release 1.2's power and area goals, with
its plan and results in recovery-1.rst. Run release-1 is the release run of
the same flow from a clean clone, whose final database equals recovery-1's
(release-1.rst).

Run recovery-2 is the second attempt, which sized the clock leaves to their
load and met every goal; its sign-off failed only on pending rows with
nothing under them (recovery-2.rst). Run release-2 is the release run of
release 1.2, a clean clone of the commit that removed those rows
(release-2.rst).

Run release-3 is the release run of release 1.3: it rebuilt release 1.2,
made the metal-only ECO from the spare cells, and signed off both
(release-3.rst, which also gives the trials on run release-2's database).
Run rebuild-1 rebuilt release 1.2 from a clean clone of the commit that
keeps the ECO stages' variable out of the flow's environment, to show that
the rebuild gives run release-2's database file again (release-3.rst,
section 3.1).

Run release-4 is the release run of release 1.3 that stands: a clean clone
of one commit, whose rebuild of release 1.2 has run release-2's final
database file, and whose ECO and sign-off equal release-3's
(release-4.rst).
