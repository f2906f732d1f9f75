.. ===========================================================================
.. integration.rst
.. Cuitzeo-MNC notes for the lane integrators
.. ===========================================================================

===============================
Cuitzeo-MNC integration notes
===============================

1. Design
=========

Cuitzeo-MNC (``cuitzeo_mnc``) is the level-conditioned multipath noise
canceller and soft re-demapper of one slice of a 200G/lane PAM4 receiver. The
chip has eight lanes, and each lane's equalized stream is dealt in whole
blocks of 3,072 symbols to eight slices, so the chip holds 64 instances of the
block. Each instance takes 12 samples per valid cycle from its lane's
equalizer, which abuts its west edge, and sends two 5-bit soft bits per symbol
to the lane's soft-decision FEC decoder, which sits across the lane to the
east. The decoder's gearbox stalls the block and the equalizer together
through ``fec_stall``. A byte-wide register ring on the south edge, clocked by
``ring_clk`` at 100 MHz, configures the block. Frames are addressed by hop
count, so the 64 instances can share one daisy-chained ring without address
straps.

The function is given in the block specification (Cuitzeo-MNC block
specification) and the ports, transfer rule and register map in the interface
specification (Cuitzeo-MNC interface specification). Figures that depend on
the layout come from run route-5, which built the block from a clean checkout,
and each names its run. Where route-5 has no figure of its own, the
figure of run route-4 is given and named.

Release 1.0 is signed off by run route-7, a clean ``make signoff`` of commit
8fa6cc6 that gave SIGNOFF PASS. Its final database is identical, byte for
byte, to that of run route-5, so every figure of route-5 in this document is
also a figure of release 1.0. The views of section 9 were written from the
route-7 database by the present scripts (run record views-3). Those handed
off with release 1.0 are described in run record views-2, and section 8.3
gives how they differ.

1.1 Outline
-----------

The die is 132.516 x 198.720 um (26,334 um²), taller than wide, with the long
sides west and east. It holds a core of 129.6 x 194.4 um. The outline is
frozen. The abstract obstructs M1 to M9 over the block, so the chip routes
nothing across it and reaches the supply only through the M9 pins described
in section 6.1.

1.2 Pins
--------

Signal pins sit on the die edge, 0.24 um deep and 0.024 um wide, on M4 on the
west and east edges and on M5 on the south edge. No pin is on the north edge.
Samples and soft bits are ordered by symbol index from south to north, so
symbol i of the equalizer's output faces symbol i of the soft-bit output
across the block. Within a bus the pins are spaced on routing tracks at 1.824
um (west), 1.440 um (east) and 2.112 um (south), with a few steps one track
wider. The table below gives the pin centres along each edge in the abstract
of run route-4, which holds every exact position. The final layout of run
route-5 has every pin of the table at the same centre. Its abstract was not
written (section 8.3), so the positions were read from its final DEF.

====== ====== ==================================== =====================
Edge   Layer  Pins                                 Centre (um)
====== ====== ==================================== =====================
West   M4     eq_data[0] to eq_data[47]            y 10.860 to 96.636
West   M4     eq_valid                             y 98.460
West   M4     eq_block_start                       y 100.284
West   M4     eq_data[48] to eq_data[95]           y 102.108 to 187.884
East   M4     fec_soft[0] to fec_soft[59]          y 10.668 to 96.444
East   M4     fec_valid                            y 97.884
East   M4     fec_block_start                      y 99.372
East   M4     fec_stall                            y 100.812
East   M4     fec_soft[60] to fec_soft[119]        y 102.252 to 188.076
South  M5     scan_in[0] to scan_in[15]            x 7.692 to 39.660
South  M5     scan_en                              x 41.772
South  M5     test_mode                            x 43.884
South  M5     ring_rst_n                           x 46.044
South  M5     ring_in_frame                        x 48.156
South  M5     ring_in_data[0] to ring_in_data[7]   x 50.268 to 65.196
South  M5     ring_clk                             x 67.308
South  M5     clk                                  x 69.468
South  M5     rst_n                                x 71.580
South  M5     ring_out_frame                       x 73.692
South  M5     ring_out_data[0] to ring_out_data[7] x 75.852 to 90.732
South  M5     scan_out[0] to scan_out[15]          x 92.892 to 124.812
====== ====== ==================================== =====================

The abstract marks every signal pin as ``USE SIGNAL``, ``clk`` and
``ring_clk`` included. The Liberty models mark ``clk`` and ``ring_clk`` as
clocks.

2. Clocks
=========

2.1 Clocks and modes
--------------------

The block has two clocks, both entering at the south edge. They are
asynchronous to each other in every mode, and every crossing between them is
handled inside the block. The table below gives their periods and the
uncertainty reserved in the timing of the block.

========== ============= ============= ==================== ==================
Clock      func period   shift period  Setup uncertainty    Hold uncertainty
========== ============= ============= ==================== ==================
clk        846 ps        5.0 ns        25 ps                8 ps
ring_clk   10.0 ns       5.0 ns        300 ps               8 ps
========== ============= ============= ==================== ==================

The block was timed with every input driven by a BUFx2_ASAP7_75t_L and every
output loaded with 10 fF, and with 5% on-chip variation on cells and wires.
The clock pins were driven the same way, so the driver of ``clk`` and
``ring_clk`` in the chip should be at least that strong.

