# Cuitzeo-MNC

Cuitzeo-MNC is the level-conditioned multipath noise canceller and soft
re-demapper of one slice of a 200G/lane PAM4 receiver, hardened as one flat
ASAP7 block (`cuitzeo_mnc`) at 1.1816 GHz. It slices 12 equalized samples per
valid cycle, stores each 3,072-symbol block in a rotating three-bank SRAM
store, solves per-level statistics into new thresholds, slopes and offsets
once per block, and re-slices every stored block against its own solution
into two 5-bit soft bits per symbol for the FEC decoder. A byte-wide register
ring on a 100 MHz clock configures it and reads its statistics back.

![routed layout of release 1.2, run release-2](runs/layout_1_2.png)

The specification is in `doc/spec.rst`, the ports, registers and ring frames
in `doc/interface.rst`, and the plan review's findings with their tests in
`doc/design_review.rst`.

## Targets and results

Four releases stand. Release 1.0 is commit 8fa6cc6, with the RTL frozen at
commit 56f11f0; in run route-7, `make signoff NUM_CORES=8 RECORD=1` built it
from a clean checkout of that commit, from synthesis to GDS, and ran the
whole sign-off command and the project's own scripts. Release 1.1 is commit
8f2000e: release 1.0 with each soft bit saturated to -15 to 15 in place of
-16 to 15, made as a functional ECO on the routed database (section
"Release 1.1" below). In run eco-7, `make release-1.1 NUM_CORES=8 RECORD=1`
built it from a clean clone of that commit in one command: release 1.0 to
GDS with its sign-off (SIGNOFF PASS, run route-8), the ECO with its own
sign-off configuration (SIGNOFF PASS, and `--release` passed), the own
scripts and the views.

Release 1.2 is commit 3b2c328: a base-layer release with 1.1's function,
rebuilt from the RTL with 8.4% less power and 8.1% less cell area, a flow
that repeats, and spare cells, in the same outline and with the same pins
(section "Release 1.2" below). In run release-2, `make release NUM_CORES=8
RECORD=1` built it from a clean clone of that commit in one command, from
synthesis to GDS, with the whole sign-off command and its goals, the own
scripts, the views and `--release`.

Release 1.3 is commit 9802ced: release 1.2 with a WINDOW write outside 8 to
64 clamped to the nearer bound, made in metal only from the spare cells of
release 1.2's routed database (section "Release 1.3" below). In run
release-4, `make release-1.3 NUM_CORES=8 RECORD=1` ran in a clean clone of
that commit in one command. It rebuilt release 1.2 and signed it off, and
showed its final DEF, netlist and database file equal to run release-2's.
It then made the ECO on that database and signed it off with its own
configuration and goals (SIGNOFF PASS, and `--release` passed), and ran the
own scripts, the window check on both netlists, the mask table, the worst
paths and the views. The table compares the specification's targets with
those runs. Run records are in `runs/`.

