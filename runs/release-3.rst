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

   ============ ============================================ ==============================================
   Bit          Clamped value                                Spare gate (alternatives in order)
   ============ ============================================ ==============================================
   6            ``s[7] | s[6]``                              NAND2 of the inverted staged bits 7 and 6
   5, 2, 1, 0   ``s[k] & in_range``                          NOR2 of the inverted bit and the inverted
                                                             range, or AO22 of the bit and the range, or
                                                             AOI21
   4            ``s[4] & in_range``, through the hold gate   OAI21 of the inverted bit 4, the inverted
                                                             range and the commit, then an inverter
   3            ``~(s[7] | s[6]) & (s[3] | (s[5:3] == 0))``  AOI21 of the inverted bit 3, an inverter of
                                                             the AND3 of bits 5 to 3 being low, and bit
                                                             6's NAND2
   ============ ============================================ ==============================================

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

2. Trials
=========

The ECO stages were tried before the run on a copy of run recovery-2's
final database, which equals run release-2's (same DEF, netlist and
database file), with ``make eco-layout`` at four threads for the ECO stages.

- The first scratch route reported no violation, but the sign-off routing
  check of the result found one corner-spacing marker on M2 between the
  new net ``eco13_clamp_0`` and the held net ``_045531_``. The scratch
  router does not judge corner spacing against special wiring. The check
  of the detailed router (``drt::check_drc``) on the region of the edited
  nets, after the routes are taken back, finds the same marker, so it now
  ends every round.
- A blockage on the marker's place, the first answer, left a short at the
  pin that the router could not clear in 30 passes. The held net of a
  marker is now routed with the edited nets in the next round instead,
  kept regular with its wires so that the router judges every rule against
  it. Round 2 left one more corner-spacing marker, between the tie net
  ``spare_r9_c2_low`` and ``_003484_`` on M3, and round 3 none. Both
  neighbours' wires came back unchanged, so sign-off counted 29 nets
  rerouted.
- The first own spare check failed on two tie nets that the edit had left
  without dont_touch. The edit now sets it again on every tie net that it
  cleared.
- The trial sign-off gave SIGNOFF FAIL on the cell area goal alone: the
  figure is 8,831.35386 um2, the same as release 1.2's, above a bound of
  8,831.35. The bound became 8,831.3538 to 8,831.3539 (commit e0e03e2), and
  ``--release`` then passed with 29 checks, goals 12 of 12 and record 18 of
  18.
- On the trial, the mask table found M1 to M5 and V1 to V4 changed and the
  other 34 layers identical, the own scripts passed, and the window check
  failed on release 1.2's netlist at its first WINDOW read-back (32 where
  the clamped write gives 8) and passed on the ECO netlist (11,008 words).

3. Run
======

A clean clone of commit 8a06101 with the locked limits beside it and an
empty HOME ran ``make release-1.3 NUM_CORES=8 RECORD=1`` in one command
from 14:42. At 15:15, during its global route stage, the clone was brought
forward to commit e0e03e2, which changes only the ECO configuration's
cell-area bound (section 2). No input of a release 1.2 stage changed, and
every ECO step ran at e0e03e2. The run is therefore not one commit from end
to end, and is listed so.

.. table:: Stage times of run release-3 at 8 threads

   ================================ =========== ========
   Stage                            Time (s)    Peak GB
   ================================ =========== ========
   synthesis                        154         0.6
   global placement                 568         0.9
   tree                             303         1.3
   tree repair                      558         1.8
   global route                     498         2.3
   detailed route                   2,940       22.6
   routed repair                    1,319       22.3
   final                            185         3.0
   ECO edit                         7           0.8
   ECO routing, three rounds        627         2.6
   ECO final                        194         3.0
   ECO GDS                          12          0.6
   ================================ =========== ========

3.1 Release 1.2 rebuilt
-----------------------

The rebuild of release 1.2 gave SIGNOFF PASS (28 passed, 6 N/A) and
``--release`` SIGNOFF PASS (29 passed, record 18 of 18), and every own
script passed: scan shift through 16 chains, the four-state reset check,
layout and clock targets, 1,086 hold buffers, the spare check (54 groups,
22.52 um at most), the views' readback and the abstract's 279 pins against
release 1.1's.