2.2 Insertion delay
-------------------

Each clock has its own tree inside the block, built from the clock pin. The
port budgets of section 3 count from the mean arrival of the clock at the
registers of the block, not from the clock pin, and the chip clock tree is
balanced against that mean. The mean is taken over every register of the
clock in func mode, with each register's arrival midway between its early and
late value and the SRAM clock pins left out. The written SDC picks its
reference register nearest this mean (section 3.1), and the mean equals the
clock arrival figure of the sign-off of run route-7.

The port registers of a clock are those that one of its clocked ports reaches
or that drive one, in func mode. The reset pins are not clocked ports, since
their bound into the synchronizers counts from the pin without clock latency.
The table below gives each group of port registers, with the offset of its
earliest and latest register from the mean, from the path report of run
views-3. That run read the final database of release 1.0 (run route-7, the
same database as run route-5) with sign-off's parasitics, one corner per
session.

============ ======== ============================= ========== ================ ================ ================
Group        Clock    Ports                         Registers  Offset SS        Offset TT        Offset FF
============ ======== ============================= ========== ================ ================ ================
west inputs  clk      ``eq_*``                      98         -5.4 to +2.8 ps  -4.3 to +2.0 ps  -3.5 to +1.7 ps
stall        clk      ``fec_stall``                 4          -12.0 to +23.4   -10.3 to +14.6   -9.9 to +9.0
east outputs clk      ``fec_*``                     122        -9.1 to +3.5     -6.1 to +3.6     -4.9 to +4.0
scan inputs  clk      ``scan_in[0]`` to ``[14]``    15         -19.5 to +25.0   -13.7 to +19.9   -10.5 to +16.6
scan outputs clk      ``scan_out[0]`` to ``[14]``   15         -19.1 to +7.8    -13.6 to +8.0    -10.6 to +7.1
ring inputs  ring_clk ``ring_in_*``                 538        -15.7 to +57.6   -11.7 to +45.3   -10.0 to +38.4
ring outputs ring_clk ``ring_out_*``                9          +39.7 to +57.6   +31.7 to +45.3   +27.1 to +38.4
scan input   ring_clk ``scan_in[15]``               1          +19.2            +13.5            +10.1
scan output  ring_clk ``scan_out[15]``              1          +57.6            +45.3            +38.4
============ ======== ============================= ========== ================ ================ ================

The groups overlap, because the ring output registers and both ring scan
registers also capture from ``ring_in_*``. The table below gives each clock's
mean arrival after its pin, its port registers taken together and the one
furthest from the mean, from the same run.

======== ====== ============ ========== ============== ==================== =========== ====================================
Clock    Corner Mean arrival Registers  Port registers Port arrival         Largest     At
======== ====== ============ ========== ============== ==================== =========== ====================================
clk      SS     369.3 ps     7,828      254            349.8 to 394.3 ps    +25.0 ps    ``u_core_reset.stage1`` (scan input)
clk      TT     270.4 ps     7,828      254            256.7 to 290.3 ps    +19.9 ps    ``u_core_reset.stage1``
clk      FF     215.5 ps     7,828      254            205.0 to 232.1 ps    +16.6 ps    ``u_core_reset.stage1``
ring_clk SS     243.5 ps     617        538            227.7 to 301.1 ps    +57.6 ps    ``u_ring.ring_out_data[4]``
ring_clk TT     183.1 ps     617        538            171.4 to 228.4 ps    +45.3 ps    ``u_ring.ring_out_data[4]``
ring_clk FF     149.2 ps     617        538            139.2 to 187.6 ps    +38.4 ps    ``u_ring.ring_out_data[4]``
======== ====== ============ ========== ============== ==================== =========== ====================================

The specification balances the input and output port registers of ``clk``
to within 30 ps of the mean arrival. All 254 lie within 25.0 ps of it at SS,
which is also the port skew that the sign-off of run route-7 found over its
254 ``clk`` port registers (its item for ``clk`` at SS; the single port-skew
figure of the sign-off report is the larger of the two clocks' items, the
``ring_clk`` one), and the west input and east output registers
alone lie within 9.1 ps. The path report writes every port register with its
arrival and offset to ``port_registers_func_<corner>.txt`` in the reports
folder of the build. Earlier
editions of these notes gave 224 ``clk`` port registers, which left out the
scan ports, and 547 ``ring_clk`` port registers, which counted the ring
output registers twice. They also quoted 8.0 ps at SS from the project's
clock-target check, which measures the late arrivals of the 220 west input
and east output registers from their own mean (393.7 ps) and so says how
evenly those registers are clocked, not where they lie against the mean
that the chip balances to.

The tables above are those of release 1.0. Release 1.1 was made on a rebuild
of release 1.0 whose clock tree differs (release notes, section 4.3), so its
arrivals differ. The table below gives them, from the path report on the
final database of release 1.1 with its sign-off's parasitics, one corner per
session (run record views-4). The largest offsets equal the clock items of
the sign-off of run eco-7.