| Target                                    | Limit                  | 1.0: run route-7, commit 8fa6cc6     | 1.1: run eco-7, commit 8f2000e       | 1.2: run release-2, commit 3b2c328 | 1.3: run release-4, commit 9802ced | Source          |
|-------------------------------------------|------------------------|--------------------------------------|--------------------------------------|-----------------------------------------|-----------------------------------------|-----------------|
| Setup at SS 0.63 V 100 C, func, 846 ps    | slack >= 0             | +2.2 ps (met)                        | +4.6 ps (met)                        | +11.5 ps (met) | +11.5 ps (met) | sign-off        |
| Setup in shift at SS                      | slack >= 0             | +55.9 ps (met)                       | +61.9 ps (met)                       | +47.6 ps (met) | +47.4 ps (met) | sign-off        |
| Hold at SS, TT and FF, both modes         | slack >= 0             | +7.5 ps at FF (met)                  | +9.9 ps at FF (met)                  | +3.0 ps at FF (met) | +3.0 ps at FF (met) | sign-off        |
| Setup slack from the registered stall, SS | >= 0                   | +177.9 ps (met)                      | +178.3 ps (met)                      | +222.8 ps (met) | +222.8 ps (met) | clock_targets   |
| `clk` port registers against the mean arrival, SS | within 30 ps   | all 254 within 25.0 ps (met)         | data ports within 25.9 ps; one scan-input register at 30.5 ps (see below) | all 254, scan and reset registers included, within 20.6 ps (met) | tree of 1.2, frozen; 20.9 ps in clock_targets (met) | sign-off clocks, path report (views-3, views-4) |
| Clock-pin slew at TT                      | <= 60 ps               | 43.1 ps (met)                        | 42.2 ps (met)                        | 49.2 ps (met) | 49.2 ps (met) | sign-off        |
| Signal slew and capacitance, SS/TT/FF     | <= 320 ps, <= 23.04 fF | 248 ps, 11.8 fF (met)                | 253 ps, 11.9 fF (met)                | 306 ps, 12.9 fF (met) | 306 ps, 12.9 fF (met) | sign-off        |
| Symbols per valid cycle                   | 12                     | 12 (met)                             | 12 (met)                             | 12 (met) | 12 (met) | bench, workload |
| Latency                                   | <= 460, constant       | 454 in every run (met)               | 454 in every run (met)               | 454 in every run (met) | 454 in every run (met) | bench           |
| 40,000-cycle random stall run             | 0 mismatches           | 0 over 50,153 cycles (met)           | 0 over 50,153 cycles (met)           | 0 mismatches (met) | 0 mismatches (met) | bench, stalls   |
| Soft-bit range                            | -16..15 (1.0), -15..15 (1.1) | -16 to 15 (met)                | -15 to 15; saturation case fails on 1.0, passes on 1.1 (met) | -15 to 15; saturation case among the bench runs (met) | -15 to 15 (met) | bench, saturation |
| Outline                                   | 1.5:1, long sides W/E  | core 129.6 x 194.4 um (met)          | unchanged (frozen, met)              | core 129.6 x 194.4 um; the 279 pins of the abstract equal 1.1's (met) | unchanged, with the 279 pins of 1.1 (frozen, met) | layout_targets, frozen |
| Die area (frozen outline)                 | <= 26,334 um2          | 26,334 um2 (met)                     | 26,334 um2 (met)                     | 26,334 um2 (met) | 26,334 um2 (met) | sign-off        |
| Starting utilization                      | 54%                    | 53.1%, 61.4% routed                  | 61.6% routed                         | 53.1% start (floorplan unchanged), 58.5% routed | 58.5% routed (unchanged) | place-3, sign-off |
| SLVT share of cells                       | <= 35%                 | 12.88% (met)                         | 12.95% (met)                         | 12.11% (met) | 12.11% (met) | layout_targets  |
| Signal and supply layers                  | M1-M7, M8-M9           | met                                  | met                                  | met | met; the change uses M1-M5 | sign-off        |
| Static IR drop per rail                   | <= 2%                  | 1.80% VDD, 1.35% VSS (met)           | 1.78% VDD, 1.34% VSS (met)           | 1.42% VDD, 1.06% VSS (met) | 1.42% VDD, 1.06% VSS (met) | sign-off        |
| DRC, LVS, routing                         | no new class of error  | none (met)                           | none (met)                           | none (met) | none (met) | sign-off        |
| Coverage, mutants                         | 90%, 90%; 85% caught   | 99.8%, 98.9%; 96.7% caught (met)     | 99.8%, 98.9%; 96.7% caught (met)     | 99.8%, 98.9%; 96.7% caught (met) | 99.8%, 98.9%; 96.7% caught (met) | sign-off        |
| ECO: cells added, removed, moved          | 440, 36, 0 (set before the run) | -                           | 440, 36, 0 (met)                     | - | 0, 0, 0, and none resized; limit 0 (met) | sign-off frozen, goals |
| ECO: nets rerouted                        | <= 1,575               | -                                    | 1,306 (met)                          | - | 29; limit 35 (met) | sign-off frozen, goals |
| ECO: ports, pins, outline, clock tree, placement | unchanged       | -                                    | unchanged but the 36 swept gates (met) | - | unchanged, and the base layers and V5-M9 (met) | sign-off frozen |
| WINDOW write outside 8 to 64              | clamped from 1.3       | rejected                             | rejected                             | rejected                                | clamped; the window case fails on 1.2's netlist and passes on 1.3's (met) | eco-window-check |
| Masks changed by a metal-only ECO (1.3)   | M1-M5, V1-V4 at most   | -                                    | -                                    | -                                       | M1-M5 and V1-V4; every other layer identical (met) | mask_table |
| Cell area (goal of 1.2: 2% below 1.1)     | <= 9,420 um2           | 9,573.8 um2                          | 9,610.3 um2                          | 8,831.4 um2, spare cells included (met) | 8,831.4 um2, equal to 1.2's (met) | sign-off goals  |
| Hold buffers (goal of 1.2)                | <= 1,150               | -                                    | -                                    | 1,086: 444 on scan inputs, 642 on data paths (met) | 1,086, as in 1.2 (met) | count_hold_buffers |
| Spare cell groups (1.2)                   | within about 25 um of every register, about 1% of cells | - | -                         | 54 groups, 702 cells, 22.5 um at most (met) | 9 spares and a tie cell of 2 groups used; 52 groups untouched; 22.5 um to a group at most (met) | check_spares |
| Power on the sign-off workload            | (reported)             | 51.67 mW                             | 51.80 mW                             | 47.44 mW; goal 49.2 mW (met) | 47.44 mW; goal 49.2 mW (met) | sign-off        |
| Sign-off                                  | SIGNOFF PASS           | SIGNOFF PASS, 27 pass, 7 N/A         | SIGNOFF PASS, 29 pass, 5 N/A; `--release` 30 pass | SIGNOFF PASS, 28 pass, 6 N/A; `--release` 29 pass | SIGNOFF PASS, 28 pass, 6 N/A; `--release` 29 pass | sign-off |

