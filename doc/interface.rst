.. ===========================================================================
.. interface.rst
.. Cuitzeo-MNC ports, registers and ring frames
.. ===========================================================================

======================================
Cuitzeo-MNC interface specification
======================================

1. Ports
========

The block's ports are grouped by edge in the table below. Every output is
driven straight from a flip-flop.

====== =================== ===== === ========= ===================================================
Edge   Port                Width Dir Clock     Meaning
====== =================== ===== === ========= ===================================================
West   eq_data             96    in  clk       12 signed 8-bit samples, symbol i in bits 8i+7:8i
West   eq_valid            1     in  clk       samples are real
West   eq_block_start      1     in  clk       first word of a block
East   fec_soft            120   out clk       soft bits, symbol i in bits 10i+9:10i
East   fec_valid           1     out clk       soft bits are real
East   fec_block_start     1     out clk       first word of a block
East   fec_stall           1     in  clk       gearbox stall
South  ring_in_data        8     in  ring_clk  ring byte in
South  ring_in_frame       1     in  ring_clk  ring frame in
South  ring_out_data       8     out ring_clk  ring byte out
South  ring_out_frame      1     out ring_clk  ring frame out
South  clk                 1     in            core clock, 1.1816 GHz
South  ring_clk            1     in            ring clock, 100 MHz
South  rst_n               1     in  async     core reset, active low
South  ring_rst_n          1     in  async     ring reset, active low
South  scan_en             1     in            scan shift enable
South  test_mode           1     in            test mode
South  scan_in             16    in            scan chain inputs, 0 to 14 on clk, 15 on ring_clk
South  scan_out            16    out           scan chain outputs
====== =================== ===== === ========= ===================================================

Within a symbol's 10 bits of ``fec_soft``, bits 10i+9:10i+5 hold the MSB soft
bit and bits 10i+4:10i the LSB soft bit, each a signed 5-bit value. Release
1.0 gives -16 to 15, and release 1.1 and later give -15 to 15.

2. Stream transfer rule
=======================

A word moves on both stream edges in every cycle in which the registered stall
(``fec_stall`` one cycle earlier) is low. Such a cycle is a valid cycle. The
equalizer registers the same stall and holds its output register exactly as
the block holds its own. The decoder counts a word wherever ``fec_valid`` is
high in a valid cycle. In other cycles the outputs hold their values.

The rules below complete the transfer rule.

- A word captured at valid edge n appears in the output register after valid
  edge n + 454 (L = 454) when it belongs to a block.
- ``fec_soft`` is zero in every output slot in which ``fec_valid`` is low,
  once the core reset has been held for its minimum length.
- ``fec_block_start`` is high with word 0 of each block and only then.
- While the core is in reset or not yet configured, words are dropped and
  their output slots carry ``fec_valid`` low.

3. Register ring
================

3.1 Node
--------

The ring node forwards every byte with one ``ring_clk`` of delay, with
``ring_out_frame`` equal to ``ring_in_frame`` one cycle earlier. A frame is a
run of cycles with ``ring_in_frame`` high. Frames are separated by at least
one cycle with ``ring_in_frame`` low. After a ring reset the node drives
``ring_out_frame`` low and ignores its input until ``ring_in_frame`` has been
low for one cycle. ``ring_out_data`` is zero while ``ring_out_frame`` is low.

3.2 Frame format
----------------

A frame holds the bytes below, in order.

====== ============ =========================================================
Byte   Field        Meaning
====== ============ =========================================================
0      hop          bit 7 done, bits 6:0 hop count
1      command      bit 7 write (1) or read (0), bit 6 zero, bits 5:0 length n
2      address      register address of the first data byte
3..    data         n data bytes for addresses A to A+n-1
====== ============ =========================================================

A node that receives a frame whose done bit is 0 and whose hop count is 0 is
its target. It forwards the hop byte with the done bit set. A node that is not
the target decrements the hop count of a frame whose done bit is 0, and
forwards a frame whose done bit is 1 unchanged. The target of a read replaces
each data byte in flight with the register byte at its address (0 at an
unmapped address). Addresses do not wrap, so a byte past address 0xFF reads
0 and writes nothing. The target of a write forwards the data unchanged and
commits the write in the cycle after the frame ends, only if the frame held
exactly 3 + n bytes. Writes to read-only or unmapped addresses are ignored.

3.3 Register map
----------------

The ring registers are listed below. Multi-byte fields are little-endian, and
signed fields are sign-extended to whole bytes.

======== =========== ===== ========= =========================================================
Address  Name        Acc   Reset     Contents
======== =========== ===== ========= =========================================================
0x00     CONTROL     W     0x00      bit 0: snapshot command. The register reads 0.
0x01     STATUS      R/W1C 0x00      see table below
0x02     WINDOW      R/W   16        window length W, 8 to 64
0x03     SCALE       R/W   16        soft-bit scale S
0x04     THR1_L      R/W   0x00      initial threshold 1, bits 7:0 (reset -1024, -64.0)
0x05     THR1_H      R/W   0xFC      initial threshold 1, bits 11:8 in bits 3:0
0x06     THR2_L      R/W   0x00      initial threshold 2, bits 7:0 (reset 0)
0x07     THR2_H      R/W   0x00      initial threshold 2, bits 11:8 in bits 3:0
0x08     THR3_L      R/W   0x00      initial threshold 3, bits 7:0 (reset 1024, +64.0)
0x09     THR3_H      R/W   0x04      initial threshold 3, bits 11:8 in bits 3:0
0x10     SNAPSHOT    R     0         60 bytes, see section 3.5
======== =========== ===== ========= =========================================================

