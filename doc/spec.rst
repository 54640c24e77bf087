=====================================================
CBR corner-rounding and bias renderer: specification
=====================================================

1. Overview
===========

The corner-rounding and bias renderer (CBR) takes 128 x 64-pixel tiles of
8-bit coverage from the rasterizer, finds the vertices of the drawn shapes and
adds back the corner pullback and edge bias of the written mask before the
tile goes to the comparator. The reference-image generator carries eight
renderers, one per image stripe.

The block is one level, ``cbr``, implemented on ASAP7 with the seven-layer
stack M1 to M7. It runs from one clock, ``clk``, at 1.45 GHz at the SS corner
(0.63 V, 100 C). It holds 22 SRAM macros and about 80,000 standard cells.

Tiles pass through five units in order:

- the input unit parses the input stream, loads the patch library and the
  threshold, and fills the tile buffer;
- the vertex detector thresholds each row, finds and classifies vertices in
  3 x 3 windows and pushes them into the vertex queue;
- the vertex queue holds up to 512 vertices in two SRAM macros;
- the patch engine reads, shifts and scales one patch for each vertex and
  applies it to the buffered tile by read-modify-write, 32 pixels a cycle;
- the output unit drains finished tiles in arrival order.

The tile buffer holds two tiles, so one tile is patched while the previous
tile drains and the next one fills.

The sizing parameter ``LANES`` is the number of patch lanes. The design is
built with ``LANES`` = 32, which writes two patch rows a cycle and takes
8 cycles a vertex. The requirements accept 16 to 32 lanes. Only 32 is
implemented, because the die height is set by the patch macros and fewer
lanes would halve the vertex rate without shrinking the die.

2. Ports
========

The port list is fixed. Prefixes follow the die edge that each interface
uses, and every port is sampled or driven on the rising edge of ``clk``.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 1.45 GHz; carries the 200 MHz shift clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low (section 6)
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - Scan chain outputs
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - north
     - Input stream handshake
   * - ``in_data``
     - in
     - 256
     - north
     - Input beat
   * - ``in_last``
     - in
     - 1
     - north
     - Last beat of a packet
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - south
     - Output stream handshake
   * - ``out_data``
     - out
     - 256
     - south
     - Output beat
   * - ``out_last``
     - out
     - 1
     - south
     - Last beat of a tile

A beat is transferred at a rising edge of ``clk`` at which valid and ready are
both high. ``in_ready`` and ``out_valid`` come straight from registers, so they
change only at a rising edge of ``clk``, also at reset (section 6).
``in_ready`` does not depend on ``in_valid``, and ``out_valid`` does not
depend on ``out_ready``. Once ``out_valid`` is high it stays high, with
``out_data`` and ``out_last`` unchanged, until the beat is transferred or a
reset closes the port.

3. Packet formats
=================

3.1 Input packets
-----------------

Every input packet starts with a header beat whose bits [1:0] give the packet
type. The length of a tile or patch packet is fixed by its type, and
``in_last`` is ignored in those packets. A threshold or reserved packet ends
at the first beat that has ``in_last`` high, which may be its header beat.

The packet types are listed below.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 0
     - Tile
     - 258: header, bias map, 256 pixel beats
   * - 1
     - Patch load
     - 9: header, 8 row-pair beats
   * - 2
     - Threshold
     - Up to and including the beat with ``in_last``
   * - 3
     - Reserved, discarded
     - Up to and including the beat with ``in_last``

The header beat fields are given below. Bits not named are ignored.

.. list-table:: Input header beat
   :header-rows: 1

   * - Bits
     - Field
     - Packet
   * - [1:0]
     - Packet type
     - All
   * - [4:2]
     - Process variant, 0 to 7
     - Tile
   * - [5]
     - Own threshold flag, 1 when the tile carries its own threshold
       (section 15)
     - Tile
   * - [15:8]
     - Own threshold of the tile, 0 to 255, read only when bit 5 is 1
     - Tile
   * - [31:16]
     - Tile x position, passed to the output header
     - Tile
   * - [47:32]
     - Tile y position, passed to the output header
     - Tile
   * - [13:8]
     - Patch index, 0 to 63
     - Patch load
   * - [15:8]
     - Threshold, 0 to 255
     - Threshold

The second beat of a tile packet is the bias map. It holds 32 unsigned 8-bit
gains, one for each 16 x 16-pixel region of the tile. The gain of region
(``rx``, ``ry``), with ``rx`` = x / 16 from 0 to 7 and ``ry`` = y / 16 from 0
to 3, is bits [8i+7:8i] with i = 8 ``ry`` + ``rx``. A gain of 128 is unity.

Pixel beat n, from 0 to 255, holds row y = n / 4 and columns
x = 32 (n mod 4) to 32 (n mod 4) + 31. Pixel x is bits [8j+7:8j] with
j = x mod 32. Pixels are unsigned coverage, 0 (empty) to 255 (full).

Beat k of a patch load, from 1 to 8, holds patch rows 2k-2 in bits [127:0]
and 2k-1 in bits [255:128]. Column c of a row is bits [8c+7:8c] of its half,
as a signed 8-bit value. Row 15 and column 15 of every patch are written as
zero, whatever the packet holds.

3.2 Output packets
------------------

Each tile leaves as 257 beats: one header beat and 256 pixel beats in the
input's pixel order. ``out_last`` is high on the last pixel beat only. The
first beat after a reset is always a header beat. A tile whose output a reset
cuts is not completed, and its remaining beats never leave (section 6).

.. list-table:: Output header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - 0
   * - [4:2]
     - Process variant of the tile
   * - [31:16]
     - Tile x position
   * - [47:32]
     - Tile y position
   * - [55:48]
     - Vertices applied, 0 to 255
   * - [79:64]
     - Vertices dropped, 0 to 7688
   * - other
     - 0

4. Function
===========

4.1 Tiles and seams
-------------------

Each tile is processed alone. A 3 x 3 window is evaluated only where it lies
wholly inside the tile, and patch pixels that fall outside the tile are
dropped. A pixel at column x of a tile can be changed by vertices from
column x - 7 to x + 8, and vertices are found only in columns 1 to 126, so
a pixel is complete only where every vertex that can reach it lies inside
the tile. The same holds for rows, with vertices in rows 1 to 62.

.. list-table:: Complete region of a tile
   :header-rows: 1

   * - Direction
     - Complete
     - Margin before
     - Margin after
     - Largest tile pitch
   * - Columns
     - 8 to 118
     - 8
     - 9
     - 111
   * - Rows
     - 8 to 54
     - 8
     - 9
     - 47

Outside the complete region a pixel lacks the patches of vertices in the
neighbouring tile. A seam-free stripe therefore needs the comparator to take
each pixel from the complete region of a tile, so that adjacent tiles
overlap by at least 17 pixels and advance by at most the pitch in the table.
Two further conditions hold for the whole stripe. A vertex must get the same
gain in every tile that sees it, so the bias maps of overlapping tiles must
agree where they overlap, and no tile may drop vertices (section 4.2).