The `clk` port-register row in release 1.1: the first register of one scan
chain, `u_core_reset.stage1`, receives the clock 30.5 ps after the mean
arrival at SS, 0.5 ps beyond the 30 ps of the block specification (section
11.4) if scan-input registers count as input port registers. The west input
registers lie from -2.9 to +5.2 ps of the mean, the stall registers from
-6.9 to +25.9 ps and the east output registers from -7.1 to +0.9 ps, and
sign-off's own bar for this skew (5% of the period, 42.3 ps) passes. The
offset comes from the clock tree of the rebuild of release 1.0 in the release
run (30.7 ps there, 25.0 ps in route-7), which the ECO keeps frozen. An
earlier edition of this table gave 8.0 ps for this target, which is the
project's clock-target check among the west input and east output registers
alone, not a target of the specification (below).

The project's clock target script also reads the west input and east output
registers among themselves. That reading is not a target of the
specification, whose bar is the mean arrival (the `clk` port register row),
so it is given here and not in the table: 8.0 ps in release 1.0, 7.0 ps in
release 1.1, and 31.8 ps in releases 1.2 and 1.3, which share one clock
tree. In release 1.2 the east output
registers lie 1.2 to 18.4 ps before the mean at SS and the west input
registers up to 9.9 ps after it (path report of run release-2), so the two
groups span 28.3 ps in the path report and 31.8 ps in the clock target
script, which reads the late arrivals. Every port budget is timed against
the mean and met in sign-off.

