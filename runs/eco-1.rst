.. ===========================================================================
.. eco-1.rst
.. First repair round on the routed database
.. ===========================================================================

==================================
Run eco-1: repair on route-1 (failed)
==================================

``flow/eco.tcl`` was run on the routed and filled database of run route-1,
with the SS and FF parasitics that the sign-off command extracted. Before any
change, OpenROAD with those parasitics gave the sign-off figures exactly:
setup -10.2 ps at SS, hold -6.6 ps at FF and the same 11 slow pins.

The script renamed the 482 cells that shared a net's name, buffered the two
reset ports, buffered three ring_clk leaf nets and seven clock-gate outputs,
and ran repair_design and setup and hold repair with margins of 5 and 10 ps.
Before routing, estimated without extraction, setup was +5.3 ps at SS and
hold +10.0 ps at FF. The hold margin turned 995 endpoints into targets and
added 1,471 hold buffers, far more than the 35 endpoints that sign-off saw
missing, because the edited nets were estimated from wire-load models.

Legalization moved cells by up to 23.4 um, and 3,758 nets had their wires
destroyed. The incremental detailed route then worked over the whole die and
stopped in its third pass::

   [INFO DRT-0199]   Number of violations = 5725.
   [INFO DRT-0199]   Number of violations = 959.
   [ERROR DRT-1231] Pin u_window.g_level\[2\].square\[4\]$_DFF_P_/SE does not
   have access point

The pin belongs to a cell that the round did not touch, whose neighbours
moved. Nothing was written, so the round left no database. Its next attempt
should write a checkpoint before detailed routing, destroy the wires of the
nets around every moved cell (or every wire, keeping the guides), estimate
parasitics again after the edits, and use a hold margin of a few ps. That
attempt was not run in this session.

The netlist-name fault alone needs no routing, so it moved into the final
stage (``flow/final.tcl``), which renamed the same 482 cells and wrote the
route-1 views again.