4.2 Vertex detection
--------------------

A pixel is inside when its coverage is at least the threshold T. T is 128
after reset. A threshold packet sets T for every tile that follows it in the
stream. A tile may carry its own threshold, which takes the place of T for
that tile alone (section 15). Write P(x, y) for the
coverage and B(x, y) for the inside bit.

A pixel (x, y) with 1 <= x <= 126 and 1 <= y <= 62 and B(x, y) = 1 is a
vertex when its 3 x 3 window matches one of eight patterns. The orientation
is a pair (ox, oy), with ox = 0 for west (toward x - 1) and 1 for east, and
oy = 0 for north (toward y - 1) and 1 for south. The neighbours in direction
ox and oy are written H and V,
the opposite neighbours H' and V', and the diagonal neighbours D (toward ox
and oy) and D' (away from both).

.. list-table:: Vertex patterns
   :header-rows: 1

   * - Kind
     - Condition on the inside bits
   * - Convex (ox, oy)
     - V = 0, H = 0, V' = 1, H' = 1, D' = 1
   * - Concave (ox, oy)
     - all four orthogonal neighbours 1, D = 0, the other three diagonals 1

At most one pattern matches a pixel. The vertex class is the 3-bit value
{concave, oy, ox}.

The sub-pixel offsets are the top four bits of the coverage of an orthogonal
neighbour that lies on the corner's edge:

- x offset ``fx`` = P(x, y+1) / 16 if oy equals concave, else P(x, y-1) / 16;
- y offset ``fy`` = P(x+1, y) / 16 if ox equals concave, else P(x-1, y) / 16.

The vertex's gain G is the bias-map gain of the region that holds (x, y).

Vertices are taken in raster order (y, then x). The first 255 of a tile are
applied, and the rest are counted as dropped. The threshold and bias map are
those of the tile being evaluated, even when the header of the next tile has
already been accepted.

4.3 Patch arithmetic
--------------------

The patch library holds 64 patches. The patch of a vertex has index
8 x class + variant, where variant is the tile's process variant. Each patch
p(r, c), with r and c from 0 to 15, is signed 8-bit, and p(r, -1) and
p(-1, c) are taken as zero.

A patch is drawn for a corner whose vertical edge runs along the west side
of patch column 8 and whose horizontal edge runs along the north side of
patch row 8. The patch is shifted so that these sides follow the corner's
edges. The edge of a corner facing east lies ``fx`` / 16 pixel east of the
west side of pixel x, and that of a corner facing west lies ``fx`` / 16 pixel
west of its east side, each to within 1/16 pixel. The shift right in
sixteenths of a pixel is therefore

- ``sx`` = ``fx`` for ox = 1 and ``sx`` = 16 - ``fx`` for ox = 0,
- ``sy`` = ``fy`` for oy = 1 and ``sy`` = 16 - ``fy`` for oy = 0, downward.

The shifted patch is scaled by G / 128, exactly as follows (all values
signed, no intermediate rounding):

.. code-block:: text

   h(r, c) = (16 - sx) p(r, c) + sx p(r, c-1)         range -2048 .. 2032
   v(r, c) = (16 - sy) h(r, c) + sy h(r-1, c)         range -32768 .. 32512
   s(r, c) = G v(r, c)                                range -8355840 .. 8290560
   d(r, c) = floor((s(r, c) + 16384) / 32768)         range -255 .. 253

with h(-1, c) = 0. Patch pixel (r, c) of the vertex at (x, y) falls on tile
pixel (x - 8 + c, y - 8 + r) and is dropped if that lies outside the tile.
The tile pixel is updated as

.. code-block:: text

   convex:   P' = min(255, max(0, P - d))
   concave:  P' = min(255, max(0, P + d))

Vertices of a tile are applied one after another in raster order, each to
the tile as left by the vertices before it. Overlapping patches therefore
give exactly the result of applying them in sequence.

4.4 Patch library and threshold updates
---------------------------------------

A patch load replaces one patch. Its writes wait until every tile received
before the packet has been patched, so each tile uses the library and the
threshold that preceded it in the stream. The library is not cleared by
reset. A tile that uses a patch not loaded since power-up gives undefined
pixels in the area of that patch.

5. Performance
==============

A tile of 32 vertices must leave at most 268 cycles after the previous one in
sustained operation with both streams unstalled, wherever its vertices lie.
The input needs 258 cycles a tile and the engine 256, and the planned
interval is about 264 cycles.

The detector evaluates the 32 windows of a pixel beat as one group. The
active group hands up to four vertices a cycle, lowest window first, to a
queue of vertex words inside the detector, and the words leave that queue
one a cycle through the detector's output register. The output register
holds each vertex until the next word shows whether it is the tile's last,
so the vertex queue receives the entries of section 8. A tile's last group
writes a closing word with the tile's counts of applied and dropped
vertices, which becomes the last flag of the held vertex or the marker of
a tile with no vertex. When the detector's queue is empty, the first
vertex of the cycle goes straight to the output register, so a lone vertex
never waits a cycle in that queue.

Behind the active group the kept beats wait in order as entries. A beat
with one vertex, other than the tile's last beat, waits as an entry that
holds the vertex, and any other kept beat as an entry that points to one of
the group slots. The input waits only when the entries or the slots are
full, and the beats of rows 0 and 1 of a tile, which hold no window, are
taken even then. The gains of the three regions that a group can touch are
looked up a cycle ahead from the next beat's position. A header comes only
between tiles, so the new bias map is in place before the first beat that
holds a window. The sizes are listed below and derived in the
verification status, section 1.4.

.. list-table:: Queues of the detector
   :header-rows: 1

   * - Queue
     - Size
     - Holds
   * - Group slots
     - 6
     - Kept beats with more than one vertex, and the tile's last beat, as
       whole groups
   * - Entries
     - 8
     - Every kept beat in order: a vertex, or a pointer to a group slot
   * - Vertex words
     - 48 of 33 bits, four banks of 12, up to four writes a cycle
     - Vertices and closing words in stream order

An entry pushed into an empty vertex queue goes straight to the queue's
head register, so the first vertex of a tile whose vertices all lie in its
last rows is ready when the tile's fill completes.

The measured intervals are given below for streams that crowd the
detector. Each tile holds 32 vertices, and both streams are unstalled. The
two buffers make a two-tile cycle, so the intervals alternate about the
mean.

