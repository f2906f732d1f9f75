.. ===========================================================================
.. spec.rst
.. Cuitzeo-MNC block specification
.. ===========================================================================

=================================
Cuitzeo-MNC block specification
=================================

1. Design
=========

Cuitzeo-MNC is the level-conditioned multipath noise canceller and soft
re-demapper of one slice of a 200G/lane PAM4 receiver. It is one flat block,
top module ``cuitzeo_mnc``, clocked by ``clk`` at 1.1816 GHz (846 ps). Each
valid cycle it takes 12 equalized samples from the west edge, slices them
against the current thresholds, stores them with their Gray decisions, gathers
per-level statistics, solves a new parameter set once per block and re-slices
each stored block against its own set. Two 5-bit soft bits per symbol leave on
the east edge for the soft-decision FEC decoder. A byte-wide register ring on
the south edge, clocked by ``ring_clk`` at 100 MHz, configures the block and
reads back its statistics.

A block is 256 words of 12 symbols (3,072 symbols). The chip deals each lane's
stream in whole blocks to eight slices, so it holds 64 instances of this block.
The ports, registers and ring frames are given in the interface specification
(Cuitzeo-MNC interface specification). This document gives the function,
formats, pipeline, clocking, resets, floorplan and test structure.

1.1 Parameters
--------------

The block has one sizing parameter, listed below.

========== ======== ======= ================================================
Parameter  Range    Value   Meaning
========== ======== ======= ================================================
STAT_TAPS  3 to 12  3       symbols per valid cycle that feed the statistics
========== ======== ======= ================================================

STAT_TAPS changes how much of each block the statistics see, not the
throughput. Its value was set from the cell count of the first synthesis
(section 10): the symbols 0, 4 and 8 of each word feed the statistics.

2. Units
========

The block is built from the units below. Cell counts are the plan's estimates
at STAT_TAPS = 6 and are replaced by synthesis figures in the run records.

============== ============================================================= ========
Unit           Function                                                      Cells
============== ============================================================= ========
mnc_input      west input register, 12 slicers, Gray coding                  2,500
mnc_store      three banks of two 256x64 SRAMs, bank rotation, read select   3,500
mnc_stats      STAT_TAPS squarers, per-level adder trees, block sums         5,000
mnc_window     window sums, history in one 64x256 SRAM                       3,500
mnc_solver     means, variances, roots, thresholds, slopes, offsets          9,000
mnc_lane (x12) re-demap of one symbol position                               2,000
mnc_output     east output register                                          300
mnc_ring       ring node, register file, clock-domain crossings              2,000
mnc_control    framing, block sequencer, stall registers, configuration      1,200
============== ============================================================= ========

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``mnc_sram_256x64``, ``mnc_sram_64x256``, ``mnc_clock_gate``,
``mnc_sync`` and ``mnc_reset_sync``.

3. Data flow and pipeline
=========================

3.1 Valid cycles
----------------

The decoder's stall ``fec_stall`` is registered once at the east edge. A cycle
in which the registered stall is low is a valid cycle. In every other cycle all
core pipeline, store, statistics, window and solver registers and both SRAM
groups hold, with no timing exception on the stall path. The equalizer sees the
same stall and holds its samples, so the core is a function of the sequence of
valid cycles alone, and every latency below is counted in valid cycles.

Valid edges are numbered from the edge that captures word 0 of a block in the
input register (edge 0). Word w of the block is captured at edge w.

3.2 Latency table
-----------------

The table below gives the edge at which each step of block j completes,
relative to edge 0 of that block.

======================================================= =============
Step                                                    Edge
======================================================= =============
word 0 and word 255 captured in the input register      0, 255
slicer decision register                                +1
store write register, SRAM write                        +2, +3
statistics squares, level sums, block accumulators      +2, +3, +4
block sums of word 255 complete                         259
history read, window sums updated                       261, 263
solver start (schedule cycle 0)                         264
solver results complete (schedule cycle 136)            400
pending parameter set written                           447
regional parameter copies                               448
read address of word 0, SRAM read, read capture         447, 448, 449
lane parameter copy loaded                              449
lane subtract, product, round and offset, saturate      450 to 453
output register                                         454
======================================================= =============

