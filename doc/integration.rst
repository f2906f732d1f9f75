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
through ``fec_stall``. A byte-wide register ring on the south edge, clocked
by ``ring_clk`` at 100 MHz, configures the block. Frames are addressed by hop
count, so the 64 instances can share one daisy-chained ring without address
straps.

The function is given in the block specification (Cuitzeo-MNC block
specification) and the ports, transfer rule and register map in the interface
specification (Cuitzeo-MNC interface specification). This document gives what
the chip must provide around the block. Figures that depend on the layout are
those of run route-4 and stand in tables that name the run. Run route-4 is
not signed off: one sign-off check is open, the clock slew at one
``ring_clk`` register at TT (section 2.3).

1.1 Outline
-----------

The die is 132.516 x 198.720 um (26,334 um²), taller than wide, with the long
sides west and east. It holds a core of 129.6 x 194.4 um. The outline is
frozen. The abstract obstructs M1 to M9 over the block, so the chip routes
nothing across it and reaches the supply only through the M9 pins of
section 6.

1.2 Pins
--------

Signal pins sit on the die edge, 0.24 um deep and 0.024 um wide, on M4 on the
west and east edges and on M5 on the south edge. No pin is on the north edge.
Samples and soft bits are ordered by symbol index from south to north, so
symbol i of the equalizer's output faces symbol i of the soft-bit output
across the block. Within a bus the pins are spaced on routing tracks at
1.824 um (west), 1.440 um (east) and 2.112 um (south), with a few steps one
track wider. The table below gives the pin centres along each edge in the
abstract of run route-4, which holds every exact position.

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