.. list-table:: Tile intervals of crowded streams
   :header-rows: 1

   * - Stream
     - Mean (cycles)
     - Longest (cycles)
     - Bench run
   * - Tiles on rows 61 or 62, in the last two pixel beats' windows, or as
       a group of 16 followed by single vertices, and the changes between
       them
     - 263.14
     - 268
     - ``test=interval``, segment 3
   * - Two vertices in each of the last 16 pixel beats, alternating with
       tiles of two groups of 16 on rows 1 and 2
     - 263.00
     - 267
     - ``test=crowded``, segment 1
   * - Two vertices in each of the last 16 pixel beats
     - 263.00
     - 267
     - ``test=crowded``, segment 2
   * - Other tiles that end in crowded beats (squares at other columns, or
       a group of 16, 18 or 22 followed by groups of two), each pair
       followed by a tile crowded on its first rows
     - 263.00
     - 267
     - ``test=crowded``, segment 3

The patch engine pops one vertex every 8 cycles. Row pair k of a vertex,
from 0 to 7, is written into the tile buffer 13 + k cycles after the vertex
is popped from the queue. The engine releases a tile's buffer for draining
one cycle after the last write of its last vertex, or one cycle after it pops
the queue entry of a tile with no vertex. The pop-to-write interval of 13
cycles is held to the specification's bound of 14. The release of a tile
with one vertex comes 21 cycles after that vertex's pop, and the release of
an empty tile one cycle after its pop.

With both streams idle, the detector pushes a tile's final entry, the
marker of a tile with no vertex or the last vertex with its flag, two
cycles after the cycle in which it takes the tile's last pixel beat, and
the engine pops it in the next cycle. The output header of a tile with no
vertex then follows its last pixel beat by 7 cycles, and that of a tile
with one vertex by 27 cycles (bench run ``test=workload``, segments 0 and
1). The pop-to-write interval is therefore seen at the ports as the
difference of the two latencies less 7, except for a vertex in row 62 at
column 95 or more. That vertex's window closes with the last pixel beat,
so the detector pushes it three cycles after that beat, one cycle after
the cycle in which it would push the marker of an empty tile. It is popped
one cycle later, so its tile's latency exceeds that of an empty tile by 21
cycles, and the interval is still 13.

Releases may come out of tile order, for example when an empty tile follows
a tile with vertices. The tile buffer still drains tiles in arrival order.

The header of a tile may be accepted while the buffer that it will use still
holds an earlier tile in its patch phase. The header then waits in a staging
register of that buffer and moves to the buffer's tile registers only when
its own pixel fill completes. Each tile therefore keeps its own variant for
every vertex and its own position in its output header.
A queue marker takes a pop slot of 8 cycles, like a vertex.

6. Reset
========

``rst_n`` is active low and may be asserted at any time. It is sampled by a
two-stage synchronizer. The synchronizer's output clears the registers behind
``in_ready`` and ``out_valid`` at the next clock edge, and resets the rest of
the logic through two further register stages. The ports therefore close at
a clock edge, two cycles before any logic behind them is reset, and open
only after the internal reset has released. The minimum reset length is
16 cycles of ``clk``.

The table below counts rising edges of ``clk`` from the first edge at which
``rst_n`` is sampled low (assertion) and from the first edge at which it is
sampled high again (release). Where ``rst_n`` changes inside the setup window
of an edge, each event may come one edge later.

.. list-table:: Reset sequence
   :header-rows: 1

   * - Edge
     - Assertion
     - Release
   * - 0, 1
     - Transfers on both streams continue
     - Ports closed, logic in reset
   * - 2
     - Last edge at which a transfer can take place. ``in_ready`` and
       ``out_valid`` are cleared
     - Logic in reset
   * - 3
     - Ports closed
     - Last edge at which the logic is reset
   * - 4
     - First edge at which the logic is reset
     - ``in_ready`` can rise
   * - 5
     - Logic held in reset
     - First edge at which a transfer can take place

At power-up the two port registers are undefined until edge 2 of the first
assertion, so ``rst_n`` must be low from power-up for the minimum length
with the clock running, as for every reset.

A reset empties the tile buffer, the vertex queue and every pipeline, and
sets the threshold to 128. Every tile that has not left whole by edge 2 of
the assertion is lost, and so is every input packet that the reset cuts or
finds inside the block, except a patch load whose last beat is transferred
by edge 2 of the assertion, which is written in full. The sender resumes
with a new packet. A load that the reset cuts leaves that patch undefined
until it is loaded again, and the other patches keep their contents.

A tile whose output the reset cuts is never completed. The comparator must
reset its receive framing with the same reset and drop the partial tile,
since the output stream has no start marker. The first output beat after a
reset is a header beat.

Datapath registers and SRAM contents are not reset. No datapath value reaches
an output before it has been written.

7. Clocks and modes
===================

The block has one clock domain. The chip's clock controller delivers either
the core clock or the scan shift clock on ``clk``, never both.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clock period
     - Case analysis
   * - ``func``
     - 689.6 ps (1.4501 GHz)
     - ``scan_en`` = 0
   * - ``shift``
     - 5.0 ns (200 MHz)
     - ``scan_en`` = 1

Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates on cells and nets, and 10% on the SRAM macros, which have a
typical view only. Setup is signed off at SS and hold at SS and FF.

The north inputs arrive 270 ps and the south outputs must leave 300 ps before
the clock edge, counted from the mean clock arrival at the registers. Test
and clock pins have 40% of the period on each side.

These are the figures of the 1.45 GHz grade. The block is also offered at a
1.6 GHz grade on the same RTL, netlist, layout and GDS (section 13).

8. Memories
===========

The design uses 22 macros of the installed ASAP7 platform, each behind a
wrapper.

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Tile buffers
     - ``fakeregfile_128x64`` (1R1W)
     - 16
     - 8.36 x 33.6
     - 2 buffers x 4 column banks x 2 row banks, 8 pixels a word
   * - Patch library
     - ``fakeram_256x128`` (1RW)
     - 4
     - 16.72 x 84.0
     - one patch row a word
   * - Vertex queue
     - ``fakeram7_256x34`` (1RW)
     - 2
     - 8.93 x 42.0
     - even and odd queue entries

Tile pixel (x, y) lies in column bank x[4:3] and row bank y[0], at word
{y[5:1], x[6:5]}. A fill or drain beat uses the four column banks of one row
bank. A patch row pair uses at most three words in each of the two row banks,
each in a different column bank.

Patch library macro m holds even (m = 0, 1) or odd (m = 2, 3) patch rows of
patches 0 to 31 (m = 0, 2) or 32 to 63 (m = 1, 3), at word
8 x (index mod 32) + row / 2.

A queue entry is 34 bits.

.. list-table:: Queue entry
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - x
   * - [12:7]
     - y
   * - [16:13]
     - fx
   * - [20:17]
     - fy
   * - [23:21]
     - class
   * - [31:24]
     - gain
   * - [32]
     - last vertex of its tile
   * - [33]
     - marker of a tile with no vertex

The macros' enables are forced off while ``scan_en`` is high.

