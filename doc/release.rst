.. ===========================================================================
.. release.rst
.. Release notes of cuitzeo_mnc
.. ===========================================================================

===========================
Cuitzeo-MNC release notes
===========================

1. Release 1.0
==============

Release 1.0 of ``cuitzeo_mnc`` is commit ``8fa6cc6``, with the RTL of the
freeze (commit 56f11f0). Run route-7 signed it off. In that run ``make
signoff NUM_CORES=8 RECORD=1`` built the block from a clean checkout of the
commit, from synthesis to GDS, and ran the whole sign-off command and the
project's own scripts, without a hand step. The sign-off command gave
SIGNOFF PASS and every own script passed. In the same checkout ``make
views`` then wrote the hand-off views, ``make views-check`` read them back,
and ``signoff run signoff/cuitzeo_mnc.toml --release`` passed with 28
checks (run record views-2). Up to the work on release 1.1, the commits
after 8fa6cc6 changed documents, run records and pictures only, and held
the records of this run.

The table below gives the main figures of run route-7.

=========================================== ================================
Figure                                      Run route-7
=========================================== ================================
setup, func, SS (846 ps)                    +2.2 ps
setup, shift, SS                            +55.9 ps
hold, both modes, FF                        +7.5 ps
clock-pin slew at TT                        43.1 ps (60 ps allowed)
static IR drop, VDD and VSS                 1.80%, 1.35% (2% allowed)
power on the sign-off workload              51.67 mW
cell area, utilization after routing        9,574 um², 61.4%
die                                         132.516 x 198.720 um
synthesized cells, registers                57,649, 8,445
latency                                     454 valid cycles
=========================================== ================================

2. Hand-off views
=================

The views are built by ``make views`` in ``build/flow`` of the checkout and
are not kept in the repository. The table below lists them.

========================== ==================================================
File                       Content
========================== ==================================================
6_final.gds                layout of the block
cuitzeo_mnc.lef            abstract with outline, pins and obstructions
cuitzeo_mnc_ss.lib         timing model at SS, 0.63 V, 100 C
cuitzeo_mnc_tt.lib         timing model at TT, 0.70 V, 25 C
cuitzeo_mnc_ff.lib         timing model at FF, 0.77 V, 0 C
cuitzeo_mnc_*_early.lib    early companion of each model, for hold
6_final.v                  final netlist, without fillers, taps and end caps
6_final.spef               parasitics of the final database
cuitzeo_mnc_func.sdc       constraints of func mode
cuitzeo_mnc_shift.sdc      constraints of shift mode
========================== ==================================================

The ring register map is section 3 of the interface specification. The
integration notes describe the block's place in the chip, its clocks,
budgets, resets, power and scan, and how the models may be used.

3. Known weaknesses
===================

The weaknesses below are known and accepted for this release.

- A mutant that opens the history SRAM's clock gate on every valid cycle
  survives the bench. It changes only when the macro is clocked, which is
  power and not function, and a bench check of the gate would have to look
  inside the design, which the sign-off bench does not allow.
- The SRAM views are typical only. Every figure through a macro (paths into
  and out of the SRAMs, their power and so the IR drop) is an estimate, with
  10% of cell derate on the macros in the constraints.
- The static IR drop is judged at an assumed bump field on the M9 straps
  (block specification, section 11.3). A chip that feeds the block more
  sparsely, or another way, must find the drop again, and the block's drop
  adds to the chip's own.
- The tree repair stage is not repeatable at a fixed thread count. Run
  route-6, with the inputs of route-5, ended 0.4 ps short of hold and was
  then repaired by the routed repair stage (run eco-5). A rebuild of this
  release can therefore land a few ps away from the figures above.
- The routed repair stage found nothing to repair in run route-7. Its hold
  and sizing path has run on single routed databases (runs eco-4 and
  eco-5), not inside a whole ``make signoff``.
- Setup at SS has 2.2 ps of margin, inside the solver, and hold at the
  stall input 12.9 ps at FF. Timing at the top from the models or flat can
  read a few ps worse.

4. Release 1.1
==============

4.1 Change
----------