Its final DEF (apart from the date) and its netlist are those of run
release-2, but its database file is not, so ``make identity-1.2`` failed:

::

   6_final.def ea00ad015b203f5d
   6_final.v 471b8c9721ae2c18
   6_final.odb 35f095d625ee49ca
   < 6_final.odb 65e2767cd374dc74
   CHECK identity_1_2: FAIL

The databases of the stages agree with run recovery-2's (whose files equal
release-2's) up to the tree; from the tree repair stage on they differ.
That stage's DEF differs in one line, the orientation of one AND3
(``_083153_``, FS in release-3, S in release-2). From the global route on,
the DEFs are equal again (5_1 4da6605c6e66a9b4 and 5_2 dea2ae05fd64bcad in
both), and so are the final DEF, netlist and GDS, but not the database
files.

The cause is the environment. Commit 8a06101 exported ``ECO_PYTHON`` from
the Makefile, so every recipe, the tree repair stage's too, ran with one
more variable, and that stage breaks ties between mirror choices by heap
address. The stage was run again from release-3's tree database with the
environment of the run's recipes: it gave release-3's database
(92c7c001fd708493). With the same environment less ``ECO_PYTHON`` it gave
release-2's (e29608d095dc4554). Commit 3fc9c2f passes the command to the ECO
recipes alone. Run rebuild-1, a clean clone of 3fc9c2f running ``make
release NUM_CORES=8 RECORD=1``, gave run release-2's final files at 19:08:

::

   6_final.def ea00ad015b203f5d
   6_final.v 471b8c9721ae2c18
   6_final.odb 65e2767cd374dc74

Its tree repair database was release-2's (e29608d095dc4554) as well. The
run was stopped after its final stage to free the cores for CI, so it
stands as a rebuild, not as a signed-off release run.

Release 1.3 was therefore made on a rebuild of release 1.2 whose layout,
netlist and masks are release-2's, and whose database file is not. By the
rule of the plan, 1.3 is not shown to be a metal-only change of the
database handed off as 1.2, and that is a listed miss. The masks of 1.3
are a metal-only change of release 1.2's handed-off masks, though:
``scripts/mask_table.py`` run by hand on run release-2's own GDS against
1.3's gave nine changed layers, M1 to M5 and V1 to V4, with every base
layer, V5 to M9 and all 406,445 placed cells identical::

   MASK differing layers: M1 V1 M2 V2 M3 V3 M4 V4 M5
   MASK lowest changed metal: M1
   CHECK mask_table: PASS

4. ECO sign-off
===============

The ECO configuration was judged in the patched copy
(``build/release_1_3/src``), whose cases the patched generator wrote.

::

   PASS  frozen       17 of 17 items passed, 241 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29
   SIGNOFF PASS cuitzeo_mnc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cuitzeo_mnc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run of the ECO configuration (``--release``) passed with goals
12 of 12 and record 18 of 18. ``make release-1.3`` ended at 19:04 with exit
status 2, from ``identity-1.2`` alone (section 3.1); every other step
passed.

The lock check is N/A in the copy, which has no lock folder beside it.
``equiv`` compared the ECO netlist with the resynthesized patched RTL
(6 of 6 items, scan held at 0), ``rtl`` with the patched RTL, and
``gatesim`` ran the copy's nine bench runs, the clamping ``window`` case
among them, on both netlists (18 of 18).

5. Edit
=======

``eco_spares.tcl`` used the spares below (run release-3; the same as in the
trial). Distance is Manhattan, from the spare to the centre of the cells
that it connects.