9. Floorplan
============

The die is a 5:1 strip between the rasterizer on the north edge and the
comparator on the south edge. The patch macros are 84.0 um tall and are never
rotated by 90 degrees, so the core is at least 312 rows (84.24 um) tall. The
smallest 5:1 core is then 421.2 x 84.24 um (35,482 um2). The macros cover
10,862 um2, so 62% utilization at that core needs 11,136 um2 of placed cells.
The outline was sized by that rule once, at RTL freeze: the 312-row floor
unless the placed cells needed more. Cells were never added to reach the
figure.

At the freeze the synthesized netlist held 12,208 um2 of cells with its scan
flops counted as placed, and taps, port buffers and repair add about 7%, so
13,063 um2 of placed cells and the macros needed 38,589 um2 of core at 62%.
That is 326 rows (88.02 um) at 5:1. The outline is now fixed at those
values, and the flow no longer derives it from the netlist.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 445.50 x 89.10 um (39,694 um2), origin at (0, 0)
   * - Core
     - 440.10 x 88.02 um, 326 rows of 0.27 um and 8,150 sites of 0.054 um
   * - Margins
     - 2.70 um west and east, 0.54 um north and south

The floorplan check holds the frozen outline to this rule: the freeze
netlist's 12,208 um2 of cells with 7% growth and the macros' 10,862.4 um2
fill 61.76% of the 326-row core, and 325 rows at 5:1 would give 62.14%.
The placed utilization of a later netlist is measured and stated, not held
to 62%. Route-15's netlist, 87,436 cells against the freeze's 72,605,
places at 68.74% of this core.

The floorplan stage reports the netlist's utilization, and stops if the
placed cells would need more of the core that the macros and their 1 um
halos leave free than the placement density of 68%. It never resizes the
outline.

The regions run from west to east in data-flow order.

.. list-table:: Regions
   :header-rows: 1

   * - x (um)
     - Region
   * - 0 to 15
     - Clock entry, reset synchronizer, scan ports
   * - 15 to 80
     - Input unit, detector and row buffers, queue macros
   * - 80 to 205
     - Tile bank block: buffer 0 along the north edge, buffer 1 along the
       south edge, read-modify-write logic and output unit between them
   * - 205 to 345
     - Lanes, multipliers and alignment crossbar
   * - 345 to 421
     - Patch library, four upright macros in two facing pairs

``in_*`` pins lie on the north edge above the input unit and bank block,
``out_*`` pins on the south edge below the bank block, and clock and test
pins on the west edge.

10. Power grid and layers
=========================

The set-up is derived at build time from the installed ASAP7 kit. It
removes M8, M9, V7 and V8 from the technology LEF, and the vias and via
rules that use one of them, and the same four layers from the tracks, the
layer settings and the extraction rules. Pad stays as the kit defines it.
The kit uses V9 only in vias and via rules that also use M9, so those go,
and nothing in the set-up joins M7 to Pad. That is why the chip's grid can
meet the block only where the block's M7 straps end, at the north and south
die edges, and nowhere else.

One change goes beyond the four layers: V9 is removed as well. Left in, it
is a cut layer with no via, and OpenROAD's detailed router, which the
sign-off command runs to check the routing rules, stops on it with
``[ERROR DRT-0233] V9 does not have any vias.`` (sign-off run ``record-8``
of a layout built with V9 and Pad kept). V9 carries no shape and no via in
the set-up either way, so the layout does not depend on it. The platform
check fails a set-up that keeps V9, drops Pad or keeps any of the four
layers.

Signals route on M1 to M7. The grid shares M5 to M7 with them and meets the
chip's grid on M7. The block's supply pins are its M7 straps, which run the
full height of the die, so that the M7 straps of the rasterizer on the
north edge and of the comparator on the south edge continue them at the
same pitch and offset. No signal, supply, pin or blockage of the block lies
above M7.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Position
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - cell rails
   * - M5
     - vertical
     - 0.120, 0.072 apart
     - 5.4 (2.16 over the macros)
     - first at 0.3 um from the core edge
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 5.4
     - first at 0.513 um from the core edge
   * - M7
     - vertical
     - 0.576, 0.384 apart
     - 3.6
     - VSS centres at x = 4.700 + 3.6 k um, VDD at 5.660 + 3.6 k um
       (k = 0 to 121), from y = 0 to 89.10 um

The static drop is at most 3% a rail (21 mV at 0.7 V), with macro power
taken as 1.5 mW per ``fakeregfile_128x64``, 3 mW per ``fakeram_256x128``
and 1 mW per ``fakeram7_256x34``. The block then draws about 107 mW
(153 mA): 38 mW in the macros and about 69 mW in the cells, the cells'
figure from the sign-off workload. The grid is sized for the case in which
the chip feeds the M7 straps only at the north and south edges. Current
then flows north and south in the vertical straps, and a set of straps of
conductance G per unit length, loaded evenly over the height H and fed at
both ends, drops I H / (8 G) at mid-height. M7 has 0.40 ohm a square and M5
0.46. The kit's rules allow M7 no wider than 0.64 um, so the M7 metal comes
from the pitch: 122 straps of 0.576 um a rail and the 82 M5 straps give
G = 122 x 0.576 / 0.40 + 82 x 0.12 / 0.46 = 197 siemens um. Over the
88 um core that is 0.153 x 88 / (8 x 197) = 8.5 mV, or 1.2%, which leaves
1.8% for the M6 straps, the vias and the rails between a strap and a cell.
With 0.544 um straps at a 10.8 um pitch G would be 77 and the vertical
drop alone 3.1%, over the budget.

The straps leave the tracks that the bank buses need. The eight banks'
read-modify-write ports carry about 640 signals between the lanes and the
tile bank block, east to west on M4 and M6. A strap blocks the tracks under
it and one more on each side, so the M6 pair takes 12 of the 84 tracks in
each 5.4 um, and M6 keeps 86% of its 1,375 tracks across the core height.
Their spread to the macro pins and the alignment crossbar runs on M5 and
M7: the M5 pair takes 8 of 112 tracks (93% left) and the M7 pair 26 of 56
(54% left, 30 tracks in each 3.6 um). Route-7 used 33 mm of M7 signal
wire, 5% of M7's whole track length. M5 straps over the macros
connect their M4 supply pins.

Sign-off measures the drop with the supplies fed only where the chip can
feed them: at both ends of every M7 strap, at the north and south die
edges (``signoff/cbr.feed.toml``, written by ``scripts/feed_points`` from
the grid settings). Each macro counts at its stated power, through a power
view without the Liberty view's internal power, plus the view's leakage.
The figures are in the README and the power-grid record of the runs.

11. Test
========

The design has full scan with 16 chains, stitched by location after global
placement, each starting and ending on the west edge. Clock gates take
``scan_en`` as test enable. The synchronizer flip-flops are not scanned.

