.. ===========================================================================
.. release-2.rst
.. Run record of the release run of release 1.2
.. ===========================================================================

==========================
Run release-2
==========================

1. Run
======

Run release-2 is the release run of release 1.2: ``make release NUM_CORES=8
RECORD=1`` in a clean clone of commit 3b2c328, with the locked limits beside
it and an empty HOME, started at 09:59 and ended at 12:36 with exit code 0. Commit 3b2c328
differs from run recovery-2's de4c0ee only in that it removes the pending
list, whose rows had nothing under them in recovery-2's sign-off; no input
of a flow stage changed. The run overlapped recovery-2's own scripts, views
and ``--release`` only before its detailed route, so no two detailed
routes shared the memory.

2. Repeat
=========

The table below compares the databases of the two runs. Each DEF was
written from the stage database and hashed without its date line.

.. table:: Databases of runs recovery-2 and release-2

   ==================== ================== ================== ========
   Stage                recovery-2         release-2          Equal
   ==================== ================== ================== ========
   global placement     9b9ad3ba7b192a79   9b9ad3ba7b192a79   yes
   tree                 28655c8e1b1507ee   28655c8e1b1507ee   yes
   tree repair          2af5f08ade9e5ef7   2af5f08ade9e5ef7   yes
   global route         4da6605c6e66a9b4   4da6605c6e66a9b4   yes
   detailed route       dea2ae05fd64bcad   dea2ae05fd64bcad   yes
   final (DEF)          ea00ad015b203f5d   ea00ad015b203f5d   yes
   final netlist        471b8c9721ae2c18   471b8c9721ae2c18   yes
   final database file  65e2767cd374dc74   65e2767cd374dc74   yes
   ==================== ================== ================== ========

The routed repair stage's extraction before and after its changes gave the
same figures in both runs (before: setup +11.40 ps at SS, hold -2.26 ps at
FF; after one round with 17 hold buffers and 80 rerouted nets: +11.54 and
+2.96 ps). Three runs of the tree repair stage from recovery-2's tree
database (``scripts/repeat_stage.sh``, 526 to 548 s each on one thread)
gave the same database, 2af5f08ade9e5ef7, which is also the tree repair
database of both runs. The global placement equals recovery-1's, whose flow
up to that stage is the same. The two GDS files differ only in the dates of
their library header and of the 194 structure headers (a record-by-record
comparison of the two files).

.. table:: Stage times of run release-2

   ================== =========== ============
   Stage              Time (s)    Peak memory
   ================== =========== ============
   global placement   572         0.85 GB
   tree               284         1.31 GB
   tree repair        521         1.78 GB
   global route       596         2.31 GB
   detailed route     2,872       22.59 GB
   routed repair      1,270       22.90 GB
   final report       155         3.04 GB
   ================== =========== ============

3. Sign-off
===========

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=454 bench_symbols_per_valid_cycle=12
            synth_cells=58088 die_area_um2=26334 core_area_um2=25194
            cell_area_um2=8831.4 wire_length_um=3.7655e+05 power_mw=47.437
            period_ns=0.846 setup_slack_ns=0.011545 hold_slack_ns=0.002962
   SIGNOFF PASS cuitzeo_mnc: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Every figure equals recovery-2's (run record recovery-2, section 4): power
47.44 mW against the goal of 49.2 mW, cell area 8,831.4 um2 against 9,420,
setup at SS +11.5 ps in func and +47.6 ps in shift, hold at FF +3.0 ps,
every clk port register within 20.6 ps of the mean at SS, clock-pin slew
49.2 ps at TT, IR drop 1.42% on VDD and 1.06% on VSS. ``--record`` wrote
the figures into ``runs/signoff.csv`` in place of release-1's.

The worst paths at SS and FF, from the path report of the final database
with sign-off's parasitics (``make record-reports``)::

   PATH func ss setup 11.5 ps from u_stats.g_block_gate[1].finished[16] to
        u_window.g_level[2].partial_sample[24]/D
   PATH func ss hold 8.2 ps from g_lane[1].u_lane.product_lsb_low[4] to
        g_lane[0].u_lane.subtract_lsb_offset[3]/SI
   PATH func ff setup 157.2 ps from fec_stall to u_control.stall_east_north/D
   PATH func ff hold 3.0 ps from g_lane[11].u_lane.product_lsb_high[6] to
        u_config.config_threshold[2]/SI
   PORT func ff stall_input hold 11.4 ps at u_control.stall_centre/D
   PORT func ss eq_inputs setup 73.6 ps at u_input.in_data[36]/D

4. Own scripts, views and release bars
======================================

Of the own scripts, every one passed: the reset checks on the RTL and the
synthesized netlist, the scan shift through all 16 chains (8,445 flops, 521
to 617 a chain), the layout targets (SLVT 12.11%, utilization 58.0%), the
clock targets (clk port registers within 20.9 ps of the mean at SS in the
script's reading, setup from the registered stall +222.8 ps), the
hold-buffer count (1,086: 443 on scan inputs in shift, 1 in func, 642 on
data paths; at most 1,150) and the spare check (54 groups, 702 cells, every
register within 22.52 um of a group). ``make views`` wrote the views, each
corner's model in a session of its own, and ``make views-check`` passed:
115 figures at each of SS, TT and FF, the largest 1.7 ps from flat timing,
and each of its spoiled views failed as it must. The abstract's 279 pins
equal release 1.1's (``scripts/lef_pins.py``). ``signoff run signoff/cuitzeo_mnc.toml --release`` gave SIGNOFF PASS
with 29 passed, its record check among them (the figures just written),
and five not applicable (frozen, antenna, rebuilt, levels, faults).

The power breakdown of the release, from sign-off's figures on the
workload at TT (``scripts/power_breakdown.py``), against the baseline:

   ================== ============ ============
   Group              route-9      release-2
   ================== ============ ============
   clock network      9.45 mW      5.90 mW
   sequential         9.06 mW      9.16 mW
   combinational      8.91 mW      8.00 mW
   macros             24.37 mW     24.37 mW
   total              51.78 mW     47.44 mW
   ================== ============ ============

The layout picture of release 1.2 is ``runs/layout_1_2.png`` and its spare
cell groups are drawn in ``runs/spare_cells.png``, both from this run's
final database.