======== ====== ============ ============================ =========== ====================================
Clock    Corner Mean arrival Port registers               Largest     At
======== ====== ============ ============================ =========== ====================================
clk      SS     358.2 ps     254, 338.6 to 388.7 ps       +30.5 ps    ``u_core_reset.stage1`` (scan input)
clk      TT     262.3 ps     254, 248.9 to 287.1 ps       +24.8 ps    ``u_core_reset.stage1``
clk      FF     208.3 ps     254, 198.3 to 230.6 ps       +22.3 ps    ``u_core_reset.stage1``
ring_clk SS     243.2 ps     538, 226.7 to 303.3 ps       +60.2 ps    ``u_ring.ring_out_data[4]``
ring_clk TT     182.8 ps     538, 170.6 to 230.3 ps       +47.5 ps    ``u_ring.ring_out_data[4]``
ring_clk FF     148.9 ps     538, 139.0 to 189.2 ps       +40.2 ps    ``u_ring.ring_out_data[4]``
======== ====== ============ ============================ =========== ====================================

In release 1.1 at SS, the ``clk`` west input registers lie from -2.9 to
+5.2 ps of the mean, the stall registers from -6.9 to +25.9 ps and the east
output registers from -7.1 to +0.9 ps; the scan input registers reach
+30.5 ps, 0.5 ps beyond the specification's 30 ps, at the first register of
one chain. Sign-off's bar for this skew, 5% of the period (42.3 ps), holds.
A chip that takes release 1.1 balances its ``clk`` tree against 358.2 ps at
SS, 11.1 ps earlier than for release 1.0. The model writer's clock tree path
arcs of release 1.1 are 216.7 and 371.4 ps for a rising ``clk`` at SS.

Release 1.2 has a new clock tree. The table below gives its arrivals, from
the path report on the final database of run release-2 with its sign-off's
parasitics, one corner per session (``make record-reports``). The largest
``clk`` offset at SS equals the clock item of that run's sign-off (20.6 ps).

======== ====== ============ ============================ =========== ==========================================
Clock    Corner Mean arrival Port registers               Largest     At
======== ====== ============ ============================ =========== ==========================================
clk      SS     371.5 ps     254, 352.6 to 392.1 ps       +20.6 ps    ``u_window.g_capture[0].part[66]`` (scan input)
clk      FF     216.1 ps     254, 204.4 to 229.8 ps       +13.7 ps    ``u_window.g_capture[1].part[9]``
ring_clk SS     251.7 ps     538, 232.7 to 301.1 ps       +49.5 ps    ``u_ring.ring_out_data[1]``
ring_clk FF     151.6 ps     538, 139.9 to 189.6 ps       +38.1 ps    ``u_ring.ring_out_data[1]``
======== ====== ============ ============================ =========== ==========================================

The table below gives the ``clk`` port register groups of release 1.2 at SS
and FF, as offsets from the mean. Every register at a data, reset or scan
port is balanced in the tree stage from this release, and none lies beyond
the specification's 30 ps.

============= ============================ ========== ================= =================
Group         Ports                        Registers  Offset SS         Offset FF
============= ============================ ========== ================= =================
west inputs   ``eq_*``                     98         -7.2 to +9.9 ps   +0.1 to +9.7 ps
stall         ``fec_stall``                4          +1.6 to +14.8     -3.3 to +8.0
east outputs  ``fec_*``                    122        -18.4 to -1.2     -11.7 to +0.2
scan inputs   ``scan_in[0]`` to ``[14]``   15         -18.4 to +20.6    -6.8 to +13.7
scan outputs  ``scan_out[0]`` to ``[14]``  15         -18.9 to +13.2    -7.3 to +12.3
============= ============================ ========== ================= =================

A chip that takes release 1.2 balances its ``clk`` tree against 371.5 ps at
SS and 216.1 ps at FF, 13.3 ps later than for release 1.1 at SS. The model
writer's clock tree path arcs of release 1.2 are 235.0 and 378.5 ps for a
rising ``clk`` at SS.

The chip clock tree must bring each edge to the registers of the block at the
same time as to the port registers of the equalizer and the decoder. Because
the tree inside the block adds its insertion delay after the pin, the chip
tree must reach each clock pin earlier than those neighbouring registers by
the mean arrival above, at every corner. The Liberty models also carry the
model writer's minimum and maximum clock tree path arcs on ``clk`` and
``ring_clk`` (220.1 and 383.4 ps for a rising ``clk`` at SS), which are not
the mean. A chip tree built on the models must therefore be given the mean
arrival of the table as the insertion delay of each pin. What remains of the
difference between the two arrivals is chip skew, together with the offsets
above, and it is taken from the margins of section 3.2.

The clock-pin slew of every register is within 60 ps at TT (43.1 ps at worst
in run route-5). The SRAM clock pins are held to their Liberty limit instead.

3. Port budgets
===============

3.1 Budgets
-----------

The port budgets are the external delays that the constraints of the block
assume, counted from the mean clock arrival of section 2.2. An input delay is
the latest time after that arrival at which an input settles, and an output
delay is the time that the receiving block needs before the next edge. The
minimum delay of every port is zero. The table below gives the budgets by port
group and mode.

============================================== ========== ======== ========= =========
Ports                                          Clock      Kind     func      shift
============================================== ========== ======== ========= =========
eq_data, eq_valid, eq_block_start              clk        input    380 ps    380 ps
fec_stall                                      clk        input    550 ps    550 ps
fec_soft, fec_valid, fec_block_start           clk        output   550 ps    550 ps
ring_in_data, ring_in_frame                    ring_clk   input    5.0 ns    2.5 ns
ring_out_data, ring_out_frame                  ring_clk   output   5.0 ns    2.5 ns
scan_in[0] to scan_in[14]                      clk        input    423 ps    2.5 ns
scan_out[0] to scan_out[14]                    clk        output   423 ps    2.5 ns
scan_in[15]                                    ring_clk   input    5.0 ns    2.5 ns
scan_out[15]                                   ring_clk   output   5.0 ns    2.5 ns
============================================== ========== ======== ========= =========

