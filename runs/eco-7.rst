.. ===========================================================================
.. eco-7.rst
.. Release run of release 1.1: release 1.0 rebuilt, then the saturation ECO
.. ===========================================================================

================================================================
Run eco-7: release 1.1 from a clean checkout, in one make command
================================================================

Run eco-7 is the release run of release 1.1. A clean clone of the repository
at commit 8f2000e, with its build folder empty and the locked limits beside
the patched copy, ran one command::

   make release-1.1 NUM_CORES=8 RECORD=1

from 21:02 to 00:05 (3 h 3 min), without a hand step. It built release 1.0
from synthesis to GDS and signed it off (this part is listed as run route-8
in the run table), ran the saturation case on both RTL trees, applied the ECO
to the final database of that build, signed the ECO database off with the
ECO configuration and ``--record``, ran the project's own scripts on it,
reported the worst paths into the changed registers, drew the new cells,
wrote the views of the ECO database and read them back (run record views-4),
and ran ``signoff run signoff/cuitzeo_mnc_eco.toml --release`` in the patched
copy. Every step passed, and make ended without an error.

Every figure below is from this run's log and reports unless it names
another run.

1. Release 1.0 in the same run (route-8)
========================================

``make signoff`` rebuilt release 1.0 in 110 minutes to GDS (54 of them in
detailed routing). The build did not land on the database of run route-7:
as in run route-6, the tree repair stage gave a different tree from the
same inputs, and after detailed routing the flow's extraction found setup
0.59 ps and hold 0.40 ps short::

   eco: before, setup_ss -0.59 setup_tns_ss -0.79 hold_ff -0.40 hold_tns_ff -0.40 slew_misses 0 cap_misses 0 instances 75313
   eco: cells_added 1 cells_removed 0 cells_resized 0 cells_swapped 2 cells_moved 0 nets_over_cells 1 nets_touched 3 wires_destroyed 1
   eco_droute: 0 violations, 0 antenna nets, 892 s
   eco_extract: 5_3_eco_after nets_rerouted 11 nets_new 1 nets_removed 0 setup_ss 4.57 setup_tns_ss 0.00 hold_ff 7.63 hold_tns_ff 0.00 ...

The routed repair stage added one hold buffer (at
``u_config.config_threshold[16]``), swapped two cells and rerouted 11 nets.
This is the first time that stage repaired inside a whole ``make signoff``.
The sign-off command then passed::

   SIGNOFF PASS cuitzeo_mnc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not beside this checkout's root, so it was not compared there
(it was compared for the ECO configuration below, and from the project's
workspace). ``record`` is not applicable because ``RECORD=1`` wrote the
figures instead of comparing them; they lie within sign-off's 2% of the
figures of route-7 that the repository keeps (cell area 9,572.6 against
9,573.8 um², power 51.670 against 51.670 mW, setup 4.6 against 2.2 ps, where
2% of the period is 16.9 ps). Every own script passed (reset check on RTL and
netlist, scan shift through 16 chains, layout targets with 12.89% SLVT and
60.9% utilization, clock targets with 6.9 ps among the west input and east
output registers and 178.8 ps of stall slack).

================================= =============== ===============
Release 1.0 figure                Run route-7     Run route-8
================================= =============== ===============
setup, func, SS                   +2.2 ps         +4.6 ps
setup, shift, SS                  +55.9 ps        +61.1 ps
hold, FF                          +7.5 ps         +9.9 ps
power, sign-off workload          51.67 mW        51.67 mW
cell area                         9,573.8 um²     9,572.6 um²
static IR drop VDD, VSS           1.80%, 1.35%    1.78%, 1.34%
clk mean arrival at SS            369.3 ps        358.0 ps
clk port register offset, SS      25.0 ps         30.7 ps
================================= =============== ===============

The last row is sign-off's ``port_skew/func/SS/clk`` item: the largest
offset of the 254 ``clk`` port registers from the mean arrival, at
``u_core_reset.stage1``, the first register of a scan chain, against
sign-off's bar of 42.3 ps (5% of the period). In route-8 it lies 0.7 ps
beyond the 30 ps of the block specification (section 11.4); see section 6.

2. The saturation case
======================