Scan shift leaves every register arbitrary, so the assertions in the RTL
stand aside from the cycle in which ``scan_en`` rises until the next reset.
The register that tracks this has no load in the netlist.

12. Units and their interfaces
==============================

12.1 Units
----------

Each unit is one module, and SRAMs, clock gates and synchronizers sit behind
wrappers.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - ``cbr``
     - Top level: units and the handshake joins between them
   * - ``cbr_reset_sync``
     - Reset synchronizer (``cbr_sync``), port close and two distribution
       stages
   * - ``cbr_input``
     - Registered input handshake, packet parsing, threshold register and a
       tile's own threshold
   * - ``cbr_detect``
     - Thresholding, two row buffers, 3 x 3 windows, classification,
       offsets, gain lookup, 8 waiting entries and six group slots,
       serialization of up to four vertices a cycle into a queue of 48
       words, vertex counts
   * - ``cbr_vqueue``
     - 512-entry FIFO in two ``cbr_queue_ram``, entries alternating by index
       parity, prefetched head register, which an entry pushed into an
       empty queue enters directly
   * - ``cbr_patch``
     - Vertex sequencer, patch library (four ``cbr_lib_ram``), ``LANES``
       lanes, alignment crossbar to the bank words
   * - ``cbr_lane``
     - One column of one patch row: horizontal shift, vertical shift and gain
       scaling
   * - ``cbr_mul``
     - Two-stage multiplier of a signed multiplicand by an unsigned
       multiplier, radix-4 Booth recoding
   * - ``cbr_tilebuf``
     - 16 ``cbr_tile_ram``, buffer states, port steering, read-modify-write
       with forwarding, drain sequencing and output header
   * - ``cbr_output``
     - Registered output handshake
   * - ``cbr_clock_gate``
     - Integrated clock gate with test enable
   * - ``cbr_sync``
     - Two-stage synchronizer
   * - ``cbr_tile_ram``, ``cbr_lib_ram``, ``cbr_queue_ram``
     - Macro wrappers; enables forced off while ``scan_en`` is high

12.2 Internal handshakes
------------------------

``rst`` is the internal synchronous reset, active high. ``port_close``, also
active high, comes from the synchronizer two cycles ahead of ``rst`` and
clears only the registers behind ``in_ready`` and ``out_valid``. The top level forms
each join of several consumers as a fire signal (``hdr_fire``, ``pix_fire``,
``lib_fire``), and a consumer takes an item only in a cycle in which its fire
signal is high. No ready signal depends on the valid signal of its own
handshake in the same cycle.

.. list-table:: Internal interfaces
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``hdr_valid``, ``hdr_fire``
     - input, detector and tile buffer
     - Tile header after its bias-map beat: ``hdr_variant``, ``hdr_x``,
       ``hdr_y``, ``hdr_bias`` and the tile's threshold, ``hdr_threshold``
       (section 15)
   * - ``pix_valid``, ``pix_fire``, ``pix_data``
     - input, detector and tile buffer
     - Pixel beats of the tile whose header came last, in beat order
   * - ``lib_valid``, ``lib_fire``
     - input, patch engine
     - One patch-load row pair: ``lib_patch``, ``lib_pair`` (k - 1),
       ``lib_data``. ``lib_fire`` needs ``tiles_idle``
   * - ``vq_push``, ``vq_entry``
     - detector, queue
     - One queue entry, taken when ``vq_ready`` is high
   * - ``cnt_valid``
     - detector, tile buffer
     - One-cycle pulse at the end of a tile's detection, in tile order, with
       ``cnt_applied`` and ``cnt_dropped``, in the cycle in which the tile's
       final queue entry is pushed
   * - ``head_valid``, ``head_entry``, ``pop``
     - queue, patch engine
     - Queue head; ``pop`` removes it and is high only while ``head_valid``
   * - ``grant[b]``
     - tile buffer, patch engine
     - Buffer b holds a fully filled tile that has not been released.
       ``buf_variant[3b+2:3b]`` is its process variant
   * - ``release_buf[b]``
     - patch engine, tile buffer
     - One-cycle pulse: every write to buffer b has been performed, and the
       engine will not touch it again until it is granted anew
   * - ``rmw_en[i]``, ``rmw_addr[7i+6:7i]``, ``rmw_buf``
     - patch engine, tile buffer
     - Read-modify-write of word ``rmw_addr`` of bank i = 4 x row bank +
       column bank, in buffer ``rmw_buf``
   * - ``rmw_delta[72i+71:72i]``
     - patch engine, tile buffer
     - Eight signed 9-bit pixel increments for that word, pixel j in bits
       [9j+8:9j], two cycles after its ``rmw_en``
   * - ``tiles_idle``
     - tile buffer, top
     - No buffer holds a tile whose header has been accepted and which has
       not been released
   * - ``beat_valid``, ``beat_ready``
     - tile buffer, output unit
     - Output beats (``beat_data``, ``beat_last``): each tile's header beat,
       then its 256 pixel beats

The patch engine follows each vertex through fixed stages, counted from the
cycle in which ``pop`` is high (cycle 0).

.. list-table:: Vertex pipeline, row pair k
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Head entry popped and registered
   * - 1 + k
     - Patch and tile addresses, clip masks
   * - 2 + k
     - Patch library read issued
   * - 3 + k
     - Patch rows captured beside the macros
   * - 4 + k to 5 + k
     - Horizontal shift multiply
   * - 6 + k to 7 + k
     - Vertical shift multiply
   * - 8 + k to 9 + k
     - Gain multiply and rounding; ``rmw_en``, ``rmw_addr`` and ``rmw_buf``
       from registers in cycle 9 + k
   * - 10 + k
     - Alignment crossbar; tile read issued from the bank's address register
   * - 11 + k
     - Tile data captured; ``rmw_delta`` from registers; forwarding select
   * - 12 + k
     - Saturating add in the bank
   * - 13 + k
     - Row pair k written

The engine pops at most one vertex every 8 cycles, and only from the buffer
that it expects next: buffer 0 after reset, then alternating at each tile.
It pops a tile's final entry (last vertex, or the marker of a tile with no
vertex) and then pulses ``release_buf`` in cycle 21 after a vertex's pop, or
in cycle 1 after a marker's pop. A read-modify-write sees every write issued
before it, including the three still in flight, because each bank forwards
from its own adder output when buffer, bank and word all match.

13. Speed grade: 1.6 GHz
========================

One RTL, one netlist, one layout and one GDS serve two speed grades. A part
is sorted by its grade at test, so the layout signs off at both. The
1.45 GHz grade is the one that sections 1 to 12 describe; the 1.6 GHz grade
differs only in the functional clock and what follows from it.

