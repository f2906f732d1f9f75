.. ===========================================================================
.. place-2.rst
.. First placement of the 3-tap netlist
.. ===========================================================================

=====================================
Run place-2: placement at 3 taps
=====================================

The 3-tap netlist (59,727 cells) was taken through the project's floorplan,
scan flop swap, taps, power grid, timing-driven global placement, repair and
detailed placement on 8 threads. The core is 129.6 x 194.4 um (1.5:1) with a
starting utilization of 53.2%.

Before repair, at global placement, the worst paths were in the solver's
level engines: a select flop fanned out through four buffer levels to about
200 loads, so a third of the cycle went to distributing the operation select
before the step adder. The 382 failing endpoints were 263 in the engines, 84
in the statistics accumulators, 32 in the window sums and 3 in the control.

::

   Iter | Resized | Inserted |      WNS |  EnTNS | Viol | Worst
      0 |       0 |        0 | -107.279 | -13080 |  382 | u_solver.g_engine[3].u_engine.remainder[6]
  final |    1109 |       70 |  -31.798 |   -389 |   22 | u_solver.g_engine[3].u_engine.divisor[5]

(repair log of the 6-tap run place-1; the 3-tap run ended at the figures
below.)

The region utilizations answer plan review finding R7: the strip under the
store is no fuller than the columns beside it.

=========================== ============== =========================
Figure                      place-2        Goal
=========================== ============== =========================
setup WNS at SS             -45.6 ps       no worse than -42.3 ps
setup TNS at SS             -648.7 ps
stall-path setup slack      +254.7 ps      non-negative
west column utilization     43.9%
strip under the store       48.0%
store channel               49.6%
east column utilization     47.2%
core utilization            57.5%
=========================== ============== =========================

The placed WNS missed the 5% goal by 3.3 ps. The engines' select
distribution was then changed in the RTL (one-hot select flops per register
group, separate step adders, window sums formed one stage early), which took
synthesis slack in those units from -20 ps to +124 ps. Not run here: clock
tree, routing and any corner but SS.

Run place-3 repeated the flow on the changed RTL (57,649 cells, 8,445
flops). Placement then met setup at SS with WNS +6.8 ps and TNS 0, the stall
paths had +328.2 ps, and the region utilizations were 37.4% (west column),
49.9% (under the store), 50.3% (store channel) and 45.5% (east column), at
55.9% of the core.
