.. ===========================================================================
.. route-2.rst
.. Second full pass to GDS and sign-off
.. ===========================================================================

=========================================
Run route-2: second full pass and sign-off
=========================================

The flow ran again from a fresh placement of the frozen RTL (run place-3)
with the stage scripts as committed, on 8 threads. Against route-1 it used a
10 ps setup margin and a 20 ps hold margin in the repair after the tree, a
leaf balance that brought the flop arrivals from 120 to 53 ps of skew, the
scan-out buffers moved next to each chain's last flop, and delay buffers
named apart from their nets.

================== ========= ============ ============ =============== =========
Stage              Time (s)  Setup WNS ps Setup TNS ps Hold WNS ps     Util. %
================== ========= ============ ============ =============== =========
scan stitch        9         -            -            -               -
clock tree         148       -141.8       -4,134       -76.6 (SS)      57.4
tree repair        396       -14.1        -46.0        -10.8           61.2
global route       1,019     -16.9        -102.1       +7.4            61.8
detailed route     3,451     -            -            -               -
final, extracted   139       -7.8         -8.7         +6.1            61.8
================== ========= ============ ============ =============== =========

Global routing had no overflow. The router went from 13,996 violations to
1,383, 831 and on to 0, with a peak of 23 GB. The whole sign-off command then
ran on the final database and GDS (both modes; SS, TT and FF). Excerpt::

   PASS  lock size structure bench design coverage placement crossings grid
         equiv macros parasitics corners gatesim mutants lvs power constrained
         exceptions sdc rtl routing goals
   FAIL  electrical slew/func/SS: 7 pins over; worst
         u_window.u_history.u_gate.u_icg/GCLK 0.456 ns (at most 0.32)
   FAIL  electrical port_buffers: ring_rst_n, rst_n
   FAIL  slack setup/func/SS: -0.007769 ns, u_config.config_threshold[26] to
         u_input.dec_levels[16]; 2 of 17669 endpoints miss
   FAIL  slack setup/shift/SS: -0.21303 ns, ring_rst_n to
         u_ring.cfg_payload[34]; 753 of 17667 endpoints miss
   FAIL  clocks slew/func/TT: 123.92 ps (at most 60), 11 of 8445 pins
   FAIL  ir drop/VDD: 2.818 % (at most 2), drop/VSS: 2.5584 %
   FAIL  drc rule/M6.W.2: 101, rule/V7.M7.EN.1: 12
   figures: power_mw=51.795 hold_slack_ns=0.006087 cell_area_um2=9667.9
            wire_length_um=3.936e+05 latency_spread_cycles=0

Against route-1 the hold misses at FF (35 endpoints, -6.6 ps) are gone, the
func setup miss fell from 9 endpoints and -10.2 ps to 2 endpoints and
-7.8 ps, and the slew misses from 11 pins to 7. Every open item stands in
signoff/pending with its cause. The DRC and IR items need a new power grid
and so a new floorplan and route, which this session did not run. The
routed layout picture is runs/layout.png.