The latency L is 454 valid cycles: a word captured at valid edge n is in the
output register after valid edge n + 454, and the decoder samples it at valid
edge n + 455. L does not depend on stalls, gaps or configuration.

3.3 Framing
-----------

A block is the 256 valid cycles that begin with a valid cycle in which
``eq_block_start`` and ``eq_valid`` are both high, outside a block, while the
core is configured (section 7.3). The following cases are defined.

- ``eq_block_start`` high inside a block is ignored and sets the sticky framing
  error.
- ``eq_valid`` low in a valid cycle inside a block stores the word as presented
  and sets the sticky gap error. The word is processed like any other.
- Outside a block, and while the core is not configured, words are dropped and
  the corresponding output slots carry ``fec_valid`` low, so L is kept.

Blocks are numbered from 0 after each core reset. Block k is written in bank
k mod 3 and read from edge 447 to edge 702 after its start. The bank that it
shares with block k+3, which is written from edge 770 at the earliest, is free
68 cycles ahead. At every valid cycle at most one bank is written and one
other bank is read.

3.4 Which parameter set is used
-------------------------------

The solver writes the pending parameter set at edge 447 of each block, unless
that block had a level with no samples (section 5.5). The rules below decide
every use of the set, and the reference model follows them exactly.

- Slicing: block k is sliced with the thresholds of the pending set as it
  stands after edge -1 of block k, except that a block whose configuration
  carries a reload (section 7.2) is sliced with its initial thresholds. At full
  rate block k is therefore sliced with the solution of block k-2.
- Reload: at edge 2 of a block whose configuration carries a reload, the
  pending set is loaded with the default set (section 5.6). If the solver
  writes on the same edge, the default set wins.
- Re-demap: block j is re-demapped with the pending set as it stands after
  edge 447 of block j.
- Core reset: the pending set is loaded with the default set built from the
  configuration register's reset values.

4. Input, store and statistics
==============================

4.1 Slicers
-----------

Samples are signed 8-bit integers x (-128 to 127). Thresholds T1 < T2 < T3 are
signed Q8.4 values held as 12-bit integers (the value times 16). A sample is
compared as 16x against each threshold. Its level is the number of thresholds
for which 16x >= T, and its Gray decision is taken from the table below.

======= ======= ===== =====
Level   Gray    MSB   LSB
======= ======= ===== =====
0       00      0     0
1       01      0     1
2       11      1     1
3       10      1     0
======= ======= ===== =====

4.2 Store
---------

Each bank is two ``fakeram_256x64`` macros at address w (the word index). The
lo macro holds symbols 0 to 5 and the hi macro symbols 6 to 11. Symbol i of a
macro word takes bits 10i+9 to 10i, with the sample in bits 10i+7 to 10i and
the Gray decision in bits 10i+9 to 10i+8. Bits 63 to 60 are written as zero.

4.3 Statistics taps
-------------------

In each word of a block, the STAT_TAPS symbols with indices floor(j*12/STAT_TAPS)
(j = 0 to STAT_TAPS-1) add their sample, their square and one count to the sums
of their decided level. Per block and level this gives the exact sums
``B1`` (samples), ``B2`` (squares) and ``BN`` (count). Every word of a block is
counted, including words with ``eq_valid`` low.

4.4 Window
----------

The window holds the block sums of the last W blocks (W from 8 to 64). The
history SRAM ``fakeram7_64x256`` holds one word per block, at address k mod 64
for block k. For each block the window unit adds the newest block's sums and,
once W blocks have entered since the window was last restarted, subtracts the
sums of the block W places back. Until the window is full the sums cover the
blocks seen since the restart. A block whose configuration carries a restart
or a reload (section 7.2) restarts the window: the window sums become that
block's sums. The window sums per level are ``S1``, ``S2`` and ``N``.

A history word holds level 0 to level 3 from the least significant bit up, each
level as {B2, B1, BN} with BN in the low bits. Bits above 231 are zero.

5. Solver
=========

5.1 Formats
-----------

The formats below are sized for STAT_TAPS = 12, so they hold every setting of
the parameter. Sums are exact. Divisions and square roots truncate toward
zero. Products that are narrowed round to nearest, with ties away from zero.