Release 1.1 saturates each soft bit to -15 to 15, where release 1.0
saturates to -16 to 15 (block specification, section 6). The FEC decoder
takes each soft bit as a sign and a 4-bit magnitude, so it has no code for
-16, and a symmetric range keeps its min-sum magnitudes unbiased. The
solver's offsets and slopes, the statistics, the changed-decision count and
every other output are those of release 1.0.

The change was made as an ECO on the routed database of release 1.0, with
the pins, outline, clock tree and the place of every unchanged cell kept.
The RTL, model, test cases and scripts of the repository stay those of
release 1.0, and ``make signoff`` still builds and signs off 1.0. The lane
RTL, the reference model and the test cases of 1.1 stand as patches in
``eco/``, which ``make eco-source`` applies to a copy of the repository.

4.2 ECO
-------

Before the ECO was routed, the register comparison of the two RTL trees
found 24 register bits whose next state changed, bit 0 of the MSB and of the
LSB soft bit of each lane (``g_lane[i].u_lane.soft_bits[0]`` and
``soft_bits[5]``). Their fan-in cones in the patched netlist hold 440 cells,
and 36 gates of release 1.0 fed only the old D pins. The ECO configuration
``signoff/cuitzeo_mnc_eco.toml`` takes these counts as its goals (440 cells
added, 36 removed, none moved, at most 1,575 nets rerouted), and its
``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree and
placement of release 1.0, with the 36 swept gates as its only exceptions.

The ECO stages run from ``make eco-build``. The patched RTL is synthesized
with the flow's settings, the cones are taken into release 1.0's final
database with new names (``eco11_*``) while the registers keep theirs, the
dead gates are swept, the new cells are legalized with every other cell
locked, and only the nets whose pins changed, or whose M1, V1 or M2 wires
lie over a new cell's site, lose their wires and are routed again. The
routed repair, fill, final and GDS stages of the flow follow unchanged.

4.3 Run
-------

Release 1.1 is commit ``8f2000e``. The commits after it change documents,
run records, the record of figures and the picture only.

Run eco-7 made release 1.1 from a clean clone of commit 8f2000e in one
command, ``make release-1.1 NUM_CORES=8 RECORD=1``, in 3 hours, without a
hand step. It rebuilt release 1.0 to GDS and signed it off (SIGNOFF PASS,
listed as run route-8), ran the saturation case on both RTL trees (release
1.0 fails it on the -16 symbols alone, release 1.1 passes with a latency of
454 cycles), applied the ECO to that run's final database of release 1.0,
signed the ECO database off with ``--record`` and ran the project's own
scripts on it, wrote and read back the views, and ran ``--release`` on the
ECO configuration. Every step passed.

The tree repair stage is not repeatable, so the rebuild of release 1.0 in
this run did not land on the database of run route-7. Its routed repair
stage added one hold buffer and swapped two cells, and its sign-off figures
lie within 2.4 ps of route-7's. Release 1.1 is this rebuild with the ECO, so
its clock tree is that of route-8, not of route-7.

=========================================== =============== ===============
Figure                                      1.0 (route-7)   1.1 (eco-7)
=========================================== =============== ===============
setup, func, SS (846 ps)                    +2.2 ps         +4.6 ps
setup, shift, SS                            +55.9 ps        +61.9 ps
hold, both modes, FF                        +7.5 ps         +9.9 ps
clock-pin slew at TT                        43.1 ps         42.2 ps
static IR drop, VDD and VSS                 1.80%, 1.35%    1.78%, 1.34%
power on the sign-off workload              51.67 mW        51.80 mW
cell area                                   9,574 um²       9,610 um²
synthesized cells, registers                57,649, 8,445   58,088, 8,445
cells added, removed, moved by the ECO      -               440, 36, 0
nets rerouted by the ECO                    -               1,306
latency                                     454 cycles      454 cycles
soft-bit range                              -16 to 15       -15 to 15
=========================================== =============== ===============

The worst setup path into the 24 changed registers gained 86 ps at SS
(143.3 to 229.3 ps), since the new logic is one or two cells shallower, and
the worst hold path into them lost 1 ps at FF (25.3 to 24.3 ps).

4.4 Views
---------

