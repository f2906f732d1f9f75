.. ===========================================================================
.. eco-4.rst
.. Routed repair with new and resized cells
.. ===========================================================================

===============================================
Run eco-4: new and resized cells after routing
===============================================

The routed repair stage (5_3_eco) can now add and resize cells as well as
swap threshold voltages. It runs as four kinds of OpenROAD session, so
that no session that writes the routed database has run an extraction:

#. ``flow/eco_extract.tcl`` reads the routed database, keeps a signature of
   every net's wires, extracts, writes the SPEF and reports setup at SS and
   hold at FF.
#. If either misses, ``flow/eco_apply.tcl`` reads the routed database and
   that SPEF, swaps threshold voltages for setup, adds hold buffers (one
   per endpoint that the resizer leaves, RSZ-0064), and resizes cells for
   setup where swaps fall short. Unchanged cells are locked while the new
   and resized ones are legalized. The wires of every net whose pins
   changed or moved are destroyed, and so are those of nets with a wire or
   via on M1, V1 or M2 within 0.054 um of a new, moved or resized cell.
   The incremental global route then writes the new guides and the session
   writes a checkpoint. A change that only swaps keeps every wire, and its
   session writes the stage database itself.
#. ``flow/eco_droute.tcl`` routes the checkpoint, with the CTS spacing
   rules detached from the clock nets that keep their wires. When the
   router stops on a pin without an access point (DRT-1231), the nets of
   that pin's cell lose their wires too, and a fresh session starts again
   from the checkpoint, up to three times.
#. ``flow/eco_extract.tcl`` extracts the result and counts the nets whose
   wires differ from the input database.

When setup and hold are both met, the stage copies the routed database
unchanged, as it did before.

1. Why the incremental route spread
===================================

Three causes were found. The first is the one that stopped run eco-2. Its
stage extracted the routed database and then edited and routed it in the
same session. Extraction rewrites the wires in memory. On the route-4
database it changed the wires of 13,749 of 70,039 nets, with 24,088 of
1,126,313 shapes lost (12,094 on M3 and 10,258 on M2) and 48,970 shapes
gained. The eco-2 database was not kept, but a router that starts from
damaged wires on a fifth of the nets fits its first pass, which climbed
to 550,978 markers.

The second is how the router treats a database that already has wires.
Its first three passes keep every net that has wires and route only the
others, but each of them still visits every part of the die. On this
block such a pass takes about 24 minutes, whatever the size of the change
(24 min on 6 threads for the 1,487 cells of run eco-1, 24.5 min for the
23 cells of this run). A marker that involves a kept wire
survives all three and is worked on only from the fourth pass on.

The third is a set of markers that the router finds on a routed database
as soon as it reads it back, although the routing stage ended with none.
They do not depend on the change. After one pass this run was left with
299 M1 and 483 M2 spacing markers, after two passes with 298 and 473, and
run eco-1, on another database with 65 times as many new cells, with 313
and 481::

   [INFO DRT-0199]   Number of violations = 775.
   Viol/Layer          M1     M2     M3
   Metal Spacing      298    473      0
   Recheck              0      1      0
   Short                0      2      1

Of the 782 M1 and M2 spacing markers after one pass, 772 name a clock net
and 676 a supply rail, for example::

   srcs: net:clknet_0_u_window.g_level\[0\].sums_clk net:VSS

The tree stage gave 239 clock nets a CTS non-default rule with wider
spacing, and read back, their kept wires break it at the cell pins. The
routing session now detaches these rules from every net that keeps its
wires while the router runs, and attaches them again before it writes the
database. The router's own check (``drt::check_drc_cmd``, which leaves out
the supply shapes) finds a further 720 markers on 249 nets of the
unchanged route-4 database, and exactly the same 720 once the first
attempt's change was placed, so the new cells put no old wire in conflict.

2. Scripted test
================

``make eco-test`` copies a routed database (by default the flow's
5_2_detail_route) to ``build/eco_test`` and runs the stage's sessions on
it with a scripted change in place of the repair
(``flow/eco_test_change.tcl``): 20 hold buffers (BUFx2 RVT) at the 20
endpoints with the worst hold slack at FF, and the last combinational cell
of the three worst setup paths at SS resized to the next wider cell. It
fails when the router ends with any violation, or when more nets were
rerouted than 10 per new or resized cell. That bound allows for the two
to four nets of each cell and a few neighbours, and lies far below a
rework of the die (5,077 destroyed wires in eco-2, 70,039 routed nets in
all).
``ECO_TEST_JUDGE_ONLY=1`` judges the figures of the last run again, and
``ECO_TEST_NETS_PER_CELL`` replaces the bound.

