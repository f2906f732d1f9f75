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

The table compares the specification's targets with the whole sign-off run
on the routed database of run route-2 (RTL frozen at commit 56f11f0). Run
records are in `runs/`; open items stand in `signoff/pending`.

| Target                                    | Limit                  | Measured                             | Source          |
|-------------------------------------------|------------------------|--------------------------------------|-----------------|
| Setup at SS 0.63 V 100 C, func, 846 ps    | slack >= 0             | -7.8 ps, 2 endpoints (missed)        | route-2 sign-off |
| Setup in shift at SS                      | slack >= 0             | -213 ps, reset pins (missed)         | route-2 sign-off |
| Hold at FF, both modes                    | slack >= 0             | +6.1 ps (met)                        | route-2 sign-off |
| Setup slack from the registered stall, SS | >= 0                   | +193.0 ps (met)                      | clock_targets, route-2 |
| Port registers against the mean arrival   | within 30 ps           | 14.8 ps (met)                        | clock_targets, route-2 |
| Clock-pin slew at TT                      | <= 60 ps               | 123.9 ps on 11 ring_clk pins (missed) | route-2 sign-off |
| Symbols per valid cycle                   | 12                     | 12 (met)                             | bench, workload |
| Latency                                   | <= 460, constant       | 454 in every run (met)               | bench           |
| 40,000-cycle random stall run             | 0 mismatches           | 0 over 50,384 cycles (met)           | bench, stalls   |
| Outline                                   | 1.5:1, long sides W/E  | core 129.6 x 194.4 um (met)          | layout_targets  |
| Starting utilization                      | 54%                    | 53.1%, 61.8% routed                  | place-3, route-2 |
| SLVT share of cells                       | <= 35%                 | 12.7% (met)                          | layout_targets, route-2 |
| Signal and supply layers                  | M1-M7, M8-M9           | met                                  | route-2 sign-off |
| Static IR drop per rail                   | <= 2%                  | 2.82% VDD, 2.56% VSS (missed)        | route-2 sign-off |
| DRC                                       | no new class of error  | 113 markers in 2 grid rules (missed) | route-2 sign-off |
| Sign-off                                  | SIGNOFF PASS           | SIGNOFF FAIL, 23 checks pass         | route-2 sign-off |

The design is not signed off. Bench, coverage, mutants, gate-level
simulation, equivalence, RTL match, structure, crossings, placement, grid,
routing, LVS, power and the port and exception checks pass. The misses are
setup by 7.8 ps, the reset pins in shift mode, seven slow pins and two
unbuffered reset ports, the ring clock's leaf slew, the IR drop, and two DRC
rules in the power grid's via stacks. The figures that rest on the SRAMs'
typical-only views (paths through the macros, their power) are estimates.
The project's own scripts (four-state reset on the RTL and the synthesized
netlist, scan shift of all 16 chains of the routed netlist, layout and clock
targets) pass on the route-2 database; the clock targets read parasitics
estimated from placement, not extracted ones.

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, synthesizes the block, takes it through floorplan,
scan flop swap, power grid and global placement, checks the placed database
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets) and runs `signoff run --early` on
it. `.ci/run` calls it. A clean clone took 20 minutes on 8 threads.
`make signoff` builds the block to GDS and runs the whole sign-off command
and the project's own scripts (about two hours, mostly detailed routing).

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