The views of release 1.1 are built in ``build/release_1_1/build/eco/`` of
the checkout by ``make eco-views`` (the same files as in section 2), and
``make eco-views-check`` reads them back against the ECO database (run
record views-4). The models are flat timing of the block at each load of
their axis, and their setup and hold are tables over the input transition.
The readback compared 115 figures at each of SS, TT and FF, at loads from 5
to 40 fF and at three input transitions, and the largest difference was
1.6 ps, against a tolerance of 3 ps. The release 1.0 models built by the
repository now come from the same writer; those handed off with run
views-2 held only at the SDC's 10 fF and should be written again.

The integration notes (section 2.2) give the clock arrivals and port
registers of both releases. A chip that takes release 1.1 balances its
``clk`` tree against a mean arrival of 358.2 ps at SS, 11.1 ps earlier than
in release 1.0.

4.5 Known weaknesses
--------------------

The weaknesses of release 1.0 in section 3 stand, but for the routed repair
stage, which has now repaired inside a whole ``make signoff`` (run route-8).
Release 1.1 adds these:

- The first register of one scan chain, ``u_core_reset.stage1``, receives
  ``clk`` 30.5 ps after the mean arrival at SS, beyond the 30 ps of the
  block specification (section 11.4) if scan-input registers count as input
  port registers. Sign-off's bar (5% of the period, 42.3 ps) passes, and
  the data port registers lie within -7.1 to +25.9 ps of the mean. It comes
  from the tree of the route-8 rebuild, which the ECO keeps frozen.
- The ECO was made on the rebuild of release 1.0 in the same run, not on
  the database of route-7 that was handed off as release 1.0, since the
  tree repair stage is not repeatable. A chip that holds release 1.0 takes
  all views of release 1.1, not the changed netlist alone.
- The count of rerouted nets (1,306) includes the nets whose wires lay over
  a new cell's site and the neighbours that the router moved, not only the
  nets whose pins changed.
- The four-state reset check does not judge ``scan_out`` on the final
  netlist, since it follows the stitched chains, whose registers mostly have
  no reset.
- The lock of the limits was compared for the ECO configuration and from
  the repository's root, not for the rebuild of release 1.0 in the release
  run, whose checkout had no lock beside it.
- The mutant that opens the history SRAM's clock gate on every valid cycle
  still survives the bench of release 1.1.

5. Release 1.2
==============

5.1 Change
----------

Release 1.2 is commit 3b2c328, signed off in run release-2 (SIGNOFF PASS
with its goals, and ``--release`` passed). It is a base-layer release with
the function of release 1.1, rebuilt from the RTL, with less power and
area, a flow that repeats, and spare cells. The outline, the pins and every target of the specification
stay as they are. The saturation change of release 1.1 is now in the RTL,
the model and the test cases (commit 2448d0e), the directed case
``saturation`` is among the bench runs, and the ECO patches and targets of
release 1.1 were retired. Releases 1.0 and 1.1 are rebuilt from their own
commits (README).

