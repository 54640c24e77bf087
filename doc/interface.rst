=================================
CBR renderer: interface reference
=================================

1. Ports
========

The block has one clock, ``clk``, and every port is sampled or driven on its
rising edge. The table below gives each port with its timing budget in the
functional mode, counted from the mean clock arrival at the registers.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - 689.6 ps period
     - Core clock, or the 200 MHz shift clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - 40% of the period
     - Reset, active low, minimum 16 cycles
   * - ``scan_en``
     - in
     - 1
     - west
     - 40% of the period
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - 16
     - west
     - 40% of the period
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - west
     - 40% of the period
     - Scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - north
     - 270 ps
     - Input beat valid
   * - ``in_ready``
     - out
     - 1
     - north
     - 270 ps
     - Input beat accepted at this edge if ``in_valid`` is high
   * - ``in_data[255:0]``
     - in
     - 256
     - north
     - 270 ps
     - Input beat
   * - ``in_last``
     - in
     - 1
     - north
     - 270 ps
     - Last beat of a threshold or reserved packet
   * - ``out_valid``
     - out
     - 1
     - south
     - 300 ps
     - Output beat valid
   * - ``out_ready``
     - in
     - 1
     - south
     - 300 ps
     - Output beat taken at this edge if ``out_valid`` is high
   * - ``out_data[255:0]``
     - out
     - 256
     - south
     - 300 ps
     - Output beat
   * - ``out_last``
     - out
     - 1
     - south
     - 300 ps
     - Last pixel beat of a tile

2. Handshakes
=============

A beat moves at a rising edge at which valid and ready are both high.
``in_ready`` and ``out_valid`` are register outputs and change only at a
rising edge, also at reset. ``in_ready`` never depends on ``in_valid`` in the
same cycle, and ``out_valid`` never depends on ``out_ready``. Once
``out_valid`` is high, ``out_data`` and ``out_last`` hold until the beat
moves or a reset closes the port. The sender may hold ``in_valid`` low for any number of
cycles between or inside packets, and the receiver may hold ``out_ready``
low for any number of cycles. Neither stall loses or reorders a beat.

The input stream has no other flow control. ``in_ready`` is low while the
tile buffer has no free space for the beat, while the detector's waiting
entries or its group slots are full (except for the beats of a tile's rows
0 and 1), and while a patch load waits for earlier tiles.

3. Programmable state
=====================

The block has no register interface. Its programmable state is loaded in the
input stream and is listed below.

.. list-table:: Programmable state
   :header-rows: 1

   * - State
     - Loaded by
     - Reset value
     - Takes effect
   * - Threshold T, 8 bits
     - Threshold packet, header bits [15:8]
     - 128
     - From the next tile header in the stream
   * - Own threshold of a tile, 8 bits
     - Tile header bits [15:8], with bit 5 set
     - None
     - For that tile alone
   * - Patch p(i, r, c), 64 x 16 x 16 x 8 bits
     - Patch load, one patch a packet
     - Not reset; undefined until first loaded
     - From the next tile header in the stream

Row 15 and column 15 of every patch read back as zero.

4. Ordering where requests meet
===============================

The block resolves every meeting of two requests on one address or resource
as listed here. Where the order is free, the table says so and the outcome at
the ports is the same either way.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - Two vertices whose patches overlap, in one tile
     - Tile pixels
     - Applied in raster order of the vertices. The later patch sees the
       pixel as left by the earlier one, including writes still in flight,
       so the result equals sequential application with saturation after
       each patch
   * - Last vertex of one tile and first vertex of the next, on the same
       rows and columns
     - Bank words of the two buffers
     - Independent. Forwarding compares buffer, bank and word, so no pixel
       of one tile reaches the other
   * - A fill beat and a drain beat on one word
     - Tile buffer word
     - The drain reads the old tile first and the fill writes the new tile
       at least one cycle later. The output never carries a pixel of the
       following tile
   * - A queue push and a head prefetch on one macro in one cycle
     - Queue macro (single port)
     - The push is performed and the prefetch waits one cycle. Not visible
       at the ports
   * - A patch load after tiles
     - Patch library
     - The load waits until every earlier tile has been patched. Those tiles
       use the old patch, and every later tile the new one
   * - A threshold packet between tiles
     - Threshold
     - Every tile before it uses the old threshold, and every tile after it
       the new one
   * - A tile with its own threshold between tiles
     - Threshold
     - That tile uses its own threshold. T is left unchanged, and every
       tile before and after it whose header has bit 5 clear uses T
   * - Reset during a packet
     - Every unit
     - The packet is lost, and so is every tile not yet fully sent on the
       output. A cut patch load leaves that patch undefined. The sender
       resumes with a new packet after ``in_ready`` rises
   * - Reset during an output tile
     - Output stream
     - ``out_valid`` falls at edge 2 of the assertion. The tile is not
       resumed and no ``out_last`` is sent for it. The next beat is the
       header of a tile sent after the reset

5. Reset
========

``rst_n`` may fall at any time. Edges are counted from the first rising edge
at which ``rst_n`` is sampled low (assertion) or high again (release), and
each event may come one edge later when ``rst_n`` changes inside the setup
window of an edge.

.. list-table:: Port events at reset
   :header-rows: 1

   * - Event
     - Edge
   * - Last transfer that either stream can make
     - Assertion edge 2
   * - ``in_ready`` and ``out_valid`` low
     - From assertion edge 2 until release edge 4
   * - Logic held in reset
     - Assertion edge 4 to release edge 3
   * - ``in_ready`` rises, when the input unit is empty
     - Release edge 4
   * - First transfer
     - Release edge 5

Transfers at assertion edges 0 to 2 are made to logic that is not yet in
reset. A pulse of at least 16 cycles clears every control register, the tile
buffer state, the vertex queue and every pipeline. An input beat offered in
the first cycle after reset waits until ``in_ready`` rises and is not lost.
The first output beat after a reset is a header beat, and a receiver must
reset its own framing with the same reset to drop a tile that the reset
cut.

6. Tile timing
==============

With both streams unstalled and 32 vertices a tile, a tile leaves at most
268 cycles after the previous one. The first output beat of a tile follows the last input
pixel beat by a latency that grows by 20 cycles when the tile holds one
vertex instead of none, because the engine writes a vertex's first row pair
13 cycles after its pop and its last 7 cycles later. The growth is 21 cycles
when the vertex lies in row 62 at column 95 or more, whose window closes with
the last pixel beat, because that vertex is popped one cycle later than the
marker of an empty tile.

7. Tile header
==============

A tile may carry its own threshold (specification, section 15). The fields
of a tile header are listed below.

.. list-table:: Tile header
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - 0, packet type of a tile
   * - [4:2]
     - Process variant, 0 to 7
   * - [5]
     - 1 when the tile carries its own threshold, else 0
   * - [7:6]
     - Ignored
   * - [15:8]
     - Own threshold, 0 to 255, when bit 5 is 1. Ignored when bit 5 is 0
   * - [31:16]
     - Tile x position
   * - [47:32]
     - Tile y position
   * - [255:48]
     - Ignored

A tile with bit 5 set is evaluated at its own threshold, and T stays as the
last threshold packet or reset left it. The output header does not report
the threshold. The sender must keep bit 5 of a tile header at 0 unless the
tile carries its own threshold, since a set bit 5 makes bits [15:8] the
tile's threshold whatever they hold.
