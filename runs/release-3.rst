.. ===========================================================================
.. release-3.rst
.. Run record of release 1.3, the metal-only ECO on release 1.2
.. ===========================================================================

==========================
Run release-3
==========================

1. Plan
=======

Release 1.3 clamps a WINDOW write outside 8 to 64 to the nearer bound in
place of rejecting it (interface specification, section 3.3, in the patched
copy). It is made in metal only on release 1.2's final database: every cell
keeps its master, place and orientation, fill and ties included, and the
change is wired from the spare cells.

1.1 Netlist edit
----------------

The patched ring RTL was resynthesized with the flow's settings, and the
register comparison of the two RTL trees found nine register bits whose
next state changes, ``u_ring.window[6:0]``, ``u_ring.gathered_restart`` and
``u_ring.transfer_dirty``, and the enable of the clock gate
``u_ring.u_gate_registers``. In release 1.2's final netlist all of them
read one net, the output of the OR3 that forms the inverted commit from the
inverted staged flag, the inverted write strobe and the inverted range
check. The window bits take their data through an OA211 mux (bit 4, which
resets to 1, through a NAND2 and an AO21). The edit follows from that:

- the OR3's range input moves to the tie-low cell of the nearest spare
  group, so that the commit, the restart, the transfer and the clock gate
  no longer depend on the range;
- each window bit's data pin takes the clamped bit from spare gates, and
  bit 4's hold gate takes ``commit & ~c[4]`` in place of
  ``commit & ~s[4] & in_range``.

.. table:: Clamped window value and the spare gates that form it

   ============ ===================================== =================================================
   Bit          Clamped value                         Spare gate (alternatives in order)
   ============ ===================================== =================================================
   6            ``s[7] | s[6]``                        NAND2 of the inverted staged bits 7 and 6
   5, 2, 1, 0   ``s[k] & in_range``                    NOR2 of the inverted bit and the inverted range,
                                                      or AO22 of the bit and the range, or AOI21
   4            ``s[4] & in_range``, through the hold  OAI21 of the inverted bit 4, the inverted range
                gate                                  and the commit, then an inverter
   3            ``~(s[7] | s[6]) & (s[3] | s[5:3]      AOI21 of the inverted bit 3, an inverter of the
                == 0)``                               AND3 of bits 5 to 3 being low, and bit 6's NAND2
   ============ ===================================== =================================================

``flow/eco_spares.tcl`` finds every net above by structure from the
registers' names and fails on any other netlist. It takes for each gate the
free spare nearest to the cells that it connects, clears dont_touch on the
spare and its tie net, makes one connection a command, and sets dont_touch
again. The bypassed gates (the data inverters of bits 0 to 3 and 5, and
bit 4's AND3) stay in place with their inputs as they were.

1.2 Routing and layers
----------------------

Only the nets whose pins change lose their wires: 29 nets in the trial on
run release-2's database. Nine are the new gates' outputs, four lose their
last load (three data inverters and bit 4's AND3), and the other 16 are six
inverted staged bits, two staged bits that now feed AO22 spares, staged bit
6, the range check and its inverse, the commit, the low-bits AND3 and the
three tie nets of the two groups used. They are routed in a scratch session from the edited DEF in which
every other routed net is made special, with its shapes as special wires,
so that the router cannot move it. The routes are taken back into the
edited database, and a rule check of the detailed router among the regular
wires follows, since the scratch router does not judge every rule (corner
spacing) against special wiring. Each marker on an edited net becomes a
blockage of the next round, up to four rounds.

The plan sets the layers as follows:

- the change may use M2 to M5 for its wires and the vias V1 to V4 between
  them, with the M1 landing of V1 on the cells' pins;
- V5 and M6 to M9, with V9 and the pad layer, are held, so that their masks
  are release 1.2's.

The ECO configuration's ``[frozen]`` table names the held layers, and the
mask table allows M1, V1 to V4 and M2 to M5.

1.3 Bounds
----------

- Cells added, removed, moved and resized: 0.
- Nets rerouted: at most 35, the 29 nets whose pins change and up to six
  held neighbours that the rule check hands to the router. In the trial on
  run release-2's database the first round left one corner-spacing marker
  between a new route and a held net, the second round one more, and the
  third round none, with two neighbours routed.
- Cell area: 8,831.35 um2, that of release 1.2, since the spares were
  counted there already.
- Power: at most 49.2 mW, release 1.2's goal. The new gates switch only on
  ring writes, and the trial routed 278 um of wire for them.

The run is made from a clean clone of one commit with the locked limits
beside it: ``make release-1.3 NUM_CORES=8 RECORD=1``, which first rebuilds
and signs off release 1.2 and shows it equal to run release-2.