``make eco-case-check`` ran the directed case ``saturation`` on the lane RTL
of release 1.0 and on the patched RTL. Release 1.0 fails, and only on the
symbols that the patch changes::

   release_1_0.log:  symbol 0: got msb -16 lsb 15, expected msb -15 lsb 15
   release_1_0.log:  symbol 3: got msb -16 lsb -16, expected msb -15 lsb -15
   release_1_0.log:  symbol 6: got msb 15 lsb -16, expected msb 15 lsb -15
   release_1_0.log:BENCH FAIL
   release_1_1.log:checked 2048 words (32 at block boundaries, 0 symbols against Gray bits)
   release_1_1.log:stalled 6161 of 11578 cycles, longest stall 64 cycles
   release_1_1.log:FIGURE latency_cycles 454
   release_1_1.log:BENCH PASS

The target also checks that every symbol that release 1.0 got wrong differs
only by -16 in place of -15.

3. The patch and the ECO
========================

The patched RTL was synthesized in the copy with the flow's settings (58,088
cells against 57,649). The register comparison and the cone walk gave the
same counts as run eco-6::

   eco_registers: 33372 points proven equal, 24 register bits changed, 48 other wires follow them
   eco_function: 440 cells added, 36 cells swept
   eco: cells_added 440 cells_removed 36 cells_resized 0 cells_swapped 0 cells_moved 0
        nets_over_cells 619 nets_touched 1324 wires_destroyed 884
   max displacement            3.5 u

The changed bits are bit 0 of both soft bits of each lane,
``g_lane[i].u_lane.soft_bits[0]`` and ``soft_bits[5]``. The editing stage
took 812 s (23.0 GB peak), 757 s of it in the detailed router, which kept
every wire it was not told to remove::

   [INFO DRT-0199]   Number of violations = 1074.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   eco_droute: 0 violations, 0 antenna nets, 757 s

The routed repair stage found setup and hold met and repaired nothing::

   eco: before, setup_ss 4.55 setup_tns_ss 0.00 hold_ff 7.65 hold_tns_ff 0.00 slew_misses 0 cap_misses 0 instances 75718

The routed repair, fill, final report and GDS stages took 103 s, 13 s,
102 s and 7 s. From the register comparison to the GDS took 20 minutes.

4. Sign-off of the ECO
======================

The ECO configuration ran in the patched copy, with ``--record``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 211 s
         note: placement: frozen.except allows 36 changes
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cuitzeo_mnc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table found no change of ports, pins, pin order, outline or clock
tree, and no placement change but the 36 listed gates. Its figures and the
goals set before the run:

============== ======= ===============
Figure         eco-7   Goal
============== ======= ===============
cells_added    440     440 to 440
cells_removed  36      36 to 36
cells_resized  0       -
cells_moved    0       at most 0
nets_rerouted  1,306   at most 1,575
============== ======= ===============

Equivalence proved the ECO netlist against the patched RTL's synthesized
netlist (131 of 131 outputs, 8,452 of 8,452 registers). The main figures:
setup +4.6 ps at SS (func), +61.9 ps in shift; hold +9.9 ps at FF; power
51.803 mW on the sign-off workload (51.670 before); cell area 9,610.3 um²
(+37.7); utilization 61.6%; static IR drop 1.78% VDD and 1.34% VSS; worst
clock-pin slew 42.2 ps at TT; worst signal slew 253 ps and capacitance
11.9 fF; coverage 99.77% of lines and 98.86% of branches; mutants 29 of 30
and 20 of 20. The release run at the end passed with the record compared::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cuitzeo_mnc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts on the ECO database all passed::

   CHECK reset_x_rtl: PASS fec_valid=0 fec_block_start=0 scan_out=0 fec_soft_empty=0 ring_out_frame=0 ring_out_data=0
   CHECK reset_x_synth: PASS fec_valid=0 fec_block_start=0 scan_out=0 fec_soft_empty=0 ring_out_frame=0 ring_out_data=0
   CHECK reset_x_final: PASS fec_valid=0 fec_block_start=0 scan_out=3191 fec_soft_empty=0 ring_out_frame=0 ring_out_data=0
         ... scan_out not judged, since it follows the stitched chains
   CHECK scan_shift: PASS 16 chains, 8445 flops, lengths 521 to 617, 649 bits per chain over 1267 cycles at 5 ns, 3 chains invert
   CHECK layout_targets: PASS slvt=12.95% (9212 of 71160) core=129.600x194.400 die=132.516x198.720 ratio=1.5000 utilization=61.0% ...
   CHECK clock_targets: PASS ... func/ss port_skew=7.0ps; ... func/ss stall_slack=178.3ps; func/tt port_skew=4.7ps; func/ff port_skew=3.9ps