============== ======== ======================= ============== ========= ========= ========
Gate           Function Spare                   Group          x (um)    y (um)    um
============== ======== ======================= ============== ========= ========= ========
clamp_6        nand2    spare_r9_c2_nand2       spare_r9_c2       46.332   186.705     8.96
low_nonzero    inv_x4   spare_r9_c2_inv_x4      spare_r9_c2       46.548   186.435     5.89
clamp_3        aoi21    spare_r9_c2_aoi21       spare_r9_c2       47.250   186.705     1.37
hold_4_n       oai21    spare_r9_c2_oai21       spare_r9_c2       47.790   186.705     4.95
hold_4         inv_x1   spare_r9_c2_inv_x1      spare_r9_c2       46.197   186.435     3.70
clamp_0        ao22     spare_r9_c2_ao22        spare_r9_c2       47.817   186.975     4.42
clamp_1        nor2     spare_r9_c2_nor2        spare_r9_c2       46.764   186.705     5.56
clamp_2        ao22     spare_r8_c2_ao22        spare_r8_c2       47.817   167.535    26.15
clamp_5        nor2     spare_r8_c2_nor2        spare_r8_c2       46.764   167.265    25.43
commit_tie     tielo    spare_r9_c2_tielo       spare_r9_c2       45.981   186.705     6.60
============== ======== ======================= ============== ========= ========= ========

The nets rerouted are the nine new nets ``eco13_*``, the inverted staged
window bits 1 and 3 to 7 (``_001566_``, ``_000009_``, ``_000007_``,
``_000008_``, ``_000006_``, ``_000005_``), staged bit 6 (``_045506_``), the
data inverters' outputs of bits 0 and 2 that now feed the AO22 spares
(``_045530_``, ``_045523_``), the range check and its inverse
(``_045510_``, ``_045511_``), the commit (``_045517_``), the AND3 of bits 5
to 3 being low (``_045507_``), the tie nets ``spare_r9_c2_high``,
``spare_r9_c2_low`` and ``spare_r8_c2_high``, and four nets that lost their
last load (``_045505_``, ``_045518_``, ``_045520_``, ``_045526_``). The
rounds' rule checks found::

   eco_spares_wires: marker M2 49348 188082 49351 188100 Corner_Spacing _045531_ eco13_clamp_0
   eco_spares_rounds: round 1 left 1 markers
   eco_spares_wires: marker M3 50202 187048 50220 187051 Corner_Spacing _003484_ spare_r9_c2_low
   eco_spares_rounds: round 2 left 1 markers
   eco_spares_rounds: round 3 left no marker on a routed net, 2 neighbours routed

The two neighbours came back with their wires unchanged, so sign-off
counted 29 nets rerouted against the bound of 35. The new routes use 278
um of M2 to M5 (57, 164, 51 and 5 um).

6. Masks
========

``make eco-masks`` compared release 1.2's GDS of this run with 1.3's. Nine
layers differ, and the other 34, every base layer and V5 to M9 among them,
are identical, as are all 406,445 placed cells::

   MASK M1               19/0    differs   old  1477484 new  1477490 xor 0.003638 um2
   MASK V1               21/0    differs   old  2236596 new  2236602 xor 0.025920 um2
   MASK M2               20/0    differs   old   919491 new   919719 xor 0.969912 um2
   MASK V2               25/0    differs   old   393766 new   393913 xor 0.096876 um2
   MASK M3               30/0    differs   old   663798 new   664166 xor 3.128526 um2
   MASK V3               35/0    differs   old    65333 new    65427 xor 0.040608 um2
   MASK M4               40/0    differs   old   110671 new   110829 xor 1.443552 um2
   MASK V4               45/0    differs   old    42227 new    42235 xor 0.004608 um2
   MASK M5               50/0    differs   old    40323 new    40335 xor 0.126528 um2
   INSTANCES placed old 406445 new 406445, routing vias old 651958 new 652213
   MASK lowest changed metal: M1
   CHECK mask_table: PASS

The same script run by hand on run release-2's own GDS against 1.3's gave
the same nine lines and ``CHECK mask_table: PASS``. ``make
eco-masks-negative`` made two spoiled copies of 1.3's GDS, and the table
failed on each for its own reason::

   mask_spoil: moved _054554_ (INVx1_ASAP7_75t_R) from r0 *1 105.84,164.16 to r0 *1 105.894,164.16
   INSTANCE moved _054554_ INVx1_ASAP7_75t_R r0 (105.84000, 164.16000) -> INVx1_ASAP7_75t_R r0 (105.89400, 164.16000)
   mask_table: FAIL M6 60/0 differs (not in the allowed list)
   CHECK mask_negative: PASS