The equalizer abuts the block, so its side of the sample path may take 45% of
the period. The decoder sits across the lane, so its side of the stall and of
the soft-bit path may each take 65%, and the soft-bit outputs of the block
must settle within the remaining 35%. Every output is driven straight from a
flip-flop. The scan ports get half the period of their chain's clock. The
resets ``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the block each is
bounded to one core period (846 ps) from its pin into its synchronizer, and
has no hold check.

The written SDC of each mode states every budget against one named reference
register of each clock, the register whose clock arrival lies nearest the mean
at SS and FF. The register is chosen again in every build and changes with
it, so it must be taken from the written SDC that comes with the views.

3.2 Margins at the ports
------------------------

The table below gives the slack left at each port group in func mode when the
neighbouring block uses exactly the budget of section 3.1. The figures are
those of the path report of run route-5 on the final database with sign-off's
parasitics, one corner per session. The report reads the parasitics before the
constraints, as sign-off does, so it takes the same reference registers and
its figures agree with sign-off's (151.2 ps of setup at the stall input at FF
and 99.6 ps at the soft-bit outputs at SS, for example).

======= ============== ============ =========== ============ ===========
Run     Port group     Setup SS     Hold SS     Setup FF     Hold FF
======= ============== ============ =========== ============ ===========
route-5 eq inputs      126.0 ps     96.3 ps     289.2 ps     34.1 ps
route-5 fec_stall      29.3 ps      30.9 ps     151.2 ps     12.9 ps
route-5 fec outputs    99.6 ps      97.9 ps     190.8 ps     45.5 ps
route-5 ring inputs    3,955.3 ps   94.2 ps     4,252.9 ps   46.0 ps
route-5 ring outputs   4,454.7 ps   144.9 ps    4,571.9 ps   76.6 ps
======= ============== ============ =========== ============ ===========

The output margins hold at the SDC's load of 10 fF. A larger load slows the
outputs as the output tables of the models give (section 8). At SS the latest
clock to output of the soft-bit outputs is 67.2 ps later at 20 fF and
201.8 ps later at 40 fF than at 10 fF, with an output transition of up to
631 ps at 40 fF (run views-3). The setup margin of 99.6 ps at the soft-bit
outputs is therefore used up at about 25 fF at SS, so the load on each
soft-bit output, wire included, must stay below that unless the decoder's own
budget allows for the extra delay. At FF, 40 fF costs 83.6 ps of the
190.8 ps margin.

The repair stages of the flow see ``eq_*`` and ``fec_stall`` arrive 10 ps
early for hold. This margin belongs to the flow alone and is not in the
written SDC. It keeps hold margin at those inputs when the block is timed
again in the chip, and it raised hold at the stall input at FF from 5.2 ps in
run route-4 to 12.9 ps. It cost the stall input about 22 ps of setup at SS
against run route-4 (run record route-5). The worst hold slack of the block
in run route-5, +7.5 ps at FF, is on an internal scan input and not at a port.

Chip skew moves these margins. If the registers of the block are clocked later
than the neighbour's by some delay, that delay adds to the setup margin of the
inputs and the hold margin of the outputs, and is taken from the hold margin
of the inputs and the setup margin of the outputs. The hold figures assume
that an input changes at the mean arrival itself, so the neighbour's own
clock-to-output and wire delay add to them. The stall input has the least hold
margin. The decoder's minimum delay from its clock to ``fec_stall`` at the pin
must therefore cover any lateness of the clock in this block against the clock
in the decoder.

The path report covers func mode only, so the shift-mode margins of the port
groups were not reported. Sign-off's worst shift-mode figures in run route-5
were +55.9 ps of setup at SS (``rst_n`` into its synchronizer), +1,954.7 ps
of output setup at SS (``ring_out_data[4]``) and +43.2 ps of output hold at
FF (``scan_out[14]``).

4. Resets and configuration
===========================

4.1 Reset pins
--------------

Both resets are active low and asynchronous at the pins. Inside the block each
passes a two-stage synchronizer in its own domain and is synchronized again
into the other domain to clear the handshakes between them, so the chip needs
no timing relation between a reset pin and either clock. Both clocks must run
during a reset, because the minimum lengths are counted in their periods. The
table below gives each reset's minimum low time in func mode and what it
clears (block specification, section 8.2).

============ ===================================== ======================================
Reset        Minimum low time                      Clears
============ ===================================== ======================================
rst_n        4 ring_clk and 8 clk periods (40 ns)  core pipeline, blocks in flight,
                                                   pending parameter set, core
                                                   configuration, core sticky flags,
                                                   the ring's handshake state
ring_rst_n   4 ring_clk periods (40 ns)            ring registers, ring node, snapshot
                                                   copy, the core's handshake state
============ ===================================== ======================================