.. list-table:: Speed grades
   :header-rows: 1

   * - Item
     - 1.45 GHz grade
     - 1.6 GHz grade
   * - Sign-off configuration
     - ``signoff/cbr.toml`` (name ``cbr``)
     - ``signoff/cbr_1g6.toml`` (name ``cbr_1g6``)
   * - Design file
     - ``design.json``, ``period_ns`` 0.6896
     - ``design_1g6.json``, ``period_ns`` 0.625
   * - ``func`` constraints
     - ``constraints/cbr_func.sdc``, ``clk`` 689.6 ps
     - ``constraints/cbr_func_1g6.sdc``, ``clk`` 625.0 ps
   * - ``shift`` constraints
     - ``constraints/cbr_shift.sdc``, 5.0 ns
     - the same file
   * - Uncertainty, OCV
     - 20 ps setup, 8 ps hold; 5% on cells and nets, 10% on the SRAMs
     - the same
   * - ``in_*`` budget
     - 270 ps
     - 270 ps: the rasterizer's delays do not scale with the clock
   * - ``out_*`` budget
     - 300 ps
     - 300 ps: the comparator's delays do not scale with the clock
   * - Test pins in ``func``
     - 40% of the period (275.8 ps)
     - 276 ps, absolute, since the chip's test logic does not speed up
   * - Stated SRAM power (128x64, 256x128, 256x34)
     - 1.5, 3.0, 1.0 mW
     - 1.66, 3.32, 1.11 mW: the 1.45 GHz figures scaled by 1.6 / 1.45,
       rounded up
   * - Tile interval, pop to first write
     - at most 268 and 14 cycles
     - the same, in cycles
   * - Static drop, SLVT share
     - 3% per rail under the edge feed, 32% of the instances
     - the same
   * - Outline, pins, layers
     - die 445.50 x 89.10 um, pins of section 2, M1 to M7
     - the same

Hold, scan shift and the port budgets are absolute and do not change with
the grade. Since the functional period is shorter, each register-to-register
path has 64.6 ps less at the grade. The limits of the grade are locked in
``signoff/cbr_1g6.limits.toml``.

The layout stages close the 1.6 GHz grade's functional constraints, the
tighter of the two, and synthesis reads the 1.45 GHz grade's (the tool
notes give the reason: a netlist synthesized at 625 ps placed the detector
among the lanes and overflowed global routing). The routed stage is timed under each grade's
constraints apart, and the project's own route check reads each under keys
of its own (``flow_*`` at 1.45 GHz, ``flow_1g6_*`` at 1.6 GHz), so that a
miss at one grade is never read as a miss at the other.

The grade asks nothing of the RTL: the pipeline and its cycle bounds, the
outline, pins, macro places and grid are those of the 1.45 GHz grade. The
flow's steps to the grade, with the figures of each, are in the grade's run
record, "1.6 GHz grade: measurement and closure".


14. Spare cells
===============

The block carries spare gates and flops in its base layers, so
that a later functional change can reach silicon by remaking metal and via
masks alone. The spares are chosen from the floorplan alone: nothing in
their mix, places or connections anticipates a particular change. They are
added to the routed, repaired layout by a stage of their own, ``spares``,
which locks every existing instance, and the result is signed off at both
grades. Route-12, the taped-out layout, was made so from route-10.
Route-15, the layout of the design that this specification describes, is
made the same way. Route-11, the first layout of this plan, hung 81 spare
flops behind stage clock gates and is superseded (below).

14.1 Plan
---------

.. list-table:: Spare cell plan
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Plan
   * - Group
     - 18 LVT cells: 2 SDFHx1, 4 AOI22x1, 1 OAI22x1, 2 NAND2x1, 2 NOR2x1,
       4 INVx2, 1 XOR2x1, 1 BUFx4, 1 TIELOx1; 8.748 um of row, 2.362 um2.
       A group far from every register holds no flops (below): 16 cells,
       1.633 um2.
   * - Capacity
     - Within 30 um (Manhattan) of every point of the standard-cell area, the
       groups hold at least 8 AOI22, 8 inverters, 4 NAND2 and 4 NOR2, and at
       every such point with a design register within 20 um, at least 4 flops.
   * - Grid
     - 22 x 4 points, 20.005 x 22.005 um, a whole number of pitches across the
       core with the points at the pitches' centres; the 32 points inside a
       macro's keep-out are left out, 56 remain.
   * - Added groups
     - Where a point of the standard-cell area is still short, a group is
       added at the free point within reach of the first shortest point that
       lifts the most shortfall, where the free row length within 3 um holds
       two groups; the plan counts at 27 um so that legalization can spread a
       group. The added groups stand along the core's edges and in the
       channels between macros, where a point sees half of the reach or
       less; route-12 has 47.
   * - Count
     - Set by the capacity rule. The rows outside the keep-outs hold
       26,109 um2, which at one group per 400 um2 would give 65 groups.
       Route-12 has 103 groups, 1,834 cells (186 flops), 236.0 um2, one
       group per 253 um2 and 0.61 points of the core.
   * - Names
     - ``spare_<column>_<row>_<cell><n>`` at the top level. Column and row
       are those of the nearest node of a lattice at half the grid's pitch
       (the grid's points are its odd nodes); ``<cell>`` is ``sdf``, ``aoi``,
       ``oai``, ``nand``, ``nor``, ``inv``, ``xor``, ``buf`` or ``tie``, and
       ``<n>`` counts from 0 within the group.
   * - Inputs, outputs
     - Every gate input and each flop's D on the group's TIELOx1; outputs
       open. No spare gate or tie cell drives anything outside its group.
       Every spare is ``dont_touch``.
   * - Flops
     - The design's scan flop, SDFHx1, D tied low, SE on the scan enable net
       of its chain neighbour. Clock: the nearest register leaf net of the
       ungated branch whose nearest register lies within 20 um, else the
       nearest gated register leaf net within 20 um (a flop that legalization
       took beyond the reach, the nearest with room: at most 22.2 um); at
       most 3 spare flops on one leaf net, and no new tree buffer. Chain: it
       splits a link whose two flops both hang on its leaf net, else one
       whose first flop does, the link that it lengthens least.
   * - Runs
     - A spare flop behind a clock gate feeds only spare flops: the gated
       spares form runs, each ended by a spare flop on the ungated branch
       that feeds the design register. A tail of gated spares that would
       feed a design register joins the nearest run end within 45 um (at
       most 12 spares a run), its old link closing again; else its last
       spare becomes a run end on the nearest leaf net of the ungated branch
       within 70 um that drives no tree buffer and feeds clock gates (at
       most 6 spare flops a net) or registers (at most 3), never a macro's
       clock net. Delay cells
       (BUFx2) on the shift paths into every spare of a run and out of its
       end hold the hold slack.
   * - Placement
     - Each cell, widest first, in the free sites nearest to its group's
       point; every existing instance keeps its place, orientation and
       master.

The group mix differs from the first plan (3 INVx2) by one inverter: with
three, the rule's 8 inverters take three groups within reach of every point
where two serve for every other kind; with four, two groups meet every part
of the rule, so the added groups are fewer for one more cell a group.

The flops' clock rule departs from the first plan, which hung every spare
flop on the nearest leaf net of the ungated branch. Every register of the
patch lanes and the patch library is behind a stage clock gate: east of
about x = 290 um the ungated branch has two leaf nets, with one register each.
Hung on the nearest ungated leaf net, 39 spare flops fell on one net and the
shift paths through them missed hold by 65 ps; hung on gated leaf nets up to
184 um away, the flops' wires cost the 1.6 GHz grade up to 42 ps (the
stage's record, "Spare cells: the spares stage"). So a spare flop takes the
nearest register leaf net within 20 um, ungated first. A gated spare flop
captures only while its stage's clock gate is open, and always in scan
shift; a change that uses one for logic outside that stage must gate the
stage's enable to suit, or use an ungated spare. In functional mode a
spare flop's next state is 0 in every cycle that its clock runs; behind a
gate it holds its value while the gate is shut, which no register of the
RTL matches. On route-11, 56 gated spare flops fed a design register's
scan input, and sign-off's equivalence check left 55 of them undecided,
while every gated spare that fed only another spare was decided. Route-12
therefore gathers the gated spares into runs that end on the ungated
branch (row "Runs"): of the 186 spare flops, 116 are on the ungated branch
(105 on ungated register leaf nets within 20 um, 11 run ends on farther
ungated leaf nets, up to 67.3 um away) and 70 behind a gate, each feeding
only spare flops; 139 delay cells stand on 82 shift paths. Clocking every
spare flop from the ungated branch was tried and failed: within 20 um the
ungated leaf nets cannot hold the flops that the capacity rule asks for in
the lanes; farther ones need clock wires of up to 349 um; and moving all 56
tails' last flops onto the gates' input nets (up to 8 a net) delayed the
gates' clocks by up to 35 ps and broke hold by 42.6 ps (the stage's
record). A macro's clock net is not used: one run end on a library
macro's clock net took the hold of that macro's enable input from +7.7 ps to
+2.3 ps. Nor is a net that also drives tree buffers: three run ends on such
nets missed sign-off's clock slew limit (86.1 ps at TT against 60 ps). The groups
whose lattice node has no design register within 20 um hold no flops. In
route-12 these are the 10 groups 0_0, 1_1, 41_8, 42_0, 42_1, 42_2, 42_3,
42_4, 42_7 and 42_8, in the patch library's channels and the core's
south-west corner, where no register stands either, and the capacity
rule's flop part holds at every point with a register within 20 um (25,009
of the 26,109 points sampled).