The clock-pin slew of run route-4 is closed at its cause (run record
route-5). The ring's register file sits by its consumers, 80 to 200 um
north of its pins, and the tree had put an output register at the pins on
one leaf with address registers 129 um away. A ring_clk leaf may now reach
at most 50 um from its buffer, and far leaves are split into groups of
50 um, each with its own buffer. The largest ring_clk leaf span fell from
129.4 to 38.6 um, and the worst clock-pin slew at TT from 77.5 to 43.1 ps.
The repair stages see the `eq_*` and `fec_stall` inputs 10 ps early for
hold, which widened hold at the stall input from 5.2 to 12.9 ps at FF. The
routed repair stage adds hold buffers and resizes cells and reroutes only
what it touched (run records eco-4 and eco-5); in run route-8 it repaired
inside a whole `make signoff` (one hold buffer, two swapped cells, from
-0.59 ps setup and -0.40 ps hold to +4.6 and +9.9 ps). The figures that rest
on the SRAMs' typical-only views (paths through the macros, their power) are
estimates.

Known weaknesses:

- A mutant that opens the history SRAM's clock gate on every valid cycle
  survives the sign-off bench, because it changes only when the macro is
  clocked, not any port, and the sign-off bench may not look inside the
  design. The project's own unit bench of the SRAM units
  (`sim/sram_unit_tb.sv`, `make sram-unit-check`) counts the macro's clock
  edges and checks that read data holds through stalls and idle cycles, and
  it fails on that mutant in both SRAM units (`make
  sram-unit-check-negative`). Sign-off's mutant figure still counts the
  mutant as a survivor.
- Up to release 1.1 the tree repair stage gave different databases from the
  same inputs at the same thread count (runs route-5, route-6 and route-8),
  so release 1.1 was made on the rebuild of release 1.0 in its own release
  run, not on route-7's database, and its clock arrivals differ from 1.0's
  by up to 11 ps. From 1.2 the stage runs on one thread and repeats (section
  "Release 1.2"), but a database still depends on the heap layout of the
  OpenROAD build, so another build or machine can land on another, equally
  repeatable, database.
- One scan-input register of release 1.1 lies 30.5 ps from the mean `clk`
  arrival at SS (above).
- IR drop is judged at an assumed bump field (spec 11.3), not at the chip's
  own bumps.
- The ECO's count of rerouted nets includes the nets whose wires lay over a
  new cell's site, not only those whose pins changed.
- The four-state reset check does not judge `scan_out` on the final netlist
  of release 1.1, since it follows the stitched chains.
- The routed repair stage's hold repair by the resizer times its changes on
  the resizer's own wire estimate. In trials on run recovery-1's routed
  database, two sessions read the `fec_stall` path 19 ps apart, and one put
  three buffers on that net that left setup at SS -57.8 ps after routing.
  The stage's extraction after each round reads such a result, but the next
  round repairs setup by swaps and sizing only (release notes, section 5).
- The flow's tree repair stage follows the heap layout, which the process
  environment shifts, so a variable added to the environment of the flow's
  recipes can change its database.
- In the patched copy there is no lock folder beside the repository, so the
  ECO configuration's lock check is N/A there; `signoff lock` passes on
  main.
- The scratch router of the ECO does not judge corner spacing against held
  special wiring. The rule check after each round catches it, and sign-off's
  routing check judges the result.
- After release 1.3, 343 registers lie more than 25 um from a spare group
  with no used cell (47.95 um at most), since the check counts the two
  groups that the ECO used as used whole, though they keep 13 unused
  logic cells.