================================ ============== =========================
Quantity                         Symbol         Format
================================ ============== =========================
block sample sum                 B1             signed, 20 bits
block square sum                 B2             unsigned, 26 bits
block count                      BN             unsigned, 12 bits
window sample sum                S1             signed, 26 bits
window square sum                S2             unsigned, 32 bits
window count                     N              unsigned, 18 bits
mean                             M              signed Q8.4, 12 bits
variance                         V              unsigned Q16.8, 24 bits
sigma                            Sg             unsigned Q8.4, 12 bits
sigma squared                    Q              unsigned, 24 bits
threshold                        T1, T2, T3     signed Q8.4, 12 bits
slope                            slope          unsigned, 8 bits
offset                           offset         signed, 5 bits
soft-bit scale                   S              unsigned, 8 bits
================================ ============== =========================

5.2 Level statistics
--------------------

For each level with N > 0 the solver computes the values below, in integer
arithmetic on the fields of section 5.1. The variance is taken about the
stored mean from the exact window sums, so the truncation of M adds an error
of less than one LSB of V instead of 2·M times the truncation error.

================ ======================================================
Value            Computation
================ ======================================================
M                trunc(16·S1 / N)
P                32·S1 - N·M
V                trunc((256·S2 - M·P) / N), the mean of (16x - M)²
Sg               max(1, floor(sqrt(V)))
Q                Sg·Sg
================ ======================================================

The floor at one LSB (1/16) keeps every later division away from zero for a
clipped level or a level of one sample.

5.3 Thresholds, slopes and offsets
----------------------------------

Threshold k (k = 1 to 3) lies between level k-1 and level k. With
Gk = max(0, M_k - M_(k-1)), the solver computes the values below.

================ ==============================================================
Value            Computation
================ ==============================================================
Tk               trunc((M_(k-1)·Sg_k + M_k·Sg_(k-1)) / (Sg_(k-1) + Sg_k))
slope_lo_k       min(255, trunc(16·S·Gk / Q_(k-1)))
slope_hi_k       min(255, trunc(16·S·Gk / Q_k))
offset_lo_k      clamp(trunc(S·(Sg_(k-1) - Sg_k) / (8·(Sg_(k-1) + Sg_k))), -16, 15)
offset_hi_k      equal to offset_lo_k
================ ==============================================================

The slope is the scaled log-likelihood slope gap/σ² of the Gaussian on that
side of the threshold. The offset is the scaled term log(σ_lo/σ_hi), taken as
2(σ_lo - σ_hi)/(σ_lo + σ_hi), which is the log-likelihood ratio at the
threshold. It is the same from both sides, and each side keeps its own field
so that the lanes select slope and offset by side in one step.

5.4 Schedule
------------

Four level engines, one per level, each hold separate step adders for the
radix-2 divider, the square root and the shift-and-add multiplier, one setup
adder for the single-cycle steps and one subtractor for the variance
numerator. Each radix-2 step takes one cycle per result bit. The schedule below is in solver cycles, where cycle c ends at
edge 264 + c of the block. The results are complete at cycle 136 (edge 400),
so the solve takes 137 of the 192 cycles between word 255 and the pending
write, with 23 cycles in reserve against the 160-cycle budget.

========= ======= ================================================================
Cycles    Engines Step
========= ======= ================================================================
0         all     solver start, first operation latched
1         0 to 3  abs(S1), divider loaded with 16·abs(S1) and N
2-13      0 to 3  abs(M) = 16·abs(S1) / N, 12 quotient bits
14        0 to 3  M, sign of S1 applied
15        0 to 3  abs(P) = 16·abs(S1) + remainder of the mean division
16-27     0 to 3  abs(M)·abs(P), 12 multiplier bits
28        0 to 3  numerator 256·S2 - M·P
29-52     0 to 3  V = numerator / N, 24 quotient bits
53        0 to 3  V stored, root cleared
54-65     0 to 3  Sg = sqrt(V), 12 root bits, floored at 1 in cycle 65
66        0 to 3  Q = V - root remainder, or 1 where V = 0
67-79     0 to 2  M_(k-1)·Sg_k for threshold k = engine + 1, 12 multiplier bits
80-92     0 to 2  M_k·Sg_(k-1), 12 multiplier bits
93-95     0 to 2  threshold numerator, its magnitude, divisor Sg_(k-1) + Sg_k
96-107    0 to 2  abs(Tk), 12 quotient bits
108       0 to 2  Tk stored with its sign
109-117   0 to 2  Gk, then S·Gk, 8 multiplier bits
118-126   0 to 2  slope_lo_k, compare with 256·Q_(k-1), 8 quotient bits
127-135   0 to 2  slope_hi_k, compare with 256·Q_k, 8 quotient bits
136       0 to 2  slope_hi_k stored
67-117    3       offsets of thresholds 1, 2, 3, 17 cycles each
137-182   all     idle, results held
183       all     pending set, level statistics, empty_level and solve_done
========= ======= ================================================================