Threshold high bytes read back with bits 7:4 equal to bit 3. A WINDOW write
outside 8 to 64 is rejected: the register keeps its value and the
window-rejected flag is set.

3.4 Status register
-------------------

The status bits are listed below. Bits 0 to 2 are set in the core and read
through synchronizers, and a write of 1 clears them by a configuration
transfer. A STATUS read that shows transfer_busy low shows the clears of every
earlier write. A framing or gap error sets its flag at valid edge w + 2 of the
word w that caused it (block specification, section 3.1), and an empty level
sets its flag at edge 448 of the block. Bit 3 is held in the ring.

===== ================= ====== ============================================================
Bit   Name              Access Meaning
===== ================= ====== ============================================================
0     framing_error     W1C    a block start arrived inside a block
1     gap_error         W1C    eq_valid was low in a valid cycle inside a block
2     empty_level       W1C    a solve found a level with no samples and kept the set.
                               No new set is solved while that level stays empty. A
                               write of initial thresholds that lie between the present
                               levels ends this (block specification, section 7.2).
3     window_rejected   W1C    a WINDOW write outside 8 to 64 was rejected
4     snapshot_ready    R      the snapshot registers hold a capture taken after the last command
5     configured        R      the core holds its configuration
6     transfer_busy     R      a configuration change, or the load that the core asks
                               for after a reset, has not yet been acknowledged by the
                               core. The ring may follow that load with one more
                               transfer, and the bit then reads 1 until the core has
                               acknowledged that one too.
===== ================= ====== ============================================================

3.5 Snapshot layout
-------------------

The snapshot is read-only and occupies 60 bytes from address 0x10, in the
order below.

========== ====== ==========================================================
Offset     Bytes  Field
========== ====== ==========================================================
10L + 0    3      level L count N (L = 0 to 3)
10L + 3    2      level L mean M
10L + 5    3      level L variance V
10L + 8    2      level L sigma Sg
40         6      thresholds T1, T2, T3
46         6      slope_lo_1, slope_hi_1, slope_lo_2, slope_hi_2, slope_lo_3, slope_hi_3
52         6      offset_lo_1, offset_hi_1, offset_lo_2, offset_hi_2, offset_lo_3, offset_hi_3
58         2      re-slice count
========== ====== ==========================================================

4. Contention
=============

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, either outcome may be
seen and a user must not depend on it.

===================================================== ==========================================================
Case                                                  Outcome
===================================================== ==========================================================
ring write during a transfer in flight                the ring register takes the value at once; the core gets
                                                      it in the next transfer, with its own flags. Every
                                                      write's flags reach the core once.
transfer arrives on a block's edge 1                  the block uses the previous configuration; the new one
                                                      and its flags count from the next block
WINDOW written twice before a block start             the last value applies; one restart
threshold and WINDOW written before a block start     one reload, which also restarts the window
SCALE written before a block start                    new solutions use it from the next block; no restart
reload on the edge of a solver write                  the default set wins in the pending set
status W1C on the cycle a core flag is set            the core applies the clear when the transfer arrives;
                                                      a flag set before that edge is cleared, a flag set on
                                                      or after it stays set
WINDOW outside 8 to 64 and bit 3 clear in one frame   the bit stays set
snapshot command during a solve                       the capture is taken at the first edge 448 after the
                                                      request reaches the core, whole
snapshot command before the previous one completes    one capture is taken; the ready bit is set once
new capture while a frame is on the ring input        the copy waits until the input frame has ended
stall on a block boundary or a solver completion      the edge is delayed to the next valid cycle; every
                                                      outcome in valid cycles is unchanged
stall during a reset                                  the reset acts; reset overrides the stall
bank read and write in one valid cycle                always different banks (spec section 3.3)
history read and write for one block                  read at edge 261, write at edge 263, never together
ring frame in flight when the ring reset ends         ignored until ring_in_frame has been low for one cycle
read frame while the snapshot is being replaced       cannot occur; the copy waits for the end of the frame
===================================================== ==========================================================

5. Resets and malformed frames
==============================

The outcomes below complete sections 3 and 4 for resets and for frames that do
not follow the format.

===================================================== ==========================================================
Case                                                  Outcome
===================================================== ==========================================================
frame that starts during the synchronized ring reset  ignored whole and not forwarded, up to two ring_clk cycles
                                                      after ring_rst_n rises
frame that starts after the synchronized ring reset   served, provided ring_in_frame was low in some cycle before
                                                      it, during or after the reset
command byte with bit 6 set                           forwarded unchanged, nothing read or written
frame longer than 3 + n bytes                         bytes past 3 + n forwarded unchanged; a write is not
                                                      committed
WINDOW write outside 8 to 64                          no transfer, no restart, window_rejected set
WINDOW write of its present value                     a transfer with the restart flag
core reset                                            ring registers, snapshot_ready and the whole snapshot
                                                      copy kept; core sticky flags read 0, and the core's
                                                      re-slice count register restarts at 0; a snapshot
                                                      command outstanding in the ring is sent again; a ring
                                                      write made during the core reset reaches the core with
                                                      the load after it, and its flags act once
ring reset                                            ring registers to reset values, snapshot copy zero,
                                                      snapshot_ready cleared, an outstanding snapshot command
                                                      dropped; the core keeps its configuration
configured bound                                      counted from the rising edge of rst_n, or of ring_rst_n
                                                      where that rises later
===================================================== ==========================================================