A core reset alone keeps the ring registers, and the core loads them again
after it. A ring reset alone returns the ring registers to their reset values
while the core keeps its configuration until the next transfer. While either
domain is in reset its ports accept nothing. A reset overrides the stall. In
shift mode ``test_mode`` is high, the synchronizers pass the reset pins
straight through and the scan controller owns both resets.

4.2 Start-up
------------

The resets may be asserted and released in any order, alone or together. A
start-up that sets the configuration before the first block runs as follows:

1. Hold ``rst_n`` and ``ring_rst_n`` low for at least their minimum lengths,
   with both clocks running.
2. Release ``ring_rst_n``. Keep ``ring_in_frame`` low for at least one cycle,
   and begin no frame within two ``ring_clk`` cycles of the release, because
   such a frame is ignored whole. Then write the window length, soft-bit scale
   and initial thresholds where their reset values do not suit (interface
   specification, section 3.3).
3. Release ``rst_n``. The core asks the ring for its configuration, loads it
   and sets ``configured`` (STATUS bit 5). This takes at most 6 ``ring_clk``
   periods plus 10 ``clk`` periods (about 69 ns) from the later of the two
   releases.
4. Start the stream. The first valid cycle outside a block, after
   ``configured`` is set, in which ``eq_block_start`` and ``eq_valid`` are
   both high starts block 0.

Until ``configured`` is set the west port accepts nothing. Words presented
before block 0 are dropped, and their output slots carry ``fec_valid`` low
with ``fec_soft`` at zero. Because the load after a core reset carries a
reload, block 0 is sliced with the initial thresholds and starts an empty
window. Its word 0 reaches the output register 454 valid cycles after it was
captured. A ring write made after step 3 reaches the core by a configuration
transfer and is used from the first block whose edge 1 follows its arrival
(block specification, section 7.2).

5. Stall
========

``fec_stall`` comes from the decoder's gearbox. The block registers it once at
the east edge, in four stall registers that each feed the enable tree of one
region. A cycle in which the registered stall is low is a valid cycle, and a
word moves on both stream edges in every valid cycle. In any other cycle every
core pipeline, store, statistics, window and solver register and every SRAM
holds behind its clock gate, and the outputs keep their values.

Both neighbours must follow the same rule. The equalizer must register the
same ``fec_stall`` on the same ``clk`` edge and hold its output register in
the same cycles as the block. The decoder must count a word only where
``fec_valid`` is high in a valid cycle, that is, when its own copy of
``fec_stall`` from one cycle earlier is low. A stall may last any number of
cycles, in any pattern. The latency is 454 valid cycles whatever the stalls.
The ring domain, the reset synchronizers, the stall registers and the core's
end of each clock-domain handshake are never frozen, so configuration
transfers and ring accesses go on during a stall.

The stall path is single-cycle and has no timing exception. The stall may
settle 550 ps after the mean clock arrival, and one cycle later the registered
stall must reach the enable of every clock gate. The table below gives the
margins at the stall registers in run route-5, taken from the path report of
section 3.2.

======= ====================================== ============ ============
Run     Figure                                 SS           FF
======= ====================================== ============ ============
route-5 setup margin at the stall registers    29.3 ps      151.2 ps
route-5 hold margin at the stall registers     30.9 ps      12.9 ps
route-5 setup slack to the clock gates         177.9 ps     -
======= ====================================== ============ ============

The slack to the clock gates is that of the paths from the stall registers to
the enables, by the project's clock-target check, which times them at SS only.
The hold margin at the stall registers is the smallest of any port at both
corners (section 3.2).

In the testbench's random stall run, with stalls on at least one cycle in
eight in bursts of up to 64, the outputs matched the reference model over
50,153 cycles (13,028 of them stalled) with a constant latency of 454 valid
cycles in the sign-off run of route-5. The same case passed on the
synthesized and the final netlist.

6. Power
========

6.1 Supply pins
---------------

The block has one supply, VDD with its ground VSS, and its supply pins are the
vertical M9 straps of its mesh. The straps run the height of the core, 1.6 um
wide, with the VDD and VSS straps 1.6 um apart edge to edge. Below M9 the grid
holds an M8 mesh, M6 and M7 links, M5 straps that also reach the SRAMs' M4
supply pins, and M1 and M2 followpin rails (block specification, section
11.3). The table below gives the straps in the abstract of run route-4. The
final layout of run route-5 has the same straps.

====== ======== ===================== ===================== ========= ====================
Rail   Straps   First strap x (um)    Last strap x (um)     Pitch     Extent y (um)
====== ======== ===================== ===================== ========= ====================
VDD    12       9.258 to 10.858       128.058 to 129.658    10.8 um   2.151 to 196.569
VSS    12       6.058 to 7.658        124.858 to 126.458    10.8 um   2.151 to 196.569
====== ======== ===================== ===================== ========= ====================

6.2 Feed points
---------------

The chip feeds the block through bump vias that land on the M9 straps. The
sign-off of the block therefore feeds each rail only at the points where those
vias are assumed to land, and not along whole straps. The model is a staggered
field of twelve bumps per rail, 43.2 um across by 48 um up, on every fourth
strap of the rail. Each bump is a 16 um pad and is read as three points on its
strap, at its centre and 6 um above and below it. The table below gives the
bump centres.