The baseline is run route-9: the folded RTL through the unchanged flow,
signed off at 51.78 mW and 9,647.8 um2. Sign-off's breakdown puts 24.37 mW
in the SRAMs (12.50 mW of it the specification's assumed macro power),
9.45 mW in the clock network, 9.06 mW in the flops and 8.91 mW in the
combinational cells. Its 10,842 hold buffers draw 1.05 mW and take 790 um2,
and three quarters of them serve scan inputs.

5.2 Changes and their causes
----------------------------

The table below lists the changes of run recovery-1, each with the cause it
removes, found from the paths, the tree and the chain order of runs route-8
and route-9. Section 5.4 gives those of run recovery-2.

============================================ =================================================
Change                                       Cause
============================================ =================================================
scan chains regrouped by clock leaf after    chains were stitched by location before the
the tree                                     tree, so most scan links joined two leaves
hold repaired to 10 ps on data paths and     one 20 ps margin; a scan link of one leaf has
5 ps on scan inputs, in repeated calls       about 16 ps of slack of its own, and the
                                             resizer ends its hold loop early
HB4xp67 delay cell for hold repair           2.6 times the delay of BUFx2 for 1.4 times
                                             its area
SDC read again once parasitics exist         the port budgets' reference register was
                                             chosen on the bare tree
no dummy loads in the clock tree             691 dummy load cells on clock nets
every ``clk`` port register balanced, late   the balance covered the stream ports and
ones moved up one tree level                 early registers only
54 spare cell groups after global placement  no spare cells
tree repair stage on one thread, OpenROAD    optimize_mirroring breaks ties by heap
without address-space randomization          address, which several threads make vary
============================================ =================================================

5.3 Run
-------

Run recovery-1 took commit 2f38771 through ``make release NUM_CORES=8`` in a
clean clone. The table below compares its sign-off figures with the baseline
and release 1.1. The power figures are sign-off's on the workload at TT,
split by ``scripts/power_breakdown.py``.

================================== ============ ============ ============
Figure                             1.1 (eco-7)  route-9      recovery-1
================================== ============ ============ ============
power on the workload              51.80 mW     51.78 mW     50.08 mW
clock network                      -            9.45 mW      8.58 mW
flops                              -            9.06 mW      9.13 mW
combinational cells                -            8.91 mW      8.01 mW
SRAMs, 12.50 mW assumed included   -            24.37 mW     24.37 mW
hold buffers                       -            10,842       1,063
hold buffers' power                -            1.05 mW      0.14 mW
cell area                          9,610.3 um2  9,647.8 um2  8,952.2 um2
setup at SS, func                  +4.6 ps      +3.8 ps      +5.2 ps
hold at FF                         +9.9 ps      +3.3 ps      -0.6 ps
clk port registers from the mean   30.5 ps      24.5 ps      18.8 ps
clock-pin slew at TT               42.2 ps      57.5 ps      48.5 ps
IR drop, VDD and VSS               1.78, 1.34%  1.52, 1.21%  1.51, 1.15%
================================== ============ ============ ============

Each change gained as follows. The regrouped chains and the split hold
margins cut the scan inputs that needed hold repair from 6,284 to 452, and
the delay cell cut the buffers per repaired endpoint, so the hold buffers
fell from 10,842 to 1,063 and their power from 1.05 to 0.14 mW. The tree
without dummy loads took 0.87 mW off the clock network with the same skew.
The chains grew from 18.3 to 24.1 mm, which cost about 0.08 mW in the flops'
switching. The 702 spare cells draw 0.7 uW. Cell area fell 6.8% below
release 1.1, mostly from the hold buffers (790 to about 100 um2).

Power was 0.88 mW over the goal and hold missed by 0.6 ps at one register
of the ``fec_stall`` input, so run recovery-1 was not signed off. The
clock network, 8.58 mW, was the largest part that the flow sets: its leaves
were BUFx12 throughout, and 390 BUFx4 delay buffers balanced the early
leaves.

5.4 Second recovery run
-----------------------

The tree builder had one buffer in its list, BUFx12, and used it for every
buffer whatever the load: 536 leaf drivers of 5 to 20 registers, and 372
more that the leaf balance had turned into the single load of a BUFx4
delay buffer. 1,156 BUFx12 drew 6.97 mW. Run recovery-2 (commit de4c0ee)
made these changes, tried first at the tree stage on copies of
recovery-1's stitched database:

============================================ =================================================
Change                                       Cause
============================================ =================================================
each leaf driver takes the smallest of       BUFx12 on every leaf; a BUFx4 keeps the clock
BUFx4, BUFx6f and BUFx12 within the leaf     slew within the limit on most leaves. Drivers of
slew limit, and a late leaf one size back    clock gates keep their size
a leaf driver left with one delay buffer     it drives one input pin only
becomes a BUFx2
up to 6 rounds of leaf balance, and a        the smaller drivers change the delay steps; a
bypassed port register is not delayed        register between the bypass and the delay buffer
again unless it is 25 ps early               went to and fro
routed repair in rounds until the            one round read the ``fec_stall`` path as repaired
extraction after routing reads the targets   on its estimate, and the extraction did not
met, and the endpoints left found on the
extracted wires
============================================ =================================================

================================== ============ ============ ============
Figure                             recovery-1   recovery-2   release-2
================================== ============ ============ ============
power on the workload              50.08 mW     47.44 mW     47.44 mW
clock network                      8.58 mW      5.90 mW      5.90 mW
clock network, internal            5.25 mW      2.75 mW      2.75 mW
flops                              9.13 mW      9.16 mW      9.16 mW
combinational cells                8.01 mW      8.00 mW      8.00 mW
hold buffers                       1,063        1,086        1,086
cell area                          8,952.2 um2  8,831.4 um2  8,831.4 um2
setup at SS, func                  +5.2 ps      +11.5 ps     +11.5 ps
hold at FF                         -0.6 ps      +3.0 ps      +3.0 ps
clk port registers from the mean   18.8 ps      20.6 ps      20.6 ps
clock-pin slew at TT               48.5 ps      49.2 ps      49.2 ps
IR drop, VDD and VSS               1.51, 1.15%  1.42, 1.06%  1.42, 1.06%
================================== ============ ============ ============

The sized leaves took 2.50 mW of internal power and 0.17 mW of switching
power off the clock network, so power fell 2.64 mW against recovery-1 and
4.36 mW (8.4%) against release 1.1, 1.76 mW under the goal. Cell area fell
by another 120.8 um2, 8.1% under release 1.1. Hold at the ``fec_stall``
registers is met (11.4 ps at FF), since the new tree clocks them 1.6 to
14.8 ps after the mean at SS and the tree repair and global route stages
buffered the input; the routed repair ran one round on 17 scan inputs and
left no endpoint. Sign-off of recovery-2 passed every item of the design
but failed on its three pending rows, under which nothing failed any more,
so the release run was made at commit 3b2c328, which removes the list. The
breakdown before (route-9) and after (release-2), by sign-off's groups:
clock network 9.45 to 5.90 mW, flops 9.06 to 9.16 mW, combinational cells
8.91 to 8.00 mW, SRAMs 24.37 mW in both.

5.5 Repeatability
-----------------

``optimize_mirroring`` breaks ties between nets of equal length by heap
address, and with several threads the repair commands leave new nets at
different addresses on every run, so the tree repair stage mirrored a few
cells differently from run to run. The stage now runs on one thread, and
OpenROAD runs without address-space randomization. From the tree database
of run recovery-1, three runs of ``scripts/repeat_stage.sh`` (707 to 791 s
each) gave one database, the DEF hash b8f2a4ba9ce27509 with 66,187
instances, which is also the candidate's own. A clean clone of commit
1221c4a (the release run, run release-1), whose flow files are those of
2f38771, gave the same databases of global placement, the tree, the tree
repair and the detailed route, and the same final database: its DEF apart
from the date (6ed9212a26ef9c4f), its netlist and its database file are
equal to the candidate's. The detailed router repeats at 8 threads.

The flow of release 1.2 (commits de4c0ee and 3b2c328 differ in the pending
list only) was checked the same way. From run recovery-2's tree database,
three runs of ``scripts/repeat_stage.sh`` (526 to 548 s each) gave one
database, 2af5f08ade9e5ef7 with 66,294 instances, which is also the
candidate's own. The release run, run release-2 (a clean clone of
3b2c328), gave recovery-2's databases at every stage compared, global
placement, the tree, the tree repair, the global and detailed routes, and
the same final database: its DEF apart from the date (ea00ad015b203f5d),
its netlist and its database file are equal to the candidate's, and the
two GDS files differ only in the dates of their headers.

