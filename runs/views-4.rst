.. ===========================================================================
.. views-4.rst
.. Hand-off views of release 1.1, written and read back in its release run
.. ===========================================================================

==================================================
Run views-4: hand-off views of release 1.1
==================================================

Run views-4 is the views part of the release run of release 1.1 (run record
eco-7), from a clean clone at commit 8f2000e. ``make eco-views`` wrote the
views of the ECO database, in ``build/release_1_1/build/eco/``, and ``make
eco-views-check`` read them back against the ECO's final DEF and flat timing
with the ECO sign-off's per-corner parasitics. Both passed. The release run's
last step, ``signoff run signoff/cuitzeo_mnc_eco.toml --release`` in the
patched copy, then gave SIGNOFF PASS with 30 checks passed.

1. Writing
==========

Each view was written in an OpenROAD session of its own with one thread,
three sessions side by side (``make -j3 views``), each timing model with one
corner loaded:

=================================== ========= ==========
View                                Time      Peak memory
=================================== ========= ==========
``cuitzeo_mnc.lef``                 7 s       0.7 GB
``cuitzeo_mnc_ss.lib``, ``_early``  330 s     3.7 GB
``cuitzeo_mnc_tt.lib``, ``_early``  328 s     3.7 GB
``cuitzeo_mnc_ff.lib``, ``_early``  323 s     3.7 GB
``cuitzeo_mnc_func.sdc``            70 s      2.2 GB
``cuitzeo_mnc_shift.sdc``           59 s      2.0 GB
=================================== ========= ==========

The views were written from 23:46 to 23:52 and read back from 23:52 to
23:57.

2. Readback
===========

The abstract matched the DEF's pins and obstructions, and its three spoiled
copies failed as they must::

   ok: lef
   ok: lef_moved_pin fails as it must: FAIL: fec_soft[26]: LEF shape ('M4', (132276, 48624, 132516, 48648)) is 144 DBU from DEF shape ('M4', (132276, 48480, 132516, 48504))
   ok: lef_removed_pin fails as it must: FAIL: pin fec_soft[26] is in the DEF and missing from the LEF
   ok: lef_dropped_obstruction fails as it must: FAIL: M4 carries DEF shapes from (45, 60) to (132309, 196560) and has no LEF obstruction

At each corner the check timed each model in a wrapper and the block flat,
and compared 115 figures (279 ports and port bits, 271 with arcs): clock to
output and output transition, late and early, at 5, 7, 10, 14, 20, 28 and
40 fF; setup and hold at the SDC's input transition and at 15 and 60 ps;
and pin capacitance. The tolerance is 3 ps (0.05 fF). Every figure passed:

====== ========= ===================================================
Corner Figures   Largest difference
====== ========= ===================================================
SS     115 of 115 +1.6 ps, ``fec_*`` early output transition at 28 fF
TT     115 of 115 +1.2 ps, ``fec_*`` late output transition at 28 fF
FF     115 of 115 +1.6 ps, ``fec_*`` late output transition at 28 fF
====== ========= ===================================================

Four spoiled models failed as they must::

   ok: liberty_renamed_port fails as it must: FAIL: port fec_stall is missing from the model
   ok: liberty_shifted_setup fails as it must: FAIL: fec_stall setup_required: model differs by -100.03 at fec_stall rise
   ok: liberty_flat_load fails as it must: FAIL: fec_* clock_to_output_max@40fF: model differs by +205.37 at fec_soft[90] rise
   ok: liberty_flat_transition fails as it must: FAIL: eq_* setup_required@60ps: model differs by +19.37 at eq_valid fall
   views-check: PASS

Clock to output at SS, latest and earliest over each group, flat timing and
model alike (``compare_ss.log``):

=============== ========== ========== ==========
Group, SS       10 fF      20 fF      40 fF
=============== ========== ========== ==========
``fec_*`` late  504.9 ps   572.0 ps   706.7 ps
``fec_*`` early 394.3 ps   413.2 ps   450.7 ps
``scan_out``    555.5 ps   585.7 ps   649.4 ps
``ring_out_*``  472.4 ps   539.7 ps   674.5 ps
=============== ========== ========== ==========

The ``fec_*`` outputs are 67.1 ps later at 20 fF and 201.8 ps later at 40 fF
than at the SDC's 10 fF, as in release 1.0 (run views-3).

3. Clock arrivals for the integration notes
===========================================

After the release run, ``scripts/report_paths.tcl`` was run by hand on the
same ECO database with the ECO sign-off's parasitics, one corner per session
(SS, TT, FF, two threads), to give the integration notes the port registers
of release 1.1. Its ``CLOCK`` lines at SS::

   CLOCK func ss clk west_inputs 98 registers from 355.3 to 363.5 ps, -2.9 to +5.2 ps from the mean
   CLOCK func ss clk stall_input 4 registers from 351.3 to 384.2 ps, -6.9 to +25.9 ps from the mean
   CLOCK func ss clk east_outputs 122 registers from 351.1 to 359.2 ps, -7.1 to +0.9 ps from the mean
   CLOCK func ss clk scan_inputs 15 registers from 338.6 to 388.7 ps, -19.7 to +30.5 ps from the mean
   CLOCK func ss clk scan_outputs 15 registers from 338.8 to 364.4 ps, -19.4 to +6.2 ps from the mean
   CLOCK func ss clk mean 358.2 ps over 7828 registers, port registers 254 from 338.6 to 388.7 ps (skew 50.2), worst +30.5 ps from the mean at u_core_reset.stage1$_DFF_P_
   CLOCK func ss ring_clk mean 243.2 ps over 617 registers, port registers 538 from 226.7 to 303.3 ps (skew 76.6), worst +60.2 ps from the mean at u_ring.ring_out_data[4]$_SDFF_PP0_

The largest ``clk`` offset equals the ECO sign-off's item
``port_skew/func/SS/clk`` (30.494 ps at ``u_core_reset.stage1``, mean
358.2 ps), and the largest ``ring_clk`` offset its item
``port_skew/func/SS/ring_clk`` (60.158 ps). Sign-off's single figure
``port_skew_ns`` (60.2 ps) is the larger of the two, the ``ring_clk`` one.

4. Not done
===========

- The views were read back against this database only. No chip-level
  timing was run with them.
- The models still assume an ideal edge at the clock pins, and loads above
  40 fF and input transitions above 60 ps are not judged (run views-3,
  section 5).