============ ============================== ==============================
Row y (um)   VDD bumps, x (um)              VSS bumps, x (um)
============ ============================== ==============================
26           10.058, 53.258, 96.458         6.858, 50.058, 93.258
74           31.658, 74.858, 118.058        28.458, 71.658, 114.858
122          10.058, 53.258, 96.458         6.858, 50.058, 93.258
170          31.658, 74.858, 118.058        28.458, 71.658, 114.858
============ ============================== ==============================

A denser field lowers the drop, so the figures of section 6.3 hold where the
chip's bumps land on these straps at least as densely as in the model. If the
chip feeds the block in another way, for example from a chip grid above M9 or
through a sparser field, the drop of the block must be found again with the
feed points of the chip.

6.3 Static drop
---------------

The limit is a static drop of 2% of the supply per rail, from the feed points
to the cells. It is taken at the power of the sign-off workload, with 2.0 mW
added for each 256x64 SRAM and 0.5 mW for the history SRAM. The table below
gives the figures of the grid's own run (grid-1, read on the route-1 database)
and of the sign-off of run route-5.

========== ================ ============= =============
Run        Power            Drop VDD      Drop VSS
========== ================ ============= =============
grid-1     51.3 mW          1.68%         1.41%
route-5    51.7 mW          1.80%         1.35%
========== ================ ============= =============

Drops add across levels. The chip must therefore keep the drop of its own
grid, bumps and package up to the feed points within its total budget less the
block's 2% per rail. The block should be counted at its limit and not at the
figure of one run, which moves with each build. The SRAM power is the
specification's assumption, and the drop figures rest on it.

7. Scan
=======

Every flop but the spare flops (section 10) is a scan flop, and the flops
are stitched into 16 chains by location after placement. From release 1.2
the inner flops of each chain are regrouped by clock leaf once the tree is
built, so that most scan links join two flops of one leaf. Each chain keeps
its flops, its first and its last flop. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``ring_clk``, both at 200 MHz in shift mode. No chain ends on
the first stage of a synchronizer. The table below gives the control pins in
each mode.

========== =========== ============= =====================================================
Mode       scan_en     test_mode     Effect
========== =========== ============= =====================================================
func       0           0             normal operation
shift      1           1             every flop takes its scan input, every clock gate
                                     is open, the reset pins bypass the synchronizers
========== =========== ============= =====================================================

Because the chains are stitched after placement, their lengths and order
change from run to run. The flow writes the order of every chain to
``build/flow/reports/scan_chains.txt`` once the tree stage has regrouped
them. The table below gives the chain
lengths of run route-5, as stitched in its final netlist.

======= ============================ ========== ============ ======================
Run     Chains                       Clock      Flops each   Data at scan_out
======= ============================ ========== ============ ======================
route-5 0, 7                         clk        521          complement
route-5 1 to 6, 8 to 14              clk        522          as shifted in
route-5 15                           ring_clk   617          complement
======= ============================ ========== ============ ======================

In run route-5 the 16 chains hold 8,445 flops. Every scan flop used has an
inverting output only, so a chain of odd length delivers the complement of the
data shifted in. The scan ports get half the 5 ns shift period in and out
(section 3.1). Only shift is a signed-off mode, and capture cycles
(``scan_en`` low with ``test_mode`` high) have not been timed. In run route-5
the project's scan shift check passed through all 16 chains of the routed
netlist, with both reset pins toggling at random on every shift cycle, and
found chains 0, 7 and 15 inverting (run record route-5).

8. Timing models
================

8.1 Contents
------------

``make views`` writes two Liberty models of the block for each of SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The model of the corner
(``cuitzeo_mnc_<corner>.lib``) serves setup analysis, and its early companion
(``cuitzeo_mnc_<corner>_early.lib``) is read with ``read_liberty -min`` for
hold analysis. Both are written from the final database with the flow's own
extraction and the func SDC, in a session that loads its corner alone,
because with SS and FF loaded together the FF model took the clock-to-output
times of SS. The SDC's driving cell is left out on every input while the
models are written, so that no driver delay on the clock pin enters the arcs.
The driver of each pin in the chip is then part of the chip timing.

Every output has clock-to-output and output transition tables over the load
outside the block, from 1.25 to 80 fF. Each point is flat timing of the block
at that load on the output, with the derates of the SDC on cells and wires,
so the tables hold the output driver, the wire to the pin and the load that
the wire's resistance puts behind the driver. The output pins carry no
capacitance of their own, because the block's wire and pin loads are already
in the tables, so the table index is the load outside the block.

The model writer sets the derates of the SDC aside, so the constraints are
written from derated delays instead. The delays of the database are written
to SDF, derated there by the early and late derates of the SDC for each side
and cell type, and read back before the model is written, so every setup and
hold value carries the on-chip variation that sign-off uses. Every data input
has setup and hold constraints against its clock as tables over the
transition at the pin, from 5 to 320 ps. Each point comes from a model
written at that transition on every data input, with the delays annotated at
the same transition.

The early companion keeps the setup and hold constraints of the model and has
the earliest clock to output and output transition at each load, so hold at
the receiving registers sees the earliest arrival. ``clk`` and ``ring_clk``
carry minimum and maximum clock tree path arcs (section 2.2). The reset pins
carry no arc, because they are asynchronous and their bound into the
synchronizers counts from the pin without clock latency, which a model arc
against the clock cannot hold. ``scan_en`` and ``test_mode`` carry none
either. VDD and VSS are supply pins (``pg_pin``) with the voltage map of the
cell library.

