# Cuitzeo-MNC

Cuitzeo-MNC is the level-conditioned multipath noise canceller and soft
re-demapper of one slice of a 200G/lane PAM4 receiver, hardened as one flat
ASAP7 block (`cuitzeo_mnc`) at 1.1816 GHz. It slices 12 equalized samples per
valid cycle, stores each 3,072-symbol block in a rotating three-bank SRAM
store, solves per-level statistics into new thresholds, slopes and offsets
once per block, and re-slices every stored block against its own solution
into two 5-bit soft bits per symbol for the FEC decoder. A byte-wide register
ring on a 100 MHz clock configures it and reads its statistics back.

![routed layout](runs/layout.png)

The specification is in `doc/spec.rst`, the ports, registers and ring frames
in `doc/interface.rst`, and the plan review's findings with their tests in
`doc/design_review.rst`.

## Targets and results

Release 1.0 is commit 8fa6cc6, with the RTL frozen at commit 56f11f0. In
run route-7, `make signoff NUM_CORES=8 RECORD=1` built it from a clean
checkout of that commit, from synthesis to GDS, and ran the whole sign-off
command and the project's own scripts: SIGNOFF PASS, and every own script
passed. The table compares the specification's targets with that run. Run
records are in `runs/`, and `signoff/pending` is empty.

| Target                                    | Limit                  | Measured                             | Source          |
|-------------------------------------------|------------------------|--------------------------------------|-----------------|
| Setup at SS 0.63 V 100 C, func, 846 ps    | slack >= 0             | +2.2 ps (met)                        | route-7 sign-off |
| Setup in shift at SS                      | slack >= 0             | +55.9 ps (met)                       | route-7 sign-off |
| Hold at SS, TT and FF, both modes         | slack >= 0             | +7.5 ps at FF (met)                  | route-7 sign-off |
| Setup slack from the registered stall, SS | >= 0                   | +177.9 ps (met)                      | clock_targets, route-7 |
| Port registers against the mean arrival   | within 30 ps           | 8.0 ps at SS (met)                   | clock_targets, route-7 |
| Clock-pin slew at TT                      | <= 60 ps               | 43.1 ps (met)                        | route-7 sign-off |
| Signal slew and capacitance, SS/TT/FF     | <= 320 ps, <= 23.04 fF | 248 ps, 11.8 fF (met)                | route-7 sign-off |
| Symbols per valid cycle                   | 12                     | 12 (met)                             | bench, workload |
| Latency                                   | <= 460, constant       | 454 in every run (met)               | bench           |
| 40,000-cycle random stall run             | 0 mismatches           | 0 over 50,153 cycles (met)           | bench, stalls   |
| Outline                                   | 1.5:1, long sides W/E  | core 129.6 x 194.4 um (met)          | layout_targets  |
| Die area (frozen outline)                 | <= 26,334 um2          | 26,334 um2 (met)                     | route-7 sign-off |
| Starting utilization                      | 54%                    | 53.1%, 61.4% routed                  | place-3, route-7 |
| SLVT share of cells                       | <= 35%                 | 12.88% (met)                         | layout_targets, route-7 |
| Signal and supply layers                  | M1-M7, M8-M9           | met                                  | route-7 sign-off |
| Static IR drop per rail                   | <= 2%                  | 1.80% VDD, 1.35% VSS (met)           | route-7 sign-off |
| DRC, LVS, routing                         | no new class of error  | none (met)                           | route-7 sign-off |
| Coverage, mutants                         | 90%, 90%; 85% caught   | 99.8%, 98.9%; 96.7% caught (met)     | route-7 sign-off |
| Sign-off                                  | SIGNOFF PASS           | SIGNOFF PASS, 27 pass, 7 N/A         | route-7 sign-off |

The clock-pin slew of run route-4 is closed at its cause (run record
route-5). The ring's register file sits by its consumers, 80 to 200 um
north of its pins, and the tree had put an output register at the pins on
one leaf with address registers 129 um away. A ring_clk leaf may now reach
at most 50 um from its buffer, and far leaves are split into groups of
50 um, each with its own buffer. The largest ring_clk leaf span fell from
129.4 to 38.6 um, and the worst clock-pin slew at TT from 77.5 to 43.1 ps.
The repair stages see the `eq_*` and `fec_stall` inputs 10 ps early for
hold, which widened hold at the stall input from 5.2 to 12.9 ps at FF. The
routed repair stage now adds hold buffers and resizes cells and reroutes
only what it touched (run records eco-4 and eco-5). The figures that rest on
the SRAMs' typical-only views (paths through the macros, their power) are
estimates.

Known weaknesses:

- A mutant that opens the history SRAM's clock gate on every valid cycle
  survives the bench, because it changes only when the macro is clocked,
  not any port. A bench check of the gate would have to look inside the
  design, which the sign-off bench does not allow.
- The tree repair stage gives different databases from the same inputs at
  the same thread count (runs route-5 and route-6), so a rerun can land a
  few ps either side of the limits.
- The routed repair stage found nothing to repair in run route-7. Its hold
  and sizing paths have run on single routed databases only (runs eco-4
  and eco-5), not inside a whole `make signoff`.
- IR drop is judged at an assumed bump field (spec 11.3), not at the chip's
  own bumps.

`signoff/pending` is empty. `runs/signoff.csv` holds the figures that
`make signoff RECORD=1` wrote (`signoff run --record`) in run route-7; the
release run compared them and passed its record check.

## Release 1.0 and hand-off views

Release 1.0 is commit 8fa6cc6 (release notes in `doc/release.rst`). In the
checkout of run route-7, `make views` wrote the views below beside the GDS,
in `build/flow/`, `make views-check` read them back against the final DEF
and flat timing (every figure within 0.1 ps at the SDC load), and `signoff
run signoff/cuitzeo_mnc.toml --release` gave SIGNOFF PASS with nothing open
(run record views-2). The views are built, not committed. The integration
notes for the lane integrators are in `doc/integration.rst`, and the ring
register map is section 3 of `doc/interface.rst`.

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
scan flop swap, power grid and global placement, checks the placed database
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets) and runs `signoff run --early` on
it. `.ci/run` calls it. A clean clone took 12 minutes on 8 threads.
`make signoff` builds the block to GDS and runs the whole sign-off command
and the project's own scripts (about two hours, one of them in detailed
routing). `make views` writes the hand-off views beside the GDS, netlist and
SPEF: an abstract LEF, a Liberty model at SS, TT and FF with an early
companion for hold analysis, and the SDC of each mode. `make views-check`
reads the abstract back against the final DEF and times each model in a
wrapper against flat timing of the block (run records views-1, views-2).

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
| Icarus Verilog                         | 13.0      | four-state reset and scan shift checks       |
| KLayout (Python module)                | 0.30.8    | GDS merge                                    |
| Python                                 | 3.11.7    | model, case generator, scripts               |

`.ci/run` installs the Debian package `time` if it is missing.

## Layout of the repository

| Folder         | Contents                                                     |
|----------------|--------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                       |
| `sim/`         | simulation models of the history SRAM and the ICG cell       |
| `model/`       | bit-exact Python reference model and case generator          |
| `tests/cases/` | generated testbench cases                                    |
| `tb/`          | self-checking testbench                                      |
| `constraints/` | SDC by mode                                                  |
| `flow/`        | synthesis settings and the Tcl stages of the physical flow   |
| `scripts/`     | the flow's own checks                                        |
| `signoff/`     | sign-off configuration, locked limits and open items         |
| `runs/`        | table of runs, run records and layout pictures               |