5.6 Known weaknesses
--------------------

The weaknesses of releases 1.0 and 1.1 stand, but for the repeatability of
the tree repair stage and the port register at 30.5 ps. Release 1.2 adds
these:

- The routed repair stage's hold repair by the resizer times its changes
  on the resizer's own wire estimate. In trials on run recovery-1's routed
  database, one session read the ``fec_stall`` path at -0.57 ps and changed
  nothing, and another, on 4 threads in place of 6, read -19.5 ps and put
  three buffers on the net, which left setup at SS -57.8 ps after routing.
  The stage's extraction after each round reads such a result, but the
  next round repairs setup by threshold swaps and sizing only. In run
  release-2 the stage needed one round and no such case arose.
- The west input and east output registers span 28.3 ps among themselves
  at SS (31.8 ps in the clock target script), against 23.8 ps in
  recovery-1, since the east output registers lie up to 18.4 ps before the
  mean. The specification's bar is the mean arrival, which all 254 port
  registers meet within 20.6 ps.
- The resizer keeps the buffer list of its first call in a session, so the
  round with its own buffer after the delay-cell rounds adds nothing in the
  same session. The global route stage, a new session, repaired the
  ``fec_stall`` endpoints.
- A database of the tree repair stage depends on the heap layout of the
  OpenROAD build, so another build or machine can give another database,
  repeatable in its turn.