8.2 Limits
----------

The models have the limits below, and the chip timing must allow for them.

- They describe func mode only. Shift mode has no model and is timed from the
  netlist, the SPEF and the shift SDC.
- The SRAM views are typical only. The same view serves every corner, with
  twice the cell derate (10%) in the constraints of the block, so every figure
  that runs through a macro is an estimate, and so is the macros' power.
- The arcs assume an ideal edge at ``clk`` and ``ring_clk``. A slower clock
  edge at the pin delays the whole tree of the block, which the models do not
  follow. In flat timing at SS, a 20 ps transition at ``clk`` made
  ``fec_soft[82]`` 4.4 ps later and moved the latest setup arrival at
  ``fec_stall`` 5.8 ps later, and a 60 ps transition 11.0 and 14.4 ps (run
  views-3).
- The readback judges loads from 5 to 40 fF and input transitions up to
  60 ps. The tables reach from 1.25 to 80 fF and from 5 to 320 ps, and
  between their points they are interpolated linearly.
- They hold no power data. Their area attribute (15,161 um² in run route-4) is
  not the outline, which is given by the abstract.
- They rest on the flow's extraction. The extraction rules of the kit hold one
  corner, so one SPEF serves every timing corner, and in runs route-4 and
  route-7 the sign-off parasitics of SS, TT and FF had the same content as
  the flow's SPEF, apart from the date in the header.
- OpenSTA's ``report_lib_cell`` crashes on the clock tree path arcs, which
  have no related pin. Timing reads them normally.

8.3 What was run
----------------

The models of these notes were written by ``make views`` from a copy of the
final database of release 1.0 (run route-7) and read back by ``make
views-check`` with sign-off's parasitics (run record views-3). The check
compares the abstract with the final DEF and times each model alone in a
wrapper against flat timing of the same database, one corner per session.
It judges clock to output and output transition at 5, 7, 10, 14, 20, 28 and
40 fF, setup and hold with an ideal edge and at input transitions of 15 and
60 ps, and the capacitance of every input pin, at SS, TT and FF, late and
early. It fails on any difference over 3 ps, or 0.05 fF for a capacitance.
The abstract matched the DEF exactly. Every timing figure agreed with flat
timing within 0.9 ps, every output transition within 1.6 ps and every pin
capacitance within 0.001 fF. The check also spoils a model four ways (a port
renamed, the setup of ``fec_stall`` moved by 100 ps, the output tables made
those of the SDC load at every load, and the constraints made those of
5 ps at every transition), and each spoiled model failed it. The area
attribute of the models is 15,221 um².

The models handed off with release 1.0 (run record views-2) were read back by
the same check in run views-3 and failed it away from the SDC load and the
ideal input edge. Their output tables followed the driving cell's own table
at its pin, without the wire to the output pin. At 40 fF their clock to
output at ``scan_out`` was 34.5 ps earlier than flat timing at SS and
48.1 ps earlier at FF, which is optimistic for setup at the receiving
registers, and their earliest clock to output was early by about as much.
Below 10 fF both were late instead, and their output transitions were up to
266 ps short. Their setup and hold values were single values, up to
21.6 ps optimistic at a 60 ps input transition, and their reset arcs did not
hold the bound of the resets. The figures at 20 fF in run record views-2 are
not flat timing, because that check set the load after the parasitics were
read, which the timer does not carry into a net with wire resistance.

Before that, run views-1 read back the views of run route-4, written before
the models took their present form.
The route-4 abstract matched the final DEF exactly in outline and pins, and
carried the same supply straps. The route-4 models failed at every corner.
They held no on-chip variation, which made the inputs 12 to 44 ps optimistic,
they counted the output load twice, which made clock to output 17 to 53 ps
late, and hold at the receiving registers read the late tables, 40 to 112 ps
after the earliest arrival. Their supplies were signal inputs. Models
rewritten from the route-4 database with the scripts of that run, early
companions included, agreed with flat timing to within 0.1 ps at the SDC
load, at every port group and corner (run record views-1).

The written SDC files, the final netlist and the GDS were not read back. The
sign-off of the block judges the database, its GDS and its netlists, and not
the views. The project has run no chip-level timing, placement or power-grid
analysis with the views.

9. Hand-off files
=================

``make views`` builds the final database if needed and writes the views beside
it, in ``build/flow`` of the checkout. For a final database kept elsewhere,
such as that of an ECO, ``make views views-check VIEW_DIR=<folder>
VIEW_STAMP=<file>`` writes and reads back the views beside it and builds
nothing of the flow. The ring register map is not a file of
the flow. It is section 3 of the interface specification. The table below
lists the hand-off files.

========================= ============================================================
File                      Content
========================= ============================================================
6_final.gds               layout of the block
cuitzeo_mnc.lef           abstract with outline, pins and obstruction of M1 to M9
cuitzeo_mnc_ss.lib        timing model at SS, 0.63 V, 100 C
cuitzeo_mnc_ss_early.lib  early companion at SS, read with ``read_liberty -min``
cuitzeo_mnc_tt.lib        timing model at TT, 0.70 V, 25 C
cuitzeo_mnc_tt_early.lib  early companion at TT, read with ``read_liberty -min``
cuitzeo_mnc_ff.lib        timing model at FF, 0.77 V, 0 C
cuitzeo_mnc_ff_early.lib  early companion at FF, read with ``read_liberty -min``
6_final.v                 final netlist, without fillers, taps and end caps
6_final.spef              parasitics of the final database, flow's extraction
cuitzeo_mnc_func.sdc      constraints of func mode
cuitzeo_mnc_shift.sdc     constraints of shift mode
========================= ============================================================

