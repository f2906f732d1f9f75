.. ===========================================================================
.. release-1.rst
.. Run record of the first release run of release 1.2
.. ===========================================================================

==========================
Run release-1
==========================

1. Run
======

Run release-1 is the release run of run recovery-1's flow: ``make release
NUM_CORES=8 RECORD=1`` in a clean clone of commit 1221c4a, with the locked
limits beside it, started at 03:21. Commit 1221c4a differs from recovery-1's
2f38771 in the pending list and the hold-buffer counting script, not in any
input of a flow stage. Its detailed route waited for recovery-1's routed
stages to end, from 04:05 to 04:43, so that two did not share the memory.

2. Repeat
=========

The table below compares the databases of the two runs. Each DEF was
written from the stage database and hashed without its date line.

.. table:: Databases of runs recovery-1 and release-1

   ==================== ================== ================== ========
   Stage                recovery-1         release-1          Equal
   ==================== ================== ================== ========
   global placement     9b9ad3ba7b192a79   9b9ad3ba7b192a79   yes
   tree                 97710248bfc8321f   97710248bfc8321f   yes
   tree repair          b8f2a4ba9ce27509   b8f2a4ba9ce27509   yes
   detailed route       66e11df2a6a924c5   66e11df2a6a924c5   yes
   final (DEF)          6ed9212a26ef9c4f   6ed9212a26ef9c4f   yes
   final netlist        b977463019640c35   b977463019640c35   yes
   final database file  0bee9c73cb3332a9   0bee9c73cb3332a9   yes
   ==================== ================== ================== ========

The routed repair stage's extraction before and after its changes gave the
same figures in both runs. Three further runs of the tree repair stage from
recovery-1's tree database (``scripts/repeat_stage.sh``, 707 to 791 s each
on one thread) gave the same database, b8f2a4ba9ce27509.

3. Sign-off
===========

::

   FAIL  slack        34 of 36 items passed
   OPEN  goals        5 of 6 items passed
   figures: cell_area_um2=8952.2 wire_length_um=3.7669e+05 power_mw=50.08
            setup_slack_ns=0.005158 hold_slack_ns=-0.000622
   SIGNOFF FAIL cuitzeo_mnc (not signed off): 26 passed; failed: slack;
            open: goals; not applicable: frozen, antenna, rebuilt, levels,
            faults, record

Every figure equals recovery-1's. The pending list of commit 1221c4a held
the power goal only, so the hold miss of 0.6 ps at ``u_control.stall_west``
failed the run, and ``--record`` wrote the figures of release 1.2 into
``runs/signoff.csv`` in place of release 1.0's. Release 1.2 is therefore not
signed off. Of the own scripts, the reset checks, the scan shift through all
16 chains, the layout targets, the clock targets and the hold-buffer count
(1,063, at most 1,150) had passed when this record was written. The spare
check, the views, their readback, the pins check and ``--release`` of this
run were still running and are not part of it; recovery-1 ran them on the
same final database.