Two steps use exact identities instead of a multiplication. The mean division
leaves a remainder R with N·abs(M) = 16·abs(S1) - R, so abs(P) = 16·abs(S1) + R
and P has the sign of S1. M·P is then never negative, and the numerator equals
the sum of (16x - M)², which is never negative either. The root leaves a
remainder r with V = Sg·Sg + r, so Q = V - r.

A slope division compares 16·S·Gk with 256 times the divisor in its first cycle
and saturates at 255, then finds 8 quotient bits. An offset pass takes the
difference Sg_(k-1) - Sg_k and its magnitude (2 cycles), multiplies the
magnitude by S (8 cycles), forms the divisor 8·(Sg_(k-1) + Sg_k), compares
with 16 times the divisor to saturate at the 5-bit limits (2 cycles), finds 4
quotient bits and stores the signed, clamped result (5 cycles).

5.5 Empty levels
----------------

If any level has N = 0, the block produces no new set: the pending set keeps
its value at edge 447, and the sticky empty-level flag is set. The snapshot
(section 7.4) then reads 0 for that level's M, V and Sg.

5.6 Default parameter set
-------------------------

The default set is built from a configuration (section 7.2) as follows:
thresholds T1, T2, T3 equal to the initial thresholds, every slope equal to the
soft-bit scale S, and every offset zero. A core reset and a reload both load
it.

5.7 Parameter distribution
--------------------------

The pending set is 114 bits: three thresholds, six slopes and six offsets, in
the order of section 5.3. It is copied every valid cycle into three regional
registers (west slicers, east south half, east north half), and each lane
loads its own copy from its regional register at edge 449 of each block. The
set changes once per block, and its wires run on M5 to M7 beside the stall
nets.

6. Re-demap lanes
=================

Lane i re-slices symbol i of each stored word against the block's own set.
For a sample x, let d = 16x - T (13 bits, signed). Each soft bit is computed
as follows.

- MSB: threshold T2. The side is hi if 16x >= T2, else lo.
- LSB: threshold T1 if 16x < T2, else T3. The side is hi if 16x >= T, else lo.
- Term: round(slope·d / 256) + offset, with the slope and offset of that
  side, rounded to nearest with ties away from zero.
- The LSB term is negated when 16x >= T2, because the Gray LSB falls across
  threshold 3.
- Each soft bit is the term saturated to the range of its release. A positive
  soft bit means a 1.

The saturation range of each release is given in the table below.

=============== ================
Release         Soft-bit range
=============== ================
1.0             -16 to 15
1.1 and later   -15 to 15
=============== ================

From release 1.1 the range is symmetric, because the decoder takes each soft
bit as a sign and a 4-bit magnitude, which has no code for -16. A term of -16
or less then gives -15. The slopes, the offsets (which keep their range of -16
to 15), the statistics and the count of changed decisions are the same in both
releases.

The lane selects the threshold, slope and offset of each soft bit in its
subtract stage and carries the slope and offset with the data through the
later stages, so every word of a block uses that block's set even though the
next set arrives in the lane one cycle after the block's last word leaves its
subtract stage.

Each lane also compares the level found by re-slicing, the number of thresholds
with 16x >= T as in section 4.1, with the stored Gray decision. The number of
changed decisions in a block (0 to 3,072) is counted and the count register
takes it at edge 708 of the block. The snapshot reads the count register as it
stands after edge 447 of the block that is captured.

7. Configuration, snapshot and handshakes
=========================================

7.1 Ring registers
------------------

