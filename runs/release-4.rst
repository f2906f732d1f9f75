.. ===========================================================================
.. release-4.rst
.. Run record of release 1.3, one clean run at one commit
.. ===========================================================================

==========================
Run release-4
==========================

1. Plan
=======

Run release-4 makes release 1.3 again, by the plan of run release-3
(run record release-3, section 1), in one clean run at one commit. The
plan, its layers and its bounds are unchanged: cells added, removed, moved
and resized 0, nets rerouted at most 35, cell area 8,831.3538 to 8,831.3539
um2, power at most 49.2 mW, and changes on M1, V1 to V4 and M2 to M5 only.

Run release-3 left two misses, and this run answers both:

- release-3's clone was brought forward by one commit during its run; this
  run is a clean clone of commit 9802ced from start to end;
- release-3's rebuild of release 1.2 did not have run release-2's
  database file, because an exported variable shifted the tree repair
  stage's heap layout. Commit 3fc9c2f removed the export, and run
  rebuild-1 then gave release-2's database file. This run must show
  identity with run release-2 in ``make identity-1.2``.

The clone lies in a folder whose path has the length of run release-2's,
and the command was started the same way (``env HOME=$(mktemp -d) make``
from the clone, the locked limits beside it), so that the recipes' process
environment has the size of release-2's.

2. Run
======

A clean clone of commit 9802ced, with the locked limits beside it and an
empty HOME, ran ``make release-1.3 NUM_CORES=8 RECORD=1`` in one command
from 20:01 on 2026-12-26. No file of the clone was changed during the run.

.. table:: Stage times of run release-4 at 8 threads

   ================================ =========== ========
   Stage                            Time (s)    Peak GB
   ================================ =========== ========
   synthesis                        212         0.6
   global placement                 723         0.9
   tree                             302         1.3
   tree repair                      546         1.8
   global route                     466         2.3
   detailed route                   3,140       22.5
   routed repair                    1,367       22.6
   final                            159         3.0
   ECO edit                         7           0.8
   ECO routing, three rounds        619         2.6
   ECO final                        174         3.0
   ECO GDS                          12          0.6
   ================================ =========== ========

The target ended at 00:31 on 2026-12-27, after four and a half hours, and
no step of it failed: its log holds no make error, and each of its steps
printed its PASS line (sections 3 to 8). Both configurations' ``--record``
runs wrote ``runs/signoff.csv`` (the 1.2 rows in the clone, the ECO rows in
the patched copy), and both files came out equal to the committed file,
byte for byte.

3. Release 1.2 rebuilt
======================

The rebuild of release 1.2 gave SIGNOFF PASS (28 passed, 6 N/A) and
``--release`` SIGNOFF PASS (29 passed, goals 6 of 6, record 18 of 18), and
every own script passed: scan shift through 16 chains (8,445 flops), the
four-state reset check on the RTL and the synthesized netlist, layout and
clock targets (port skew 20.9 ps at SS), 1,086 hold buffers, the spare
check, the views' readback and the abstract's 279 pins against release
1.1's (``CHECK pins: PASS 0 differences``).

The databases of the stages are run release-2's: the tree repair stage
gave e29608d095dc4554, the global route ea05c1fbf63fec55 and the detailed
route d70ea3b0aa30ddaa, as in run release-2's build. ``make identity-1.2``
passed::

   6_final.def ea00ad015b203f5d
   6_final.v 471b8c9721ae2c18
   6_final.odb 65e2767cd374dc74
   CHECK identity_1_2: PASS

Release 1.3 is therefore made on the database handed off as release 1.2,
byte for byte.

4. ECO sign-off
===============

The ECO configuration was judged in the patched copy
(``build/release_1_3/src``), whose cases the patched generator wrote.

::

   PASS  mutants      2 of 2 items passed, 254 s
           note: survivor 18 (all): rtl/mnc_sram_64x256.sv:24: u_window.u_history.ce stuck at 1 in 'ce & advance', in the logic of u_window.u_history.u_gate.enable
   PASS  frozen       17 of 17 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  gatesim      18 of 18 items passed, 450 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... cell_area_um2=8831.4 wire_length_um=3.7678e+05 power_mw=47.437 period_ns=0.846 setup_slack_ns=0.011545 hold_slack_ns=0.002953
   SIGNOFF PASS cuitzeo_mnc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cuitzeo_mnc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The last two lines are from the release run (``--release``). Every item of
both configurations' reports has the same status and text as in run
release-3, apart from folder names, the bench's simulation time and one
mutant. That mutant was left
undecided and set aside in one run and proved equivalent in the other.

The lock check is N/A in the copy, which has no lock folder beside it;
``signoff lock`` passed on main. ``equiv`` compared the ECO netlist with
the resynthesized patched RTL, ``rtl`` with the patched RTL, and
``gatesim`` ran the copy's nine bench runs, the clamping ``window`` case
among them, on both netlists (18 of 18). The survivor that the mutant
check names is the one that the unit bench of the SRAM units catches
(section 8).

5. Edit
=======

