.. ===========================================================================
.. eco-6.rst
.. First functional ECO on the release 1.0 database
.. ===========================================================================

=====================================================
Run eco-6: saturation ECO on the route-7 database
=====================================================

Run eco-6 took the symmetric soft-bit saturation of release 1.1 into the
final database of run route-7 (release 1.0). It ran in the workspace, in
parts: the editing and routing stage in a scratch folder with 8 threads,
then ``make eco-build`` for the routed repair, fill, final and GDS stages,
and one sign-off run of the ECO configuration. It set the ``[frozen]``
exceptions and the ECO goals for the release run.

1. The patch
============

The patched RTL was synthesized in the copy with the flow's settings.
``flow/eco_registers.py`` then compared the two RTL trees register by
register (Yosys ``equiv_simple``, after ``proc`` and ``flatten``)::

   eco_registers: 33372 points proven equal, 24 register bits changed, 48 other wires follow them

The changed bits are bit 0 of each soft bit of each lane,
``g_lane[i].u_lane.soft_bits[0]`` (LSB) and ``soft_bits[5]`` (MSB) for i = 0
to 11. The other 48 wires are the lane outputs that carry these registers to
the output stage. Synthesis named the new registers ``$_SDFF_PN1_``, since it
read the saturation to -15 as a synchronous set of bit 0, where release 1.0
has ``$_DFF_P_``. The ECO matches registers without that suffix, so every
register keeps its release 1.0 name.

``flow/eco_cones.py`` walked back from the D pin of each changed register in
the patched netlist to registers, macros and ports. The 24 cones hold 440
cells and 440 new nets, and read 346 register outputs. The editing session
then swept 36 gates of release 1.0 that fed only the old D pins.

2. Editing and routing
======================

The new cells were placed at the centre of the pins they connect to, and the
detailed placer legalized them with every cell of release 1.0 locked::

   eco: cells_added 440 cells_removed 36 cells_resized 0 cells_swapped 0 cells_moved 0
        nets_over_cells 606 nets_touched 1313 wires_destroyed 873
   max displacement            3.5 u

Of the 1,313 nets whose wires were removed, 606 had a wire or via on M1, V1
or M2 within 0.054 um of a new cell's site. The detailed router kept every
other wire and needed three passes::

   [INFO DRT-0199]   Number of violations = 1225.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 979 s (921 s of routing, 23.6 GB peak). The routed repair
stage then found setup and hold met (+2.1 ps at SS and +7.2 ps at FF with
the flow's extraction) and copied the database.

3. Sign-off
===========

The ECO configuration, run in the copy, passed 27 checks and failed two::

   FAIL  frozen       5 of 7 items passed
         fail placement: 36 changes: _079668_ (removed), _079669_ (removed), ...
         fail listed: 1 frozen.except names that match no change: eco11_*
   ERROR record       runs/signoff.csv has no row for cuitzeo_mnc_eco

Sign-off counts 440 cells added, 36 removed, none moved or resized, and
1,543 nets rerouted. The frozen placement check counts a removed cell of the
start database but not a new one, and it refuses an exception that matches
nothing. The exceptions now name the 36 swept gates alone, and the goals were
set from the patch: 440 cells added, 36 removed, none moved, and at most
1,575 nets rerouted (the 1,313 nets of the editing session and a fifth more
for the neighbours that the router moves). With these, ``--only
frozen,goals`` passed. The record row is written by the release run.

The project's own scripts on the ECO database found one fault in the plan of
the checks. The four-state reset check on the ECO netlist counted 3,191
unknown samples at ``scan_out``, which in func mode shows the last register
of each stitched chain, mostly registers without reset. Release 1.0 ran this
check only on the RTL and the synthesized netlist, where ``scan_out`` is tied
low. The check now runs on the patched RTL, the patched synthesized netlist
and the ECO netlist, and on the ECO netlist it judges every control output
but ``scan_out``, which it still counts and prints. With that, every own
script passed.

The table below compares the worst paths into the 24 changed registers before
(route-7, its sign-off parasitics) and after (eco-6, the ECO's sign-off
parasitics).

==================================== =========== ===========
Worst path into the changed bits     route-7     eco-6
==================================== =========== ===========
setup at SS                          +143.7 ps   +235.2 ps
hold at FF                           +25.3 ps    +24.2 ps
whole block, setup at SS             +2.2 ps     +2.1 ps
whole block, hold at FF              +7.5 ps     +7.2 ps
==================================== =========== ===========