The ring registers live in the ``ring_clk`` domain. Their map and reset values
are in the interface specification. A ring reset returns them to their reset
values. A core reset leaves them intact.

7.2 Configuration transfer
--------------------------

The configuration is the window length W, the soft-bit scale S and the three
initial thresholds, together with three event flags: reload (a threshold was
written), restart (the window length was written) and a clear mask for the
core's sticky flags. It crosses into the core by a toggle request and
acknowledge. While the core is configured, a write reaches the core's
configuration register within 8 ``ring_clk`` periods plus 10 ``clk`` periods of
the end of its frame, including any wait for a transfer in flight. The ring
holds the payload unchanged from the request toggle until the synchronized
acknowledge returns, then sends any later change in a new transfer. Flags of
writes that arrive while a transfer is in flight are gathered into the next
transfer.

The core's configuration register is loaded when a transfer arrives and is not
frozen by the stall. Each block samples it at edge 1, as it stands just before
that edge, with the event flags gathered since the previous sample. That sample
decides the block's window length, soft-bit scale, restart and reload, and the
flags are then cleared. A transfer that updates the register on the block's
edge 1 itself counts for the next block. A transfer whose window length differs
from the register's also sets the restart flag, so the window never changes
length without a restart.

Only a write to an initial threshold carries a reload. A reload loads the
default set into the pending set at edge 2, slices that block with the
initial thresholds and restarts the window. A write of the
window length restarts the window at the next block without a reload. A write
of the soft-bit scale takes effect for the solutions of blocks that start after
it and for later reloads, and discards no converged state.

7.3 Core reset and configured
-----------------------------

After a core reset the core's configuration register holds the reset values of
the ring registers and the pending set holds the matching default set. The
core then requests its configuration from the ring by a toggle, and sets
``configured`` when the transfer arrives. The load carries a reload, so the
first block after it is sliced with the initial thresholds and starts an empty
window. Until ``configured`` is set the west port accepts nothing.

While ``configured`` is low, the core requests the configuration again each
time its synchronized copy of the ring reset ends, so a ring reset that outlasts
or interrupts the request cannot leave the core unconfigured. ``configured``
rises within 6 ``ring_clk`` periods plus 10 ``clk`` periods (about 69 ns) of
the end of the core reset, or of the end of the ring reset where that ends
later.

7.4 Snapshot
------------

A write of 1 to the snapshot command bit sends a request to the core and clears
the ready bit. The core captures the snapshot at the first edge 448 of a block
after the request arrives: the four levels' N, M, V and Sg of that solve, the
pending set after edge 447, and the re-slice count of section 6. A request must
reach the core before edge 448 to be served by that block. It then returns an
acknowledge and holds the capture until the next request. The ring copies the
capture into its own snapshot registers only in a cycle with no frame on its
input, then sets the ready bit. A read frame therefore never mixes two
snapshots.

7.5 Handshake registers in the core
-----------------------------------

The core's ends of every crossing (request and acknowledge toggles,
synchronizers, configuration register, configured bit, snapshot capture) sit
on the free-running core clock, outside the stall's clock gates. A ring reset
during a stall therefore clears the core's handshake state in time, and no
later write is lost however long the stall lasts.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The two clocks are asynchronous in every mode. The table below gives their
periods and uncertainties.

========== ========= ============ ============= ===========================
Clock      Port      func period  shift period  Setup / hold uncertainty
========== ========= ============ ============= ===========================
clk        clk       0.846 ns     5.0 ns        25 / 8 ps
ring_clk   ring_clk  10.0 ns      5.0 ns        300 / 8 ps
========== ========= ============ ============= ===========================

Every crossing and asynchronous input is bounded by one core period
(0.846 ns). Each frozen register group of 64 to 128 flops, and each SRAM, sits
behind an ICG whose enable is the group's own enable ANDed with the inverted
registered stall, ORed with the domain's synchronized reset. The ICG test
enable is ``scan_en``.

8.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each domain's reset
passes through its own two-stage synchronizer. Downstream flops use a
synchronous reset, and only control state is reset (valid bits, counters,
sequencers, handshakes, sticky flags, the pending set and the configuration
register). The datapath is not reset. Each domain's synchronized reset is
ORed into every clock gate enable in that domain, so a reset overrides the
stall. The table below gives each reset's effect and minimum length.