- The spares are LVT cells, so a change of threshold voltage on a spare is
  not metal-only, and ``scripts/check_spares.tcl`` judges unused spares
  only.
- The hold-buffer classes split scan inputs by the mode of lower slack. The
  clock path of a scan input is the same in both modes, so every scan-input
  buffer is classed as shift.

6. Release 1.3
==============

6.1 Change
----------

From release 1.3 a WINDOW write outside 8 to 64 is clamped to the nearer
bound, so that 0 to 7 give 8 and 65 to 255 give 64, in place of being
rejected. The clamped value commits exactly as a write of that bound would,
with its configuration transfer and window restart, and the write still
sets ``window_rejected`` (status bit 3), which a write of 1 clears. A
window that the chip's firmware computes from the link and that falls
outside the range then leaves the lane at the nearest legal window, not at
its previous one. Every other function is that of release 1.2.

Release 1.3 is the first change made in metal only. Every cell of release
1.2, fill and ties included, keeps its master, place and orientation, and
the change is wired from the spare cells. Main's RTL, model, cases and flow
stay those of release 1.2, so ``make release`` still rebuilds 1.2. The
ring RTL, the model, the ``window`` case and the documents of 1.3 stand as
patches in ``eco/``, which ``make eco-source`` applies to a copy of the
repository, where the patched case generator writes the copy's cases. The
patched interface specification (section 3.3) and block specification
(section 7.1) give the rule of each release.

6.2 ECO
-------