14.2 Counts
-----------

The spares stand beside the function's figures and are excluded from them.
Each spare flop has its place in the chain tables of the hand-off set, and
the spare table gives every spare cell's place, and for a flop its clock
net, chain and position.

Route-15's netlist has 87,436 synthesized cells and 20,478 registers
(20,476 scan flops and 2 synchronizer stages). Its spares stage placed 110
groups (52 on the grid, 58 added for capacity), 1,964 cells with 204
spare flops, 66 of them behind a clock gate, and 138 delay cells on the
spares' shift paths, for 115,736 instances. Its scan chains hold 1,279 or
1,280 of the design's flops each and 1,280 to 1,313 flops in all.

The counts of route-12 are these. Its netlist has 72,605 synthesized cells
and 16,643 registers (16,641 scan flops and 2 synchronizer stages).
Route-10 has 95,920 instances, and route-12 97,893, of which 1,834 are
spares (186 SDFHx1, 412 AOI22x1, 103 OAI22x1, 206 NAND2x1, 206 NOR2x1,
412 INVx2, 103 XOR2x1, 103 BUFx4, 103 TIELOx1) and 139 delay cells on the
spares' shift paths. Its scan chains hold 1,040 or 1,041 of the design's
flops each and 0 to 29 spare flops, 1,040 to 1,069 flops in all.

14.3 Checks
-----------

The floorplan check (``make check-final``, in CI and ``make checks``) holds
the final layout to this plan: groups, cells and names; a group at every grid point;
the capacity rule at every point of the standard-cell area 1 um apart; no
floating input and no loaded output on a spare; every spare flop clocked
from the tree, on the scan enable and in a chain; every spare flop behind a
clock gate feeding only spare flops (through buffers); every instance of the
repaired layout that the spares stage read unmoved. ``make test-spares``
plants a floating input, a missing group, a spare flop cut out of its chain,
a spare flop that feeds a design register moved behind a clock gate, a
loaded spare output and a moved instance in copies of the final layout, and
the check fails on each.

Sign-off's equivalence check compares the final netlist with the
synthesized netlist, spare flops included: those on the ungated branch
have next state 0, and those behind gates reach no compared point in
functional mode. The project's own equivalence check (``make
check-equivalence``), which leaves registers free, compares the final
netlist with the RTL with the spares in place, and the spare check holds
every spare flop's D to its tie cell and its output to the next scan input
alone. The scan shift simulation (``make check-scan``) shifts through all
16 chains, spare flops and delay cells included; the four-state reset check
runs on the RTL, which the spares do not change; the layer check reads the
final GDS, spares included.


15. Threshold of a tile
=======================

A tile header may carry a threshold of its own, which takes the place of the
stream threshold T for that tile alone. Such a tile has the packet length,
output format and tile interval of any other tile, and its output header
does not report the threshold.

15.1 Rules
----------

A tile header with bit 5 set carries the tile's own threshold in bits
[15:8], and the tile is evaluated with it. The stream threshold T is set by
threshold packets alone, as in section 4.2. A tile with its own threshold
leaves T unchanged, and T applies to every later tile whose header has
bit 5 clear. Reset sets T to 128.

The table below gives the threshold with which a tile is evaluated.

.. list-table:: Threshold of a tile
   :header-rows: 1

   * - Tile header bit 5
     - Threshold
   * - 0
     - T
   * - 1
     - Bits [15:8] of the tile header

An own threshold of 0 puts every pixel inside, so that tile has no vertex
and leaves the block unchanged. The own threshold travels with the tile's
bias map into the detector, so a tile whose header is accepted while the
tile before it is still in the detector leaves that tile's threshold
unchanged, as the stream threshold does in section 4.2.

Bit 5 and bits [15:8] of the other packet types keep their own meaning.
Bits [15:8] of a threshold packet set T whatever bit 5 holds, bits [13:8]
of a patch load give the patch index, and the other bits of these headers
and every bit of a reserved packet's header are ignored.

15.2 Contract
-------------

Bit 5 of a tile header must be 0 unless the tile carries its own threshold,
because a tile header with bit 5 set is evaluated at whatever its bits
[15:8] hold. A stream that sets bit 5 of tile headers at random is not valid
input.

