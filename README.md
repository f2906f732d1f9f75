# Cuitzeo-MNC

Cuitzeo-MNC is the level-conditioned multipath noise canceller and soft
re-demapper of one slice of a 200G/lane PAM4 receiver, hardened as one flat
ASAP7 block (`cuitzeo_mnc`) at 1.1816 GHz. It slices 12 equalized samples per
valid cycle, stores each 3,072-symbol block in a rotating three-bank SRAM
store, solves per-level statistics into new thresholds, slopes and offsets
once per block, and re-slices every stored block against its own solution
into two 5-bit soft bits per symbol for the FEC decoder. A byte-wide register
ring on a 100 MHz clock configures it and reads its statistics back.

![placed layout](runs/layout.png)

The specification is in `doc/spec.rst`, the ports, registers and ring frames
in `doc/interface.rst`, and the plan review's findings with their tests in
`doc/design_review.rst`.

## Targets and results

The table compares the specification's targets with the latest figures.
Run names refer to `runs/runs.rst`; a dash means not measured yet.

| Target                                   | Limit            | Measured        | Run       |
|------------------------------------------|------------------|-----------------|-----------|
| Core clock at SS 0.63 V 100 C, setup     | 846 ps, slack >= 0 | +6.8 ps (placed, estimated wires) | place-3 |
| Hold at FF                               | slack >= 0       | -               | -         |
| Setup slack from the registered stall    | >= 0             | +328.2 ps (placed) | place-3 |
| Symbols per valid cycle                  | 12               | 12              | bench, workload |
| Latency                                  | <= 460, constant | 454, constant over all runs | bench |
| 40,000-cycle stall run mismatches        | 0                | 0 (50,384 cycles, 26% stalled) | bench, stalls |
| Outline                                  | 1.5:1, long sides west and east | 129.6 x 194.4 um core | place-3 |
| Starting utilization                     | 54%              | 53.1%           | place-3   |
| SLVT share of cells                      | <= 35%           | 19.6% (synthesis) | place-3 |
| Static IR drop per rail                  | <= 2%            | -               | -         |
| Sign-off                                 | SIGNOFF PASS     | not yet run whole | -       |

The design is not signed off. The full sign-off run, the clock tree and
routing are still open.

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, synthesizes the block, takes it through floorplan,
scan flop swap, power grid and global placement, checks the placed database
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets) and runs `signoff run --early` on
it. `.ci/run` calls it.

## Required tools

The block is built and judged with the tools of the `chip` machine image:
`signoff` (the sign-off command, which the project never wraps or copies),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run`
installs the Debian package `time` if it is missing.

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