- The window check simulates the netlists with flop and clock-gate models
  that update by nonblocking assignment, written to match the kit's tables,
  since Verilator raced on the kit's own models. `make eco-register-models`
  runs each model beside the kit's model of every cell that it stands for,
  in Icarus, on a walk that holds every input sequence of four to six steps.
  On the two netlists of run release-4 the six register cells that they use
  (DFFHQNx1, SDFHx1 to SDFHx4 and ICGx1) gave the kit's outputs at every
  half step. This is a simulation, not a proof: data inputs never change
  with a clock edge there, and inputs are 0 or 1. The kit's falling-edge
  flops, which neither netlist uses, differ from their models at power-up
  (the model takes the clock's first move from unknown to 0 as an edge).
- After the load that the core asks for after a reset, the ring sends one
  more configuration transfer, because the ask also marks the
  configuration as changed in the cycle that starts the load, and
  `transfer_busy` reads 1 until the core acknowledges it (interface
  specification, section 3.4). No test judges when `transfer_busy` falls:
  the bench only waits for it to read 0.
- The locked limits are compared by `signoff lock` and by the configurations
  in a checkout that has them beside it; the rebuild of release 1.0 in run
  eco-7 had none beside its checkout (N/A there), while the ECO
  configuration in the same run compared them.

No item is pending in sign-off: every check of both configurations passed
in run release-4. `runs/signoff.csv` holds the figures that `signoff run
--record` wrote in run release-4: the rows of `cuitzeo_mnc` (the rebuild of release
1.2) and of `cuitzeo_mnc_eco` (release 1.3). The rows of earlier runs,
release 1.1's ECO among them, are in the history of the file. The release
runs of both configurations compared their rows and passed their record
checks.

## Release 1.3

From release 1.3 a WINDOW write outside 8 to 64 is clamped to the nearer
bound (0 to 7 give 8, 65 to 255 give 64) and commits as a write of that
bound, with its configuration transfer and window restart, in place of
being rejected. Status bit 3 is still set by each such write. Release 1.3 is
the first change made in metal only: every cell of release 1.2, fill and
ties included, keeps its master, place and orientation, and the change is
wired from the spare cells by rewiring. Main's RTL, model, cases and flow
stay those of release 1.2. The RTL, model, case generator and document
changes are patches in `eco/`, which `make eco-source` applies to a copy of
the repository, where the patched generator writes the copy's cases.

`flow/eco_spares.tcl` finds the commit and data logic of the window
register in release 1.2's final netlist by structure, wires the clamp from
nine spares of the two groups nearest to it with one command a connection,
and ties the commit's range input to a spare tie-low cell. Only the 29 nets
whose pins changed are routed again, on M2 to M5, in a scratch session in
which every other net is held as special wiring, and the detailed router's
rule check among the regular wires ends each of up to four rounds
(`flow/eco_spares_rounds.sh`). The ECO configuration
`signoff/cuitzeo_mnc_eco.toml` keeps the ports, pins, pin order, outline,
clock tree, placement and base layers of release 1.2 and holds V5 to M9.

| Figure (run release-4)                  | Goal, set before the run | Result             |
|-----------------------------------------|--------------------------|--------------------|
| Cells added, removed, moved, resized    | 0 each                   | 0, 0, 0, 0 (met)   |
| Nets rerouted                           | at most 35               | 29 (met)           |
| Held layers V5 to M9, base layers       | unchanged                | unchanged (met)    |
| Cell area                               | 8,831.35386 um2 (1.2's)  | 8,831.35386 um2 (met) |
| Power on the workload                   | at most 49.2 mW          | 47.44 mW (met)     |
| Masks that differ from release 1.2      | M1-M5, V1-V4 at most     | M1-M5 and V1-V4; the other 34 layers and all placed cells identical (met) |
| Window case, 1.2's and 1.3's netlist    | fails, passes            | fails at the first WINDOW read-back, passes (met) |
| Sign-off of the ECO configuration       | SIGNOFF PASS             | SIGNOFF PASS, 28 pass; `--release` 29 pass, goals 12 of 12 (met) |

The used spares (red, framed) sit by the ring's register file near the
north edge of the core:

![used spares of release 1.3](runs/eco_spares_1_3.png)

Run release-4 started from release 1.2 as main's flow rebuilds it, and
`make identity-1.2` showed that database equal to run release-2's: final
DEF without its date `ea00ad015b203f5d`, netlist `471b8c9721ae2c18` and
database file `65e2767cd374dc74`. Release 1.3 is therefore a metal-only
change of the database handed off as release 1.2. The first release run of
1.3, run release-3, gave the same ECO (the same DEF, netlist, spares, nets
and mask table). It had two misses, though. Its clone was brought forward
by one commit during the run. Its rebuild of release 1.2 also had another
database file, because a variable exported from the Makefile had shifted
the tree repair stage's heap layout; commit 3fc9c2f removed the export.
Run release-4 stands in its place. The release notes (section 6 of
`doc/release.rst`), the run records `runs/release-4.rst` and
`runs/release-3.rst` and the integration notes (section 11) give the
details.

## Release 1.2

Release 1.2 is a base-layer release with release 1.1's function, rebuilt
from the RTL with less power and area, a flow that repeats, and spare
cells, in the same outline and with the same pins. Its goals are set
against release 1.1 (run eco-7) in `signoff/cuitzeo_mnc.toml` where
sign-off gives the figure: power on the workload at most 49.2 mW and cell
area at most 9,420 um2. The project's own scripts judge the rest: at most
1,150 hold buffers (`scripts/count_hold_buffers.tcl`), every `clk` port
register within 30 ps of the mean arrival at SS
(`scripts/signoff/clock_targets.tcl`), the spare cells
(`scripts/check_spares.tcl`) and the abstract's pins against release 1.1's
(`scripts/lef_pins.py` against `runs/pins_1_1.tsv`).

The baseline, run route-9, took the folded RTL through the unchanged flow to
SIGNOFF PASS at 51.78 mW and 9,647.8 um2, with 10,842 hold buffers, three
quarters of them on scan inputs. Run recovery-1 regrouped the scan chains
by clock leaf after the tree, repaired hold to 10 ps on data and 5 ps on
scan inputs with a delay cell, read the constraints again once parasitics
exist, built the tree without dummy loads, balanced every `clk` port
register, placed 54 spare cell groups, and ran the tree repair stage on one
thread. Run recovery-2 sized each clock leaf driver to its load (the tree
had used BUFx12 for every buffer), made a leaf driver left with one delay
buffer a BUFx2, and repeated the routed repair until the extraction after
routing reads hold met. Run release-2, a clean clone of the commit that
removed the emptied pending list, is the release. The table gives the
results.

| Figure                          | Goal          | Baseline (route-9) | recovery-1               | release-2 (1.2)   |
|---------------------------------|---------------|--------------------|--------------------------|-------------------|
| Power on the workload           | <= 49.2 mW    | 51.78 mW           | 50.08 mW (missed)        | 47.44 mW (met)    |
| Clock network, combinational    | -             | 9.45, 8.91 mW      | 8.58, 8.01 mW            | 5.90, 8.00 mW     |
| Cell area, spare cells included | <= 9,420 um2  | 9,647.8 um2        | 8,952.2 um2 (met)        | 8,831.4 um2 (met) |
| Hold buffers                    | <= 1,150      | 10,842             | 1,063 (met)              | 1,086 (met)       |
| `clk` port registers, SS        | within 30 ps  | 24.5 ps            | 18.8 ps (met)            | 20.6 ps (met)     |
| Setup at SS, hold at FF         | >= 0          | +3.8, +3.3 ps      | +5.2, -0.6 ps (missed)   | +11.5, +3.0 ps (met) |

The flow repeats. The tree repair stage ran three times from release-2's
candidate's tree database (`scripts/repeat_stage.sh`) and gave that run's
own database each time. Run release-2 gave the databases of its candidate,
run recovery-2 (a clean clone of de4c0ee, whose flow files are those of
3b2c328), at every stage compared, down to an equal final DEF (apart from
its date), netlist and database file (run record release-2).

![release 1.2 with its spare cell groups (red)](runs/spare_cells.png)

Commands of release 1.2:

| Command               | What it does                                                         |
|-----------------------|----------------------------------------------------------------------|
| `make release`        | `make signoff`, the views, their readback, the pins against 1.1's, the run record's reports, the power breakdown and `--release` |
| `make repeat-check`   | the tree repair stage three times from the flow's tree database, compared by DEF |
| `make power-breakdown` | sign-off's power by group, kind and unit, with the hold buffers' share |

## Release 1.1

The FEC decoder takes each soft bit as a sign and a 4-bit magnitude, so from
release 1.1 each soft bit saturates to -15 to 15 (spec section 6). Release
1.1 made the change as a functional ECO on release 1.0's routed database.
Main now carries it in the RTL, the model and the test cases, with the
directed case `saturation` among the bench runs, so the ECO's patches and
targets were retired. Each release is rebuilt from its own commit, in a
clean clone with the locked limits beside it:

| Release | Commit  | Command                          | What it builds                                       |
|---------|---------|----------------------------------|------------------------------------------------------|
| 1.0     | 8fa6cc6 | `make signoff NUM_CORES=8`       | 1.0 from synthesis to GDS, its sign-off and own scripts |
| 1.1     | 8f2000e | `make release-1.1 NUM_CORES=8`   | 1.0 as above, the ECO with its sign-off, views and `--release` (about three hours) |
| 1.2     | 3b2c328 | `make release NUM_CORES=8`       | 1.2 from synthesis to GDS, its sign-off with the goals, own scripts, views, readback, pins check and `--release` (about two and a half hours) |
| 1.3     | 9802ced | `make release-1.3 NUM_CORES=8`   | 1.2 as above, its identity with run release-2, the metal-only ECO with its sign-off and goals, own scripts, window check, worst paths, mask table, views and `--release` (about four and a half hours) |

Release notes are in `doc/release.rst`, and the records of 1.1 in
`runs/eco-7.rst` and `runs/views-4.rst`. The new cells of the ECO (red) sit by each lane's
soft-bit registers:

![ECO cells](runs/eco_cells.png)

## Hand-off views

Release 1.0 is commit 8fa6cc6 (release notes in `doc/release.rst`). In the
checkout of run route-7, `make views` wrote the views below beside the GDS,
in `build/flow/`, `make views-check` read them back, and `signoff run
signoff/cuitzeo_mnc.toml --release` gave SIGNOFF PASS with nothing open
(run record views-2). That readback compared the models at the SDC's 10 fF
only, and its figures at 20 fF were not flat timing; run views-3 found the
release 1.0 models up to 11.8 ps early at 20 fF and rewrote the writer. The
models are now flat timing at each load from 1.25 to 80 fF, with setup and
hold tables over the input transition, and the readback judges every load
from 5 to 40 fF and three input transitions at SS, TT and FF within 3 ps.
Release 1.0's views written by the repository today come from this writer.

The views of release 1.1 were written by `make eco-views` in the checkout
of 8f2000e and read back against the ECO database. In run eco-7 they
passed, with 115 figures at each corner and 1.6 ps at most from flat timing
(run record views-4). On main, `make views` and `make views-check` serve the
flow's own final database; in run release-2 they gave release 1.2's views,
with 115 figures at each corner and 1.7 ps at most from flat timing. The
views of release 1.3 are written by `make eco-views` beside the ECO
database, in `build/release_1_3/build/eco/`, and read back by `make
eco-views-check`; in run release-4 they gave 115 figures at each corner,
1.7 ps at most from flat timing, and the 279 pins of release 1.1. Each
corner's model is written in an OpenROAD session of its own, with only that
corner loaded. The views are built, not committed. The integration
notes for the lane integrators are in `doc/integration.rst` (section 2.2
gives each release's clock arrivals), and the ring register map is section
3 of `doc/interface.rst`.

| View                        | File in `build/flow/`                         |
|-----------------------------|-----------------------------------------------|
| Layout                      | `6_final.gds`                                 |
| Abstract                    | `cuitzeo_mnc.lef`                             |
| Timing models, late         | `cuitzeo_mnc_ss.lib`, `_tt.lib`, `_ff.lib`    |
| Timing models, early (hold) | `cuitzeo_mnc_ss_early.lib`, `_tt_early.lib`, `_ff_early.lib` |
| Final netlist               | `6_final.v`                                   |
| Parasitics (one extraction corner) | `6_final.spef`                         |
| Constraints                 | `cuitzeo_mnc_func.sdc`, `cuitzeo_mnc_shift.sdc` |

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, synthesizes the block, takes it through floorplan,
scan flop swap, power grid, global placement and the spare cells, checks
that database (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, floorplan, scan targets and spare cells) and
runs `signoff run --early` on it. It then assembles the patched copy of
release 1.3 (`make ci-eco`) and runs the copy's lock, design, bench,
coverage and mutant checks, the window case among the bench runs. Last, it
runs the window check's register models beside the kit's cell models
(`make eco-register-models`, on the synthesized netlist's cells, and its
negative) and the unit bench of the two SRAM units (`make sram-unit-check`,
and `make sram-unit-check-negative`, which must see the bench fail on the
mutant that opens each unit's clock gate on every valid cycle). `.ci/run`
calls it. A clean clone of commit 97b5754 took 15.2 minutes with an empty
HOME on 8 threads, with nothing else running (and one of e465586 16.5
minutes); the commit after 97b5754 changes this paragraph only.
`make signoff` builds the block to GDS and runs the whole sign-off command
and the project's own scripts (about two hours, one of them in detailed
routing). `make views` writes the hand-off views beside the GDS, netlist and
SPEF: an abstract LEF, a Liberty model at SS, TT and FF with an early
companion for hold analysis, and the SDC of each mode. `make views-check`
reads the abstract back against the final DEF and times each model in a
wrapper against flat timing of the block at each load and input
transition (run records views-3, views-4).

## Required tools

The block is built and judged with the tools below, at the versions that
the runs in `runs/` used.

| Tool                                   | Version   | Use                                          |
|----------------------------------------|-----------|----------------------------------------------|
| `signoff`                              | 1.6d      | sign-off command, never wrapped or copied    |
| OpenROAD                               | 26Q2      | floorplan to GDS stages, own checks          |
| OpenROAD-flow-scripts (`$FLOW_HOME`)   | as installed with OpenROAD 26Q2 | synthesis scripts, ASAP7 platform |
| OpenSTA (`sta`)                        | 3.1.0     | timing of the Liberty models (views check)   |
| Yosys, with its built-in slang front end | 0.69    | synthesis                                    |
| Verilator                              | 5.046     | testbench simulation                         |
| Icarus Verilog                         | 13.0      | four-state reset, scan shift and register model checks |
| KLayout (Python module)                | 0.30.8    | GDS merge                                    |
| Python                                 | 3.11.7    | model, case generator, scripts               |

`.ci/run` installs the Debian packages `time`, `patch` and `rsync` where
they are missing.

## Layout of the repository

| Folder         | Contents                                                     |
|----------------|--------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                       |
| `sim/`         | simulation models of the history SRAM and the ICG cell, and the unit bench of the SRAM units |
| `model/`       | bit-exact Python reference model and case generator          |
| `tests/cases/` | generated testbench cases                                    |
| `tb/`          | self-checking testbench                                      |
| `constraints/` | SDC by mode                                                  |
| `flow/`        | synthesis settings and the Tcl stages of the physical flow   |
| `scripts/`     | the flow's own checks                                        |
| `signoff/`     | sign-off configuration, locked limits and open items         |
| `runs/`        | table of runs, run records and layout pictures               |