The views of release 1.2 (run release-2) were written by ``make views``,
each corner's model in an OpenROAD session of its own with only that
corner loaded, and read back by ``make views-check``: 115 figures at each
of SS, TT and FF, the largest 1.7 ps from flat timing against a tolerance
of 3 ps. Its abstract has the same 279 pins, layers and positions as
release 1.1's (``scripts/lef_pins.py`` against ``runs/pins_1_1.tsv``).

10. Spare cells
===============

From release 1.2 the block holds spare cell groups for metal-only changes.
Each group is placed after global placement, in one tile of a 19.44 um grid
centred on the core, and a tile that is mostly macro gets none. Every
register lies within 25 um of a group centre. The groups are placed FIRM
and marked dont_touch, so scan stitching, the clock tree, timing repair,
resizing and fill leave them alone, and the spare flop is on no chain and no
clock tree. Every input is tied to the group's TIEHI or TIELO cell, at the
level at which the cell leaks least, and every output is left open. The
flop's clock and data are tied low. The library has no MUX2, so an AO22 with
the group's inverter on the select serves as one.

A metal-only change uses a group as follows:

1. Pick the nearest group with the functions needed. ``scripts/check_spares.tcl``
   lists the largest distance from a register to its nearest group.
2. Clear dont_touch on the spare cells and their tie nets. The database
   refuses any connect or disconnect on a dont_touch cell or net.
3. Disconnect the spare inputs from the tie nets and connect them, and the
   spare outputs, to the nets of the change. Keep the unused cells of the
   group tied.
4. Destroy the wires of every touched net, route them incrementally, and
   keep every base layer and the other nets' masks unchanged.
5. Run the block's sign-off, and the project's own scripts, on the changed
   database. ``scripts/check_spares.tcl`` judges spares in their unused state.
   With ``CHECK_SPARES_ECO=1`` it reports the spares and ties that drive the
   design as used, and lists the registers that lie more than 25 um from a
   group with no used cell, without failing on them.

Release 1.3 (section 11) made its change this way, by ``flow/eco_spares.tcl``
and ``flow/eco_spares_rounds.sh``.

The spares are LVT cells, so a change of threshold voltage on a spare is not
a metal-only change.

.. include:: spare_groups.rst

11. Release 1.3
===============

Release 1.3 differs from release 1.2 in one register rule and in metal
only. A WINDOW write outside 8 to 64 is clamped to the nearer bound (0 to 7
give 8, 65 to 255 give 64) and commits as a write of that bound, with its
configuration transfer and window restart. Release 1.2 rejects such a
write, keeps the old window and sends nothing to the core. In both releases
the write sets ``window_rejected`` (status bit 3), which a write of 1
clears, so firmware that reads status bit 3 after a WINDOW write learns
that the value was out of range, and from release 1.3 reads back the bound
that was applied. The register map and the status table of the patched
interface specification give the rule of each release.

The table below gives the masks of release 1.3 against release 1.2 (run
release-4). Every other mask, the base layers, V0, V5 and M6 to M9 among
them, is release 1.2's.

======== ======================================= ==============================
Mask     Release 1.3                              Shapes, 1.2 to 1.3
======== ======================================= ==============================
M1       re-cut: V1 landings on cell pins         1,477,484 to 1,477,490
V1       re-cut                                   2,236,596 to 2,236,602
M2       re-cut                                   919,491 to 919,719
V2       re-cut                                   393,766 to 393,913
M3       re-cut                                   663,798 to 664,166
V3       re-cut                                   65,333 to 65,427
M4       re-cut                                   110,671 to 110,829
V4       re-cut                                   42,227 to 42,235
M5       re-cut                                   40,323 to 40,335
======== ======================================= ==============================

The outline, the pins and their order, the clock tree, every cell and its
place are those of release 1.2, so the abstract has the same pins, and the
clock arrivals and port budgets of sections 2 and 3 stand. The views of release 1.3 are the files of section 9, written by ``make
eco-views`` beside the ECO database in ``build/release_1_3/build/eco/`` and
read back by ``make eco-views-check`` (run release-4: 115 figures at each
corner, within 1.7 ps of flat timing, and the abstract's 279 pins equal to
release 1.1's). A chip that holds release 1.2 takes the new GDS, netlist,
SPEF and models of release 1.3, and re-cuts the masks above.

Release 1.3 used nine spares and one tie cell in the groups
``spare_r9_c2`` (seven cells and its TIELO) and ``spare_r8_c2`` (an AO22 and
a NOR2), by the ring's register file near the north edge of the core. The
used spares keep dont_touch. The other 52 groups are untouched, and every
register still lies within 22.52 um of some group. Counting only the
untouched groups, 343 registers lie more than 25 um from one (47.95 um at
most, ``u_control.timer_count[0]`` to ``spare_r9_c0``); they are the
registers around the two used groups, which keep four spare cells
(``spare_r9_c2``: XOR2, BUFx2, BUFx4 and the flop) and nine
(``spare_r8_c2``) for a later change.