``eco_spares.tcl`` used the same ten cells as in run release-3 (run
record release-3, section 5): seven logic spares and the TIELO of
``spare_r9_c2`` and an AO22 and a NOR2 of ``spare_r8_c2``, with 9 spares
used and 29 nets to route. The rounds' rule checks found the same two
corner-spacing markers::

   eco_spares_wires: marker M2 49348 188082 49351 188100 Corner_Spacing _045531_ eco13_clamp_0
   eco_spares_rounds: round 1 left 1 markers
   eco_spares_wires: marker M3 50202 187048 50220 187051 Corner_Spacing _003484_ spare_r9_c2_low
   eco_spares_rounds: round 2 left 1 markers
   eco_spares_route: 61995 nets held as special wiring (1071243 shapes), 20 edited nets cleared, 2 neighbours kept regular
   eco_spares_route: 0 violations

Sign-off counted 29 nets rerouted. The ECO's final DEF (apart from its
date, 82dfca30b2f13b48) and netlist (7d00369cf84deee1) equal run
release-3's, and so does the picture of the used spares
(``runs/eco_spares_1_3.png``). Its database file is another than
release-3's, since it was made from release-2's database file.

6. Masks
========

``make eco-masks`` compared release 1.2's GDS of this run with 1.3's
(43 layers, 387 s). The nine layers that differ are those of run
release-3, with the same shape counts; the other 34, every base layer and
V5 to M9 among them, are identical, as are all 406,445 placed cells::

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
   MASK differing layers: M1 V1 M2 V2 M3 V3 M4 V4 M5
   MASK lowest changed metal: M1
   CHECK mask_table: PASS

The old side is this run's rebuild of release 1.2, whose database file,
DEF and netlist are release-2's. ``make eco-masks-negative`` failed the
table on a copy with one inverter moved by one site and on one with an M6
wire lengthened::

   INSTANCE moved _054554_ INVx1_ASAP7_75t_R r0 (105.84000, 164.16000) -> INVx1_ASAP7_75t_R r0 (105.89400, 164.16000)
   mask_table: FAIL M6 60/0 differs (not in the allowed list)
   CHECK mask_negative: PASS

7. Worst paths
==============

``make eco-paths`` gave the lines of run release-3 (run record release-3,
section 7), the first of each kind::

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

On the ECO database, in the copy, inside the run:

::

   CHECK reset_x_final: PASS (scan_out not judged, it follows the chains)
   CHECK scan_shift: PASS 16 chains, 8445 flops, lengths 521 to 617, 649 bits per chain over 1267 cycles at 5 ns, 3 chains invert
   CHECK layout_targets: PASS slvt=12.11% (7494 of 61890) core=129.600x194.400 die=132.516x198.720 ratio=1.5000 utilization=58.0% pins=277 macros=7
   CHECK clock_targets: PASS func/ss port_skew=20.9ps
   CHECK hold_buffers: PASS 1086 hold buffers, at most 1150
   spares used 10 in 2 groups: spare_r8_c2 spare_r9_c2
   unused groups 52, largest distance to an unused group 47.95 um at u_control.timer_count\[0\]$_SDFFE_PP0P_ (spare_r9_c0), 343 registers beyond 25 um
   check_spares: PASS
   CHECK window_release_1_2: PASS first miss: WINDOW read-back 32 where the clamped write gives 8 (ring operation 11) (build/flow/6_final.v)
   CHECK window_release_1_3: PASS bench passed, 11008 words checked (build/release_1_3/build/eco/6_final.v)
   views-check: PASS (115 figures at each of SS, TT and FF; 1.1, 1.1 and 1.7 ps at most from flat timing; 279 of 279 pins)
   CHECK pins: PASS 0 differences from runs/pins_1_1.tsv

After the run, the window check's register models were run beside the
kit's models (``eco/register_models.py`` of commit 7e84a62) on this run's
two final netlists, and the unit bench of the SRAM units (``make
sram-unit-check`` and its negative) ran on main's RTL in the CI run of a
clean clone of 7e84a62 (20.5 minutes, empty HOME)::

   CHECK register_models: PASS 6 of 6 register cells of the netlists equal to their models (2 netlists)
   CHECK sram_unit_history: PASS bench passed
   CHECK sram_unit_store: PASS bench passed
   CHECK sram_unit_history_mutant: FAIL bench failed
   CHECK sram_unit_store_mutant: FAIL bench failed

The six cells are DFFHQNx1, SDFHx1 to SDFHx4 and ICGx1, each on a walk that
holds every sequence of four to six input steps. The two mutant runs are
the expected failures of ``make sram-unit-check-negative``: with the
history unit's gate enable ``ce & advance`` replaced by ``advance``, the
macro saw 14,020 clock edges where the gate should open in 4,885 cycles,
and held read data changed.

9. What was not run
===================

- The patched copy's lock check is N/A, with no lock folder beside it.
- No LVS deck exists for the kit; sign-off's lvs traced the GDS's metal and
  vias to the cells' pins, on both releases.
- The register model check and the SRAM unit bench are not part of the
  run's commit 9802ced; they were run from commit 7e84a62 after the run
  (section 8), and ``make release-1.3`` runs the model check from that
  commit on.