============ ============================================= ====================
Reset        Effect                                        Minimum low time
============ ============================================= ====================
rst_n        core pipeline, blocks in flight, pending set, 4 ring_clk periods
             core configuration, sticky flags; the ring's  and 8 clk periods
             handshake state through its synchronized copy (40 ns in func)
ring_rst_n   ring registers, ring node, snapshot copy;     4 ring_clk periods
             the core's handshake state through its        (40 ns in func)
             synchronized copy
============ ============================================= ====================

The lengths cover the two-stage synchronizer in the reset's own domain, the
synchronized copy in the other domain and one further edge there. While either
domain is in reset its ports accept nothing. After a ring reset the node
forwards nothing and ignores its input until ``ring_in_frame`` has been low for
one cycle, so a frame cut by the reset is never acted on.

8.3 Modes
---------

Two modes are signed off, listed below.

====== ========= =========== ==================================================
Mode   scan_en   test_mode   Use
====== ========= =========== ==================================================
func   0         0           normal operation
shift  1         1           scan shift at 200 MHz in both domains
====== ========= =========== ==================================================

With ``test_mode`` high the reset synchronizers pass the reset pins straight
through, so the scan controller owns the resets. The ring port budgets of 5 ns
bind in ``func``. In ``shift`` the ring ports get half the 5 ns shift period.

While the chains shift, every flop captures its scan input, so a reset pin
reaches no captured input and may change at any time. The shift SDC therefore
takes the reset pins out of timing, except into the first stages of the
synchronizers, which keep the one-period bound of ``func``. The scan shift
check toggles both reset pins at random on every shift cycle and must still
read every chain back intact.

9. Scan
=======

Every flop of the RTL is a scan flop. The flops are stitched by location after
placement into 16 chains, 0 to 14 on ``clk`` and 15 on ``ring_clk``, and from
release 1.2 the inner flops of each chain are regrouped by clock leaf once the
tree is built. No chain ends on the first stage of a synchronizer. The RTL
carries ``scan_in`` and ``scan_out`` with the outputs tied low until
stitching. The spare flops of the layout (integration notes, section 10) are
on no chain.

10. Size
========

The trial synthesis set STAT_TAPS within 3 to 12 to come nearest 50,000
cells. The table below gives the counts of the three settings tried, from the
same RTL and synthesis settings (run record synth-taps).

=========== ================= ================= ============ ============
STAT_TAPS   Cells             Without buffers   Flip-flops   Area (um²)
=========== ================= ================= ============ ============
3           59,727            55,311            7,913        13,283
6           63,413            58,705            7,995        13,841
12          66,563            61,665            8,145        14,138
=========== ================= ================= ============ ============

Every setting lies above 50,000, so STAT_TAPS is 3. Areas include the
5,770 um² of macros.

11. Floorplan
=============

11.1 Outline
------------

The outline is 1.5:1, taller than wide, with the long sides west and east.
The plan's first estimate is 7,600 um² of cells and 5,770 um² of macros
(six 16.72 x 42.0 um store macros and one 33.25 x 46.8 um history macro). At a
starting utilization of 54% this gives a core of about 24,800 um², or
129 x 193 um. The outline is corrected from the first synthesis in the run
records.

11.2 Placement of units
-----------------------

Data flows west to east. Sample and soft-bit pins are ordered by symbol index
from south to north, so lane i faces its own pins. The figure below shows the
arrangement.

::

   north +----------+--------+---------+--------+--------------+
         |          | lo  b2 |         | hi  b2 | lanes 11..6  |
   west  |  input,  | lo  b1 | store   | hi  b1 | stall regs,  |  east
   eq_*  |  slicers,| lo  b0 | channel | hi  b0 | param copies |  fec_*
   pins  |  stats   +--------+---------+--------+ lanes  5..0  |  pins
         |          | history   window          | solver       |
   south +----------+----------ring, clk, rst, scan pins-------+