5. Worst paths through the changed logic
========================================

``make eco-paths`` timed the paths into the 24 changed registers on the
start database (release 1.0 of this run, with its sign-off parasitics) and
on the ECO database (with the ECO sign-off's parasitics), one corner per
session. The three worst of each kind (``reports/eco_paths.txt``)::

   ECOPATH before ss setup 143.3 ps from g_lane[10].u_lane.term_lsb[0]$_DFF_P_/QN to g_lane[10].u_lane.soft_bits[0]$_DFF_P_/D, 12 cells, 0 new
   ECOPATH after ss setup 229.3 ps from g_lane[11].u_lane.term_lsb[6]$_DFF_P_/QN to g_lane[11].u_lane.soft_bits[0]$_DFF_P_/D, 11 cells, 10 new
   ECOPATH before ff hold 25.3 ps from g_lane[3].u_lane.term_msb[0]$_DFF_P_/QN to g_lane[3].u_lane.soft_bits[5]$_DFF_P_/D, 2 cells, 0 new
   ECOPATH after ff hold 24.3 ps from g_lane[1].u_lane.term_lsb[0]$_DFF_P_/QN to g_lane[1].u_lane.soft_bits[0]$_DFF_P_/D, 2 cells, 1 new
   ECOPATH before ss hold 61.3 ps from g_lane[3].u_lane.term_msb[0]$_DFF_P_/QN to g_lane[3].u_lane.soft_bits[5]$_DFF_P_/D, 2 cells, 0 new
   ECOPATH after ss hold 64.2 ps from g_lane[8].u_lane.term_msb[0]$_DFF_P_/QN to g_lane[8].u_lane.soft_bits[5]$_DFF_P_/D, 2 cells, 1 new
   ECOPATH before ff setup 488.5 ps from g_lane[10].u_lane.term_lsb[0]$_DFF_P_/QN to g_lane[10].u_lane.soft_bits[0]$_DFF_P_/D, 12 cells, 0 new
   ECOPATH after ff setup 529.8 ps from g_lane[11].u_lane.term_lsb[6]$_DFF_P_/QN to g_lane[11].u_lane.soft_bits[0]$_DFF_P_/D, 11 cells, 10 new

==================================== =========== ===========
Slack                                before      after
==================================== =========== ===========
worst setup into changed bits, SS    +143.3 ps   +229.3 ps
worst hold into changed bits, FF     +25.3 ps    +24.3 ps
whole block, setup at SS             +4.6 ps     +4.6 ps
whole block, hold at FF              +9.9 ps     +9.9 ps
==================================== =========== ===========

The new logic is shallower than the cone it replaces (11 cells against 12
or 13), so setup into the changed bits gained 86 ps. Hold into them lost
1 ps, on the two-cell path that ends at the new gate before the D pin.

6. The changed region
=====================

``runs/eco_cells.png`` (made by ``flow/eco_image.py`` from the ECO's final
DEF) shows the die with the macros in grey, the standard cells in light
grey and the 440 new cells in red. They sit in 12 clusters down the east
half of the die, one for each lane, next to the lanes' soft-bit registers
and the east output pins.

.. image:: eco_cells.png

7. What this run leaves open
============================

- The ECO was made on this run's rebuild of release 1.0 (route-8), not on
  the database of route-7, since the tree repair stage is not repeatable.
  Release 1.1 therefore has route-8's clock tree, which is why its clock
  figures differ from those of release 1.0 by up to 11 ps (integration
  notes, section 2.2).
- In route-8, and so in release 1.1, the first register of one scan chain,
  ``u_core_reset.stage1``, lies 30.5 ps after the mean ``clk`` arrival at
  SS (30.7 ps in route-8), beyond the 30 ps of the block specification
  (section 11.4) if scan-input registers count as input port registers.
  The data port registers lie from -7.1 to +25.9 ps of the mean (the stall
  registers the latest), and sign-off's bar of 42.3 ps passes. The ECO
  keeps the tree frozen, so it cannot move that register's clock.
- 1,306 nets were rerouted, where 1,324 lost their wires in the editing
  stage: the count includes 619 nets whose wires lay over a new cell's site,
  not only the nets whose pins changed.
