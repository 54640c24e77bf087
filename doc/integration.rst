=====================================
CBR renderer: chip integration notes
=====================================

1. Placement in the generator chip
==================================

The renderer is a hard block of one level, ``cbr``, placed as a 5:1 strip
between the rasterizer on its north edge and the comparator on its south
edge. The chip carries eight copies, one per image stripe. The block is
never rotated by 90 degrees, because its SRAM macros may not be.

Pins lie on three edges, as listed below.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``, ``in_last``
   * - South
     - ``out_valid``, ``out_ready``, ``out_data[255:0]``, ``out_last``
   * - West
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

2. Stripes and tile overlap
===========================

Each tile is processed alone. A vertex is found only where its 3 x 3 window
lies inside the tile, and patch pixels that fall outside the tile are
dropped. A pixel is complete only where every vertex that can reach it lies
inside the tile, which is columns 8 to 118 and rows 8 to 54 of the tile.
The comparator must take each pixel from that region of some tile and
discard the first 8 and last 9 columns and rows of every tile. Adjacent
tiles must therefore overlap by at least 17 pixels, with a pitch of at most
111 columns along the stripe and 47 rows across it. With the usual 9-pixel
margin on both sides, the overlap is 18 pixels and the pitch 110 columns and
46 rows.

The bias maps of overlapping tiles must give a vertex the same gain in each
tile that sees it, and no tile may hold more than 255 vertices, or the
tiles disagree where they overlap.

3. Clocks, reset and test
=========================

The chip's clock controller delivers either the 1.45 GHz core clock or the
200 MHz scan shift clock on ``clk``, never both. ``scan_en`` is 0 in
functional operation and 1 during scan shift. Scan capture runs with
``scan_en`` at 0 on the core clock.

``rst_n`` is active low and may be asserted asynchronously. It must stay low
for at least 16 cycles of ``clk``, with the clock running, also at
power-up. The block samples it with its own synchronizer, and ``in_ready``
and ``out_valid`` change only at clock edges. Up to three transfers on each
stream can still take place after ``rst_n`` falls, and the block drops them
with the packet or tile that they belong to.

The rasterizer must restart with a new packet after a reset, and must reload
any patch whose load the reset cut. The comparator must reset its receive
framing with the same reset and drop a partial tile, because the output
stream has no start marker. The first output beat after a reset is always a
header beat.

4. Port timing
==============

The rasterizer's inputs arrive 270 ps after the clock edge, and the block's
outputs to the comparator must be valid 300 ps before the next edge, both
counted from the mean clock arrival at the block's port registers. Every port is
registered at the boundary, with a two-way select after the output data
registers, and ``rst_n`` reaches only the synchronizer.

5. Power
========

The block's supply pins are M7 vertical straps, to be met by the chip's grid
on M8 and above. The block uses no metal above M7, so the chip may route over
it on M8 and M9. The block's static drop budget is 3% of the supply a rail,
which the chip's share of the drop must be added to.

6. Hand-off views
=================

The block is handed over as GDS, a LEF abstract whose pins and blockages stop
at M7, Liberty timing views for each corner, the final netlist, SPEF and the
SDC of each mode, together with the script that derives the seven-layer
technology set-up from the installed ASAP7 kit.