7. Worst paths
==============

``make eco-paths``, before on release 1.2's database with its sign-off
parasitics and after on the ECO's (the three worst endpoints of each kind;
the first line of each is given here):

::

   ECOPATH before ss setup-registers 3912.1 ps from ring_in_frame to u_ring.u_gate_registers.u_icg/ENA, 12 cells, 0 spares
   ECOPATH after ss setup-registers 3911.5 ps from ring_in_frame to u_ring.u_gate_registers.u_icg/ENA, 12 cells, 0 spares
   ECOPATH after ss setup-spares 4130.5 ps from ring_in_frame to u_ring.window[4]$_SDFFE_PP1P_/D, 11 cells, 2 spares
   ECOPATH before ss hold-registers 77.8 ps from u_ring.staged_window[6]$_DFFE_PP_/QN to u_ring.window[6]$_SDFFE_PP0P_/D, 3 cells, 0 spares
   ECOPATH after ss hold-registers 84.2 ps from u_ring.staged_window[4]$_DFFE_PP_/QN to u_ring.window[4]$_SDFFE_PP1P_/D, 5 cells, 2 spares
   ECOPATH before ff setup-registers 4269.4 ps from ring_in_frame to u_ring.u_gate_registers.u_icg/ENA, 12 cells, 0 spares
   ECOPATH after ff setup-registers 4268.8 ps from ring_in_frame to u_ring.u_gate_registers.u_icg/ENA, 12 cells, 0 spares
   ECOPATH before ff hold-registers 33.8 ps from u_ring.staged_window[6]$_DFFE_PP_/QN to u_ring.window[6]$_SDFFE_PP0P_/D, 3 cells, 0 spares
   ECOPATH after ff hold-registers 38.2 ps from u_ring.staged_window[4]$_DFFE_PP_/QN to u_ring.window[4]$_SDFFE_PP1P_/D, 5 cells, 2 spares
   ECOPATH after ff hold-spares 38.2 ps from u_ring.staged_window[4]$_DFFE_PP_/QN to u_ring.window[4]$_SDFFE_PP1P_/D, 5 cells, 2 spares

8. Own scripts
==============

On the ECO database, in the copy:

::

   CHECK reset_x_rtl: PASS
   CHECK reset_x_synth: PASS
   CHECK reset_x_final: PASS (scan_out not judged, it follows the chains)
   CHECK scan_shift: PASS 16 chains, 8445 flops, lengths 521 to 617
   CHECK layout_targets: PASS slvt=12.11% core=129.600x194.400 ratio=1.5000 pins=277
   CHECK clock_targets: PASS func/ss port_skew=20.9ps, stall_slack=222.8ps
   CHECK hold_buffers: PASS 1086 hold buffers, at most 1150
   spares used 10 in 2 groups: spare_r8_c2 spare_r9_c2
   unused groups 52, largest distance to an unused group 47.95 um, 343 registers beyond 25 um
   check_spares: PASS
   CHECK window_release_1_2: PASS first miss: WINDOW read-back 32 where the clamped write gives 8 (ring operation 11)
   CHECK window_release_1_3: PASS bench passed, 11008 words checked
   views-check: PASS (115 figures at each of SS, TT and FF, 1.7 ps at most from flat timing)
   CHECK pins: PASS 0 differences from runs/pins_1_1.tsv

Every register still lies within 22.52 um of a spare group, as in release
1.2. The 343 registers beyond 25 um of a group with no used cell are listed
in the copy's ``build/flow/reports/spare_coverage.txt`` and reported, not
failed.

9. What was not run
===================

- ``make release-1.3`` was not run at commit 3fc9c2f, the commit whose
  rebuild of release 1.2 is expected to give run release-2's database file.
  Run rebuild-1 ran only the release 1.2 part there.
- The patched copy's lock check is N/A, with no lock folder beside it.
- No LVS deck exists for the kit; sign-off's lvs traced the GDS's metal and
  vias to the cells' pins, on both releases.