The register comparison of the two RTL trees (``make eco-registers``)
found nine register bits whose next state changes, ``u_ring.window[6:0]``,
``u_ring.gathered_restart`` and ``u_ring.transfer_dirty``, and the enable of
the clock gate ``u_ring.u_gate_registers``. In release 1.2's final netlist
all of them read the output of one OR3, the inverted commit, whose inputs
are the inverted staged flag, the inverted write strobe and the inverted
range check. ``flow/eco_spares.tcl`` finds that logic by structure and
makes the edit planned in run record release-3. The OR3's range input goes
to a spare tie-low cell, and each window bit's data pin takes the clamped
bit from spare gates. The table below lists the spares used, each the free
spare nearest to the cells that it connects (positions in um from the
die's lower left corner).

============== ======== ======================= ========= ========= =====================================
Gate           Function Spare                   x         y         Output drives
============== ======== ======================= ========= ========= =====================================
clamp_6        NAND2    spare_r9_c2_nand2         46.332   186.705  window bit 6 mux, clamp_3
low_nonzero    INVx4    spare_r9_c2_inv_x4        46.548   186.435  clamp_3
clamp_3        AOI21    spare_r9_c2_aoi21         47.250   186.705  window bit 3 mux
hold_4_n       OAI21    spare_r9_c2_oai21         47.790   186.705  hold_4
hold_4         INVx1    spare_r9_c2_inv_x1        46.197   186.435  window bit 4 hold gate (AO21 B)
clamp_0        AO22     spare_r9_c2_ao22          47.817   186.975  window bit 0 mux
clamp_1        NOR2     spare_r9_c2_nor2          46.764   186.705  window bit 1 mux
clamp_2        AO22     spare_r8_c2_ao22          47.817   167.535  window bit 2 mux
clamp_5        NOR2     spare_r8_c2_nor2          46.764   167.265  window bit 5 mux
commit_tie     TIELO    spare_r9_c2_tielo         45.981   186.705  commit OR3, range input
============== ======== ======================= ========= ========= =====================================

The inverters of bits 0 to 3 and 5 and bit 4's AND3, which the change
bypasses, stay in place with their inputs as they were; four of them now
drive nothing. The 29 nets whose pins changed lost their wires and were
routed on M2 to M5 in a scratch session in which every other net was
special wiring, so that the router could not move it. The detailed
router's rule check among the regular wires found a corner-spacing marker
after the first and the second round, each between a new route and a held
net, and both held nets were routed with the edited nets in the next
round. Their wires came back unchanged, and sign-off counted 29 nets
rerouted. No cell was added, removed, moved or resized.

6.3 Masks
---------

``scripts/mask_table.py`` compared the GDS of release 1.2 and 1.3 layer by
layer (43 layers) and the placed cells of the top cell. The layers that
differ are listed below. Every other layer, the cell layers, V0, V5 and M6
to M9 among them, is identical, and all 406,445 placed cells are in the
same places. The table fails on a copy of the GDS with one cell moved by one
site and on one with an M6 wire lengthened (``make eco-masks-negative``).

The table below gives the layers that differ (run release-4, release 1.2
of the same run against 1.3). Shapes are counted in the flattened top cell,
and the XOR area is that of the merged geometry.

============ ======= ============= ============= ============
Layer        GDS     Shapes in 1.2 Shapes in 1.3 XOR (um2)
============ ======= ============= ============= ============
M1           19/0    1,477,484     1,477,490     0.0036
V1           21/0    2,236,596     2,236,602     0.0259
M2           20/0    919,491       919,719       0.9699
V2           25/0    393,766       393,913       0.0969
M3           30/0    663,798       664,166       3.1285
V3           35/0    65,333        65,427        0.0406
M4           40/0    110,671       110,829       1.4436
V4           45/0    42,227        42,235        0.0046
M5           50/0    40,323        40,335        0.1265
============ ======= ============= ============= ============

The same table against run release-2's own GDS, the layout handed off as
release 1.2, gives the same nine layers and figures, with every other layer
and all placed cells identical (``scripts/mask_table.py`` run by hand on the
two files).

The masks to re-cut are those of M1 to M5 and V1 to V4. M1 changes only
where a new V1 lands on a cell pin. The masks of V5, M6 to M9, V9 and the
pad layer, and of every base layer, are release 1.2's.

6.4 Run
-------

Release 1.3 is commit 9802ced, made in run release-4. A clean clone of that
commit with the locked limits beside it and an empty HOME ran ``make
release-1.3 NUM_CORES=8 RECORD=1`` in one command. The run rebuilt release
1.2 and signed it off (SIGNOFF PASS, 28 passed, and ``--release`` passed),
and ``make identity-1.2`` showed its final DEF without the date
(ea00ad015b203f5d), netlist (471b8c9721ae2c18) and database file
(65e2767cd374dc74) equal to run release-2's. It then made the ECO on that
database and signed it off in the patched copy with ``--record`` (SIGNOFF
PASS, 28 passed, lock N/A in the copy) and with ``--release`` (SIGNOFF
PASS, 29 passed, goals 12 of 12 and record 18 of 18). It ran the own
scripts, the window check on both netlists, the worst paths, the mask table
and its spoiled inputs, the picture and the views with their readback.
Every step passed.

The first release run of 1.3, run release-3, gave the same ECO: the same
spares, nets, final DEF and netlist, and the same mask table. It had two
misses. Its clone was brought forward from 8a06101 to e0e03e2 (the ECO
configuration's cell-area bound) during the run. Its rebuild of release 1.2
also had release-2's DEF, netlist and GDS but another database file
(35f095d6), because commit 8a06101 exported a variable of the ECO stages
from the Makefile. With it in the environment, the tree repair stage
mirrored one AND3 the other way. Commit 3fc9c2f passes the variable to the
ECO recipes alone, and run release-4 replaces run release-3 as the release
run of 1.3.

======================================== ============= ============
Figure                                   1.2 (rebuilt) 1.3
======================================== ============= ============
setup at SS, func                        +11.5 ps      +11.5 ps
setup at SS, shift                       +47.6 ps      +47.4 ps
hold at FF, both modes                   +2.96 ps      +2.95 ps
clock-pin slew at TT                     49.2 ps       49.2 ps
signal slew                              306 ps        306 ps
signal capacitance                       12.9 fF       12.9 fF
IR drop, VDD and VSS                     1.42, 1.06%   1.42, 1.06%
power on the workload                    47.4370 mW    47.4372 mW
cell area                                8,831.35 um2  8,831.35 um2
signal wire length                       376,552 um    376,775 um
vias                                     607,247       607,502
cells added, removed, moved, resized     -             0, 0, 0, 0
nets rerouted                            -             29
hold buffers                             1,086         1,086
======================================== ============= ============

The worst paths into the changed registers and through the used spares
(``make eco-paths``) are given below, before the ECO on release 1.2's
sign-off parasitics and after it on the ECO's own. The window registers
are clocked by ``ring_clk`` at 10 ns, so setup keeps about 3.9 ns at SS.
Hold at FF into the window register gained 4.4 ps, since the spare gates and
their wires add delay to the data path.

============================== ================================ ============ ============
Check, corner                  Worst endpoint                   Before       After
============================== ================================ ============ ============
setup, SS, changed registers   clock gate enable, from          +3,912.1 ps  +3,911.5 ps
                               ``ring_in_frame``
setup, SS, through a spare     ``window[4]``, from              -            +4,130.5 ps
                               ``ring_in_frame``
hold, SS, changed registers    ``window[6]`` before,            +77.8 ps     +84.2 ps
                               ``window[4]`` after
setup, FF, changed registers   clock gate enable                +4,269.4 ps  +4,268.8 ps
hold, FF, changed registers    ``window[6]`` before,            +33.8 ps     +38.2 ps
                               ``window[4]`` after
hold, FF, through a spare      ``window[4]``, two spares        -            +38.2 ps
============================== ================================ ============ ============

6.5 Views
---------

The views of release 1.3 are built in ``build/release_1_3/build/eco/`` of
the checkout by ``make eco-views`` (the files of section 2), each corner's
model in an OpenROAD session of its own with only that corner loaded, and
``make eco-views-check`` read them back against the ECO's sign-off
parasitics in run release-4: 115 figures at each of SS, TT and FF, the
largest 1.7 ps from flat timing against a tolerance of 3 ps, and the
abstract's 279 pins equal to release 1.1's. Since no cell, pin or clock
buffer moved, the models' figures are those of the rebuilt release 1.2 to
the digit printed (1.1 ps at SS and TT and 1.7 ps at FF in both
readbacks).

6.6 Known weaknesses
--------------------

The weaknesses of release 1.2 in section 5.6 stand. Release 1.3 adds these:

- The tree repair stage follows the heap layout, which the process
  environment shifts. A variable added to the environment of the flow's
  recipes changed its database, so a release run must keep the environment
  of the run that it repeats.
- The scratch router of the ECO sees the held nets as special wiring and
  does not judge corner spacing against them. The detailed router's rule
  check on the regular wires after each round found two such markers, and
  sign-off's routing check passed the result, but a rule that neither
  check judges would not be found.
- The spare check counts a group with one used cell as used, so 343
  registers now lie more than 25 um from an untouched group (47.95 um at
  most), though the two groups keep 13 unused logic cells between them.
- The window check simulates both netlists with flop and clock-gate models
  that update by nonblocking assignment, since Verilator raced on the kit's
  own models. ``make eco-register-models`` runs each model beside the kit's
  model of every cell that it stands for, in Icarus, on a walk that holds
  every input sequence of four to six steps. The six register cells of
  run release-4's two netlists gave the kit's outputs at every half step.
  This is a simulation, not a proof: no data input changes with a clock
  edge there, and inputs are 0 or 1. The kit's falling-edge flops, which
  neither netlist uses, differ from their models at power-up. Sign-off's
  gate simulation of the same cases, with its own models, passed on the
  ECO netlist.
- The ECO configuration is judged in the patched copy, which has no lock
  folder beside it, so its lock check is N/A. ``signoff lock`` passes on
  main, whose locked files the patches do not touch.
- The four cells that the change bypasses stay in place and drive nothing.
- The mutant that opens the history SRAM's clock gate on every valid cycle
  still survives sign-off's bench, in the copy as on main. The project's
  unit bench of the SRAM units (``make sram-unit-check``) counts the
  macro's clock edges and checks held read data. It fails on that mutant
  in both SRAM units (``make sram-unit-check-negative``), but sign-off's
  mutant figure does not count that bench.