3. Results
==========

The test ran on the route-4 routed database (before its repair stage) with
``NUM_CORES=6``. Its extraction read setup +5.4 ps at SS and hold +1.9 ps at
FF, as the route-4 repair stage did. The change placed 20 buffers and three
BUFx3 cells with at most 2.6 um of displacement, and no other cell moved.

In the first attempt only the 43 nets of the changed cells were rerouted.
The first pass ended after 25 min with 852 markers, 298 of them M1 and 479
M2 spacing, and the run was stopped. The second attempt also destroyed the
wires of 73 nets over the changed cells (110 nets in all, 90 with wires).
Its first two passes took 24.5 and 24.2 min and ended with 1,129 and 775
markers. The third pass stopped on a flop that the change had not touched::

   [ERROR DRT-1231] Pin g_lane\[6\].u_lane.product_lsb_high\[16\]$_DFF_P_/SI
   does not have access point

The routing session was meant to catch this and start again, but the Tcl
error carries only the message number, so the pin is now read from the
session's log. A retry starts from the first pass again and was not run.
A third run was capped at one pass (``make eco-test
ECO_ROUTE_END_ITERATION=0``) to measure the rerouted nets and the slacks,
and the test failed on it as it must::

   route_drc                              1129
   ECO TEST FAIL: 1129 routing violations

Judged again with a bound of 0 (``ECO_TEST_JUDGE_ONLY=1
ECO_TEST_NETS_PER_CELL=0``), it failed on both counts.

The fourth run (``make eco-test NUM_CORES=6``, 1,194 s in all) detached
the CTS rules from the 239 clock nets that kept their wires. Its first
pass took 7.2 min instead of 24.5 and left 389 markers, with no M1 or M2
spacing marker on a clock net, and the router then ended clean::

   [INFO DRT-0199]   Number of violations = 389.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   nets_rerouted                           111
   nets_rerouted_bound                     230
   route_drc                                 0
   ECO TEST PASS

Of the 111 nets whose wires differ from the input database, 20 are new
and the rest were destroyed on purpose or ripped by the repair passes
beside them, against 70,039 routed nets in the die. Setup at SS
lost 0.05 ps, and hold at FF rose from +1.9 to +11.5 ps, since the 20
buffers sit on the worst hold endpoints.

The figures of eco-2 are from its record, on the route-1 database. A dash
means that the run stopped before the figure existed.

==================== ================ ================ ================
Figure               eco-2            eco-4, one pass  eco-4, rules off
==================== ================ ================ ================
cells added/resized  124 / 10         20 / 3           20 / 3
wires destroyed      5,077            90               90
nets rerouted        -                107 (20 new)     111 (20 new)
router passes        stopped in 1st   1 (capped)       4
router time          11 min, stopped  28.5 min         15.2 min
routing violations   550,978 at 30%   1,129            0
setup WNS at SS      -10.2 ps, -      +5.4, +5.4 ps    +5.4, +5.3 ps
hold WNS at FF       -6.6 ps, -       +1.9, +11.3 ps   +1.9, +11.5 ps
==================== ================ ================ ================

The repair stage itself ran once as ``make`` runs it, on the route-4 routed
database, at the commit that introduced the sessions (the two later
changes touch only the repair and routing sessions). It read setup
+5.4 ps and hold +1.9 ps, changed nothing and wrote a 5_3_eco database
identical to its input (and to route-4's own) in 92 s.

4. What failed or was not checked
=================================

* The test passed once. The second attempt's DRT-1231 came in its third
  pass, which the passing run never reached, and the retry after DRT-1231
  was fixed but has not run.
* The nets over the changed cells were rerouted as a precaution. The
  router's check found no conflict between the new cells and the old
  wires, so these 73 nets may be more than is needed.
* The repair session's hold and sizing paths (``repair_timing -hold``,
  endpoint buffers, ``sizeup``) did not run, because the route-4 database
  meets setup and hold. Only the copy path of the stage ran.
* The cause of the 720 markers that the router's check finds on the
  unchanged database was not found. They did not show in the router's
  passes.
* Antenna rules were checked only as the flow checks them. The kit states
  none, so a rerouted long net cannot break one here.
* Sign-off was not run on any database of this run, and no run of
  ``make`` went through the stage with a change.