The six store macros form three rows (banks) of two columns, flush with the
north edge. The lo column is mirrored so that its pins face east, and the hi
column faces west, into a 20 um channel that holds the store's write
registers, read capture and read select. The bank rows are 2 um apart under a
hard placement blockage, because abutted macros put opposite M4 supply stripes
0.048 um apart against a 0.072 um rule. Write data crosses the lo column and
read data crosses the hi column on M5 to M7, above the macros' M1 to M4
obstruction. The history macro is flush with the south edge, below the store,
next to the ring and clock pins, with the window unit beside it. The solver
sits at the south end of the east column, beside the parameter copies that it
feeds. The ring's port registers sit at its pins on the south edge. The rest
of the ring (node, register file and snapshot, about 600 registers) is placed
by its consumers, in the channel and south of the store, 80 to 200 um north of
the pins. About 950 of its connections to other units' registers lead there,
to the core configuration, the solver, the lanes and the statistics (run
route-4). Elsewhere macros sit flush with the core edge or have at least 14 um
of rows beside them, and no macro is rotated by 90 degrees, because their pins
are on M4.

11.3 Power
----------

The grid has M1 and M2 followpin rails, M5 straps that also reach the macros'
M4 pins, M6 and M7 links, and an M8/M9 mesh. The supply pins are on M9.
Signals and clocks stay on M2 to M7. Static IR drop is held within 2% per
rail, with 2.0 mW per 256x64 macro and 0.5 mW for the history macro.

The grid layers are listed in the table below.

======== ============ ========== ========== ===================================
Layer    Direction    Width um   Pitch um   Connection
======== ============ ========== ========== ===================================
M1, M2   horizontal   0.018      0.54       followpin rails of every row
M5       vertical     0.12       5.4        rails through V2 to V4, macro M4
M6       horizontal   0.544      10.8       M5 straps through V5
M7       vertical     0.544      10.8       M6 links through V6
M8       horizontal   1.6        10.8       M7 links through V7
M9       vertical     1.6        10.8       M8 straps through V8, supply pins
======== ============ ========== ========== ===================================

The pitch is that of each rail, and the VDD and VSS straps of a layer are
1.6 um apart edge to edge on M8 and M9. The M6 and M7 links are centred
under the mesh straps. They are there because M6 and M7 allow no shape
wider than 0.64 um across their routing direction, and a via stack from M5
straight to a 1.6 um M8 strap lands on both layers at the full strap width.
The via arrays of V5 to V7 use a cut pitch of 0.078 um and those of V8 one
of 0.114 um, because the generator's default arrays break the cut spacing
rules of those layers. The links take about 10% of the M6 and M7 tracks,
where global routing of run route-1 used 12% and 4% of them.

The chip feeds the block through bump vias that land on the M9 straps, so
sign-off feeds each rail at those points and not along whole straps. Each
rail is modelled with a staggered bump field of 43.2 um across by 48 um up
(rows at y = 26, 74, 122 and 170 um, on every fourth strap of the rail,
alternating from row to row), twelve bumps per rail over the core. Each bump
is a 16 um pad and is read as three points on its strap, at its centre and
6 um above and below. A denser field would lower the drop, so the figure is
conservative for bump pitches up to 48 um. The mesh pitch of 10.8 um halves
the spreading resistance of the first grid's 21.6 um mesh, which dropped
2.82% (VDD) and 2.56% (VSS) at this bump field.

11.4 Clock
----------

``clk`` enters at the south edge. Its tree has a trunk to the four regions,
ICGs as the second level, and the SRAM clock pins hung on the register tree
after it is built. The input and output port registers are balanced to within
30 ps of the mean arrival. ``ring_clk`` has its own tree. Because the ring's
registers lie at both ends of the die, a ``ring_clk`` leaf may reach at most
50 um from its buffer. A longer leaf, or any leaf with a clock pin over 60 ps
in the flow's estimate at SS, is split into groups of 50 um, each driven by
its own buffer at its centre. LVT is the main threshold voltage, SLVT is used
on critical paths up to 35% of cells, and RVT is allowed.

12. RTL freeze
==============

The RTL is frozen at commit 56f11f0, after the first full pass to GDS and
its sign-off run (run route-1), which called for no RTL change. The frozen
outline is a die of 132.516 x 198.720 um and a core of 129.6 x 194.4 um
(1.5:1), with a starting utilization of 53.1% and 60.1% after routing in
that run (61.2% in run route-4). From
then on an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded with it.
