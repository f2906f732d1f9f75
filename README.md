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

The table compares the specification's targets with the whole sign-off run
on the database of run route-4, which `make signoff` built from a clean
checkout (RTL frozen at commit 56f11f0); the run was repeated on the same
files at the commit that records it. Run records are in `runs/`; open items stand in
`signoff/pending`.

| Target                                    | Limit                  | Measured                             | Source          |
|-------------------------------------------|------------------------|--------------------------------------|-----------------|
| Setup at SS 0.63 V 100 C, func, 846 ps    | slack >= 0             | +5.4 ps (met)                        | route-4 sign-off |
| Setup in shift at SS                      | slack >= 0             | +49.2 ps (met)                       | route-4 sign-off |
| Hold at SS, TT and FF, both modes         | slack >= 0             | +5.2 ps at FF (met)                  | route-4 sign-off |
| Setup slack from the registered stall, SS | >= 0                   | +185.3 ps (met)                      | clock_targets, route-4 |
| Port registers against the mean arrival   | within 30 ps           | 6.0 ps at SS (met)                   | clock_targets, route-4 |
| Clock-pin slew at TT                      | <= 60 ps               | 77.5 ps on 1 ring_clk pin (missed)   | route-4 sign-off |
| Signal slew and capacitance, SS/TT/FF     | <= 320 ps, <= 23.04 fF | 274 ps, 11.3 fF (met)                | route-4 sign-off |
| Symbols per valid cycle                   | 12                     | 12 (met)                             | bench, workload |
| Latency                                   | <= 460, constant       | 454 in every run (met)               | bench           |
| 40,000-cycle random stall run             | 0 mismatches           | 0 over 50,384 cycles (met)           | bench, stalls   |
| Outline                                   | 1.5:1, long sides W/E  | core 129.6 x 194.4 um (met)          | layout_targets  |
| Starting utilization                      | 54%                    | 53.1%, 61.2% routed                  | place-3, route-4 |
| SLVT share of cells                       | <= 35%                 | 12.95% (met)                         | layout_targets, route-4 |
| Signal and supply layers                  | M1-M7, M8-M9           | met                                  | route-4 sign-off |
| Static IR drop per rail                   | <= 2%                  | 1.77% VDD, 1.34% VSS (met)           | route-4 sign-off |
| DRC, LVS, routing                         | no new class of error  | none (met)                           | route-4 sign-off |
| Coverage, mutants                         | 90%, 90%; 85% caught   | 99.8%, 98.9%; 96.7% caught (met)     | route-4 sign-off |
| Sign-off                                  | SIGNOFF PASS           | SIGNOFF OPEN, 28 pass, 1 open        | route-4 sign-off |

The design is not signed off. One check is open: the clock-pin slew at TT
on one ring_clk register (u_ring.ring_out_data[4]), whose leaf of the tree
spans 160 um from the south edge to the address registers; it needs a new
tree and route and stands in `signoff/pending`. Every other check of the
sign-off command passes, with setup and hold met in both modes at SS, TT and
FF on extracted parasitics. The project's own scripts (four-state reset on
the RTL and the synthesized netlist, scan shift of all 16 chains of the
routed netlist with both reset pins toggling, layout and clock targets)
pass on the route-4 database; the clock-target script passed on its second
run, after a fault in its SPEF lookup (run record route-4). The figures that
rest on the SRAMs' typical-only views (paths through the macros, their
power) are estimates.

Two weaknesses are known. A mutant that opens the history SRAM's clock gate
on every valid cycle survives the bench, because it changes only when the
macro is clocked, not any port; a bench check of the gate would have to
look inside the design, which the sign-off bench does not allow. The
routed repair stage can only swap threshold voltages, since an incremental
detailed route of this block reworks the whole die (run record eco-2).
`runs/signoff.csv` holds the figures that `make signoff RECORD=1` wrote
(`signoff run --record`) in run route-4.

## Test command

    make ci

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, synthesizes the block, takes it through floorplan,
scan flop swap, power grid and global placement, checks the placed database
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections, floorplan and scan targets) and runs `signoff run --early` on
it. `.ci/run` calls it. A clean clone took 16 minutes on 8 threads.
`make signoff` builds the block to GDS and runs the whole sign-off command
and the project's own scripts (about two hours, one of them in detailed
routing). `make views` writes the hand-off views beside the GDS, netlist and
SPEF: an abstract LEF, a Liberty model at SS, TT and FF with an early
companion for hold analysis, and the SDC of each mode. `make views-check`
reads the abstract back against the final DEF and times each model in a
wrapper against flat timing of the block (run record views-1).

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
