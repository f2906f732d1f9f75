.. ===========================================================================
.. README.rst
.. Patches and targets of release 1.3
.. ===========================================================================

=======================
Release 1.3 patches
=======================

From release 1.3 a WINDOW write outside 8 to 64 is clamped to the nearer bound
(0 to 7 give 8, 65 to 255 give 64) and commits as a write of that bound, with
its configuration transfer and window restart. The write still sets
``window_rejected`` (status bit 3). Releases 1.0 to 1.2 reject such a write
(interface specification, section 3.3). Release 1.3 is a metal-only ECO on
release 1.2's routed database, so the RTL, model, test cases and scripts of
the repository stay those of release 1.2, and ``make signoff`` still rebuilds
1.2. The change stands here as patches, which ``make eco-source`` applies in
name order with ``patch -p1`` to a copy of the repository in
``build/release_1_3/src``.

The patches are listed below.

======================= ============================================================
Patch                   Content
======================= ============================================================
01_ring_rtl.patch       ``mnc_ring``: the window register takes the clamped value,
                        and every WINDOW write commits
02_model.patch          the ring's WINDOW rule in the reference model, and the
                        ``window`` case: each write of 0, 7, 65 and 255 reads back
                        its bound, restarts the window and sets status bit 3
03_docs.patch           the rule of each release in the block specification and
                        the interface specification
======================= ============================================================

No test case file is committed for release 1.3. ``make eco-source``
regenerates ``tests/cases`` in the copy with the patched case generator,
and only when the generator or the model differs from the last run, so a
second run takes under a second. The copy is synchronized by content, so
unchanged files keep their dates, and it keeps its own ``runs/signoff.csv``
once a sign-off run has written it.

The targets are listed below. Each builds the copy first.

======================= ============================================================
Target                  Action
======================= ============================================================
eco-source              the patched copy, with its own test cases
eco-synth               synthesis of the patched RTL with the flow's own settings,
                        to ``build/release_1_3/build/flow/1_synth.v``
eco-registers           the register bits and clock gate enables whose next state
                        differs between the two RTL trees, to
                        ``build/release_1_3/build/eco/eco_registers.txt``
eco-window-check        the copy's bench and ``window`` case on two netlists with
                        Verilator: ``OLD_NETLIST`` (release 1.2, default
                        ``build/flow/6_final.v``) must miss the clamp on a WINDOW
                        read-back, and ``NEW_NETLIST`` (release 1.3, default
                        ``build/release_1_3/build/eco/6_final.v``) must pass
eco-register-models     the window check's flop and clock gate models beside the
                        kit's models of every cell that their names match, in
                        Icarus, on a walk that holds every sequence of four to
                        six steps (``eco/register_models.py``); every register
                        cell of ``REGISTER_MODEL_NETLISTS`` (default: both
                        netlists above) must give the kit's outputs at every
                        half step
ci-eco                  ``signoff/cuitzeo_mnc_eco.toml`` in the copy with lock,
                        design, bench, coverage and mutants
======================= ============================================================

``make eco-registers-negative`` runs the register comparison on two equal
trees, which it must refuse. ``make eco-register-models-negative`` runs the
model comparison with a clock gate model that ANDs its two enables, and with
a rising-edge flop model that takes the falling edge, and must see both
refused.

The model comparison is a simulation, not a proof. Each step sets the data
inputs and then the clock level, so it does not judge a data input that
changes with a clock edge, and inputs are 0 or 1. The kit's falling-edge flops
(``DFFL*``) differ from their models at power-up: the model takes the clock's
first move from unknown to 0 as an edge and the kit's cell does not, until
the first real falling edge. Neither netlist uses them, so they are printed
as notes and not judged. In the copy there is no lock folder beside the
repository, so the lock check is N/A there.

The netlists have the same ports as the RTL, and the bench holds ``scan_en``
and ``scan_in`` low. ``eco-window-check`` refuses a ``window`` case that
switches ``test_mode``, so both netlists run in functional mode only.

The metal-only ECO itself, its sign-off and the release run are targets of
the Makefile, since they work on the flow's database rather than on the
copy. ``make eco-layout`` wires the change from the spare cells of release
1.2's final database (``flow/eco_spares.tcl``) and routes the edited nets
with every other wire held (``flow/eco_spares_rounds.sh``), into
``build/release_1_3/build/eco``. ``make eco-signoff`` runs
``signoff/cuitzeo_mnc_eco.toml`` in the copy and the project's own scripts
on the ECO database, ``make eco-masks`` compares the two GDS files layer by
layer, ``make eco-paths`` reports the worst paths before and after, and
``make release-1.3`` runs all of it, with release 1.2 rebuilt first.

