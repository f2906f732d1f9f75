.. ===========================================================================
.. route-1.rst
.. First full pass to GDS and sign-off
.. ===========================================================================

=========================================
Run route-1: first full pass and sign-off
=========================================

The placed database of run place-3 was stitched into 16 scan chains, given
its clock trees, repaired at the slow and fast corners, routed and filled,
and streamed to GDS on 8 threads. The whole sign-off command then ran on it
(``signoff run``, all checks, both modes, SS, TT and FF).

============================ ============ ============ ============ ===========
Figure                       Tree repair  Global route Final        Run time
============================ ============ ============ ============ ===========
setup WNS at SS (ps)         -0.5         -16.7        -10.2        
setup TNS at SS (ps)         -0.5         -237.1       -36.6        
hold WNS at FF (ps)          -11.0        -8.0         -6.6         
hold TNS at FF (ps)          -359.2       -313.3       -82.1        
router violations            -            -            0            
cell area (um²)              9,258        9,385        9,385        
stage run time (s)           262          735          108          detail route 3,600
============================ ============ ============ ============ ===========

Global routing ended with no overflow (M2 40%, M3 42%, M4 to M7 at most
17% used). The detailed router went from 13,647 violations after its first pass to
1,360, 844, 4 and 0. The sign-off run gave the items below (excerpt of its
report, whole run on commit ``56f11f0`` RTL).

::

   PASS  lock, size, placement, design, bench, coverage, grid, corners,
         lvs, macros, mutants, exceptions, constrained, routing, goals
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final):
         yosys: Cannot add cell `\leaf_delay_05379' because a signal with
         the same name was already created
   FAIL  parasitics: 481 of 66347 loaded nets have no or partial parasitics
         (the same leaf_delay_* names)
   FAIL  slack setup/func/SS -0.010175 ns, 9 endpoints (solver engine)
   FAIL  slack hold/func/FF  -0.00661 ns, 35 endpoints
   FAIL  slack setup/shift/SS -0.19604 ns, rst_n to u_config.snap_capture[172]
   FAIL  electrical slew/func/SS: 11 pins over 0.32 ns, worst
         u_window.u_history.u_gate.u_icg/GCLK 0.4247 ns
   FAIL  electrical port_buffers: ring_rst_n, rst_n
   FAIL  clocks slew/func/TT: 129.44 ps (at most 60), 11 of 8445 pins
   FAIL  sdc: no [[timing.port]] budget for scan_in and scan_out
   FAIL  drc rule/M6.W.2: 101 markers; rule/V7.M7.EN.1: 12 markers
   ERROR record: no runs/signoff.csv row yet

Diagnosis and fixes. The hold-fix buffers that the tree stage inserts were
given the same name for the buffer and its output net, and yosys cannot
read such a netlist, which stopped every check that reads the final
netlist; the ECO stage renames them. The 11 slow pins are clock pins whose
nets the tree left unbuffered behind a clock gate (the history SRAM's gate
among them) and long scan-stitch nets; the ECO buffers them. The two reset
ports get input buffers in the ECO. The scan ports got budgets in the
sign-off configuration. The M6 width markers lie in the via stacks that
join the M5 straps to the 1.6 um M8 mesh, whose M6 landing is as tall as
the M8 strap, above the 0.64 um limit for M6; the V7 enclosure markers are
in the same stacks. They need a grid with M8 straps no wider than 0.64 um or
intermediate M6 and M7 straps, so a new floorplan and route. The shift-mode
setup miss is the asynchronous bound of one core period from rst_n through
the test-mode bypass to every reset flop.