15.3 Implementation
-------------------

The own threshold is confined to ``cbr_input``. Its registers are listed
below.

.. list-table:: Registers of the own threshold
   :header-rows: 1

   * - Register
     - Width
     - Loaded
     - Function
   * - ``own_threshold``
     - 1
     - At every header beat, from bit 5
     - The tile carries its own threshold
   * - ``own_threshold_high``
     - 2
     - At every header beat, from bits [15:14]
     - Bits [7:6] of the own threshold

Bits [5:0] of the own threshold come from ``lib_patch``, which holds header
bits [13:8] of every packet. ``hdr_threshold`` (section 12.2) is the tile's
own threshold when ``own_threshold`` is set and T otherwise, and the
detector takes it at ``hdr_fire``. Tile headers never write the stream
threshold register.

The scripts and patches that make the same function as a metal-only change
of route-12 from its spare cells stay in ``eco/eco1/``, outside the build
and CI, and run at the commit tagged v1.5 (``d8ee9a1``).

16. Derivative: ``cbr_short``
=============================

The derivative chip places nine renderers where this chip has eight, in the
same width, so each renderer gets a slot 8/9 as long at the same height;
the gap between the rasterizer and the comparator is unchanged. The
derivative, level ``cbr_short``, is the design of sections 1 to 15 laid out
in that slot, from the same RTL as route-15. Its layout is short-10. A
statement of sections 1 to 15 holds for the derivative unless this section
says otherwise.

16.1 What differs
-----------------

.. list-table:: The derivative against the base
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Derivative ``cbr_short``
     - Base ``cbr`` (route-15)
   * - Outline
     - Given by the chip: exactly 396.000 x 89.100 um (35,283.6 um2), origin
       at (0, 0); 4.44:1. Core 390.582 x 88.020 um: 326 rows of 0.27 um with
       the base's 0.540 um margins north and south, 7,233 sites of
       0.054 um with 2.709 um margins west and east
     - 445.50 x 89.10 um (39,694 um2), section 9
   * - Requirement 5
     - Replaced by the slot: the outline is the chip's, and the utilization
       is measured and stated, not set
     - 5:1 strip at 62% starting utilization (section 9)
   * - Function
     - The base's RTL, bench and cases
     - Sections 1 to 15
   * - Speed grade
     - 1.45 GHz only; the 1.6 GHz grade of section 13 is not offered
     - 1.45 and 1.6 GHz
   * - Targets
     - Every target of requirement 6 and every other requirement unchanged:
       setup and hold with OCV and uncertainties, edges and port budgets,
       SLVT share, drop within 3% a rail at the stated macro power, layers,
       tile interval within 268 cycles, pop to write within 14 cycles
     - The same
   * - Top cell
     - ``cbr``: the derivative chip holds no base block; the hand-off's files
       are named ``cbr_short.*``
     - ``cbr``

The ports, packet formats, function, reset, clocks and modes, memories,
scan (16 chains), macros, layers and pins by edge (``in_*`` north above the
input unit and bank block, ``out_*`` south below the bank block, clock and
test on the west edge) are the base's.

16.2 Rows and sites
-------------------

The slot's 396.000 um is 7,233 sites of 0.054 um (390.582 um) and two side
margins of 2.709 um. The core's west edge is then 0.009 um off the site
grid counted from the die's corner, which the floorplan tool would close by
moving the rows east and losing a site; the floorplan stage makes the rows
again at the core's edge with all 7,233 sites, and moves every layer's
tracks east by the same 0.009 um, so that rows, cells and tracks stand to
each other as in the base. The derivative's DEF carries its own tracks.

16.3 Floorplan
--------------

The macros keep their widths: the patch library's four 16.72 um macros in
two facing pairs and the eight tile bank columns of 8.36 um. The 49.518 um
that the slot is shorter come out of the standard-cell regions; the
regions are a table in the derivative's settings
(``flow/short_settings.tcl``), planned from each region's cell density on
route-12's placement. The bank block is wider than the base's: the ``in_*``
pins stand over the input unit and the bank channels' north ends, since
the macros along the north edge are closed to pins, so the north input
capture logic fills those ends.

.. list-table:: Regions of the derivative (x from the core's west edge)
   :header-rows: 1

   * - x (um)
     - Region
     - Width against the base's (um)
   * - 0 to 11.67
     - Clock entry, reset synchronizer, scan ports
     - 11.67 (15.67)
   * - 11.67 to 65.67
     - Input unit, detector and row buffers, queue macros
     - 54.00 (67.92)
   * - 65.67 to 202.28
     - Tile bank block, four channels of 17.07 um (15.56)
     - 136.61 (130.61)
   * - 202.28 to 310.96
     - Lanes, multipliers and alignment crossbar
     - 108.68 (146.29)
   * - 310.96 to 390.58
     - Patch library
     - 79.62 (79.62)

The utilization is measured and stated, not set: route-12's cells over
34,379 um2 of core were expected to fill about 69% of it at placement and
73 to 74% routed, against route-12's own 61.5% and 66.0%. The measured
figures are in the README. The floorplan stage stops, as in the base, if
the placed cells would need more of the free core than the placement
density, which is 78% for the derivative: short-10's cells need 75.5% of
its free core.

16.4 Power grid
---------------

The grid's layers, M7 straps and feed are the base's (section 10): M7
straps of 0.576 um at a 3.6 um pitch, fed only at both ends on the north
and south die edges, here 108 pairs. The M5 straps stand at a 2.7 um pitch,
half the base's, over the standard-cell area; M6 keeps the base's straps,
so the bank buses keep their tracks. The derivative's feed file is
``signoff/cbr_short.feed.toml``, written by ``scripts/feed_points`` from
the base's and the derivative's settings. The drop limit and the macro
power are those of section 10.

16.5 Spare cells
----------------

The derivative takes the spare plan of section 14.1 with two differences:
groups added for capacity stand on a lattice of a quarter of the grid's
pitch (the names' column and row count on it, the grid's points being the
nodes at 2 + 4k), and where the free row length within 3 um holds one
group. The capacity rule, checked at points 1 um apart, sets the group
count; gated spare flops are gathered into runs that end on the ungated
branch. Section 14.2's counts are route-15's and route-12's, and the
derivative's are in the README.

16.6 Which statement holds for which layout
-------------------------------------------

- Sections 9 (outline and regions) and 10 (M5 pitch, the number of M7
  straps and the feed file) hold for route-15; 16.2 to 16.4 replace them
  for the derivative.
- Section 13 (1.6 GHz) holds for route-15 and not for the derivative.
- Section 14.2 gives route-15's and route-12's counts. In route-15 and
  short-10 the registers of section 15.3 are ordinary registers of the
  netlist, and every spare stays unused.
