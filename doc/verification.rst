=================================
CBR renderer: verification status
=================================

1. Testbench
============

The top-level testbench ``cbr_tb`` is written from the specification and
compares every output beat with the bit-exact reference model in ``model/``.
The model's generator (``model/gen_cases.py``) writes every stimulus and
expected output into ``tests/cases/``, its default output folder, and a
second generation into another folder gave the same files byte for byte.
The generator clears bit 5 of every tile header that does not carry an own
threshold, as the specification requires of the sender.

The bench drives only the ports. Sign-off runs it twelve times, once for
each entry below, which is the most that sign-off allows, and names each
run by its plusargs (``test=interval``), as this document does. A
thirteenth case, ``test=crowded`` (section 1.3), runs only in ``make
check-intervals``. Sign-off's bench item passed every run in the whole
sign-off runs of route-15 and short-10 (``r15-cbr``, ``r15-1g6``,
``short10b-signoff``).

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - Latency without and with one vertex, then 40 tiles of 32 vertices with
       both streams unstalled. Prints ``tile_cycles`` (262.89, longest
       267) and ``pop_to_write_cycles`` (13), and fails above 268 or 14
   * - ``test=stalls +seed=1``, ``+seed=2``
     - Random stalls on both streams, some longer than 100 cycles
   * - ``test=config``
     - Library reload and threshold change in mid-stream, reserved packets,
       arithmetic extremes. Then bit 5 set on a patch load, a threshold
       packet and a reserved packet
   * - ``test=counts``
     - Tiles of 0, 1, 32, 254, 255, 256, 300 and 2811 vertices, and tiles
       whose vertices stand in neighbouring windows
   * - ``test=reset``
     - Reset alone, cut during input, during a drain and during a threshold
       packet. Two directed cuts with both streams moving when ``rst_n``
       falls 3/8 and 4/8 into a cycle: one after the header and 100 pixel
       beats of a tile have left (R9, R11), and one where the last beat of a
       tile leaves at assertion edge 2, so that the tile is delivered whole.
       New tiles follow each cut
   * - ``test=reset_min``
     - Random start, then 16-cycle resets at input beat 100, during a drain
       and during a patch load, each with an access in the first cycle after
       release (R4). Then a reset at input beat 100 of a tile with its own
       threshold
   * - ``test=forward``
     - Overlapping vertices across a tile hand-over (R1). Then one corner of
       each class at two coverages of each edge, with one-tap patches (R32)
   * - ``test=bias``
     - Back-to-back tiles with new bias maps and thresholds, vertices on rows
       61 and 62 (R2). Then tile A (variant 0, 100 vertices), tile B
       (variant 5, 8 vertices), a threshold packet and tile C (variant 3,
       12 vertices at threshold 100), with distinct patches for each
       variant (R8). Then tiles with their own thresholds
   * - ``test=first``
     - One vertex with ``fy`` = 8 after reset, from a random start (R3)
   * - ``test=seams``
     - Lines over every border, corners near the borders, a configuration
       packet after a tile and a stream that ends (R5). Then 12 tiles cut
       from one 461 x 158-pixel stripe at a pitch of 111 columns and
       47 rows, with bias maps that agree where the tiles overlap (R10)
   * - ``test=interval``
     - Sustained tiles with vertices near the bottom, then near the top
       (R7). Then one unbroken stream of tiles whose vertices close with the
       last pixel beats (R33, section 1.3). Segment 4 holds four tiles with
       groups of 20 and 21 vertices followed by 47 single-vertex beats, which
       fill the detector's 8 entries and hold the pixels off. A copy of the
       RTL whose entries never report full (``take_entry`` stuck at 1 in
       ``entries_full_next``) fails it with an output mismatch at the
       header of tile 0 of segment 4

1.1 Reset rules at the ports
----------------------------

The bench counts rising edges from the first that samples ``rst_n`` low
(assertion) and from the first that samples it high again (release), as
the reset sequence of the specification does. It moves ``rst_n`` between
1/8 and 7/8 of a cycle after an edge, never inside a setup window, so it
holds every event to its exact edge and never uses the allowance of one
edge later. Every run applies the rules below.

.. list-table:: Reset rules of the bench
   :header-rows: 1

   * - Edges
     - Rule
   * - Power-up to assertion edge 2 of the first reset
     - ``in_ready`` and ``out_valid`` are not judged. Beats that move are
       dropped on the output side and offered again on the input side
   * - Assertion edges 0 to 2
     - An input beat that moves is lost with its packet, and the bench
       offers it again after the reset. An output beat that moves must be
       the next beat of the stream that the reset cuts. A tile whose
       ``out_last`` moves here is delivered and counted. The receiver drops
       a tile that is still partial
   * - Assertion edge 3 to release edge 4
     - ``in_ready`` and ``out_valid`` are low, so no beat moves
   * - Release edge 5
     - ``in_ready`` is high, since the input unit is empty after reset
   * - First output beat after a reset
     - Has the header's form, with ``out_last`` low and every unnamed bit
       zero, and equals the first expected header
   * - Every cycle
     - ``in_ready``, ``out_valid``, ``out_last`` and ``out_data`` hold
       from 1/16 of a cycle after each rising edge to 15/16, sampled every
       eighth of a cycle. A beat that waits for ``out_ready`` holds until
       it moves or the port closes at assertion edge 2

1.2 Directed cases
------------------

Each directed case runs on the current design, and each check that it adds
was seen to fail on a bad input. The bad designs were copies of the RTL in a
build folder, and the bad expectations were edited copies of the case files.

.. list-table:: Directed cases
   :header-rows: 1

   * - Case
     - Run
     - Checks
     - Seen to fail on
   * - Early header (R8)
     - ``test=bias``, segment 1
     - Each tile's pixels and header against the model. The header of C
       must move at least 200 cycles before A's header leaves, or the run
       fails as not reaching its case. It moved 557 cycles before, far more
       than the few cycles from a release to the tile's header, so A was
       still being patched
     - Run alone after a library load: tile variant written at header
       acceptance (A's header gave variant 3), tile position written the
       same way (A's header gave another x), and the engine's variant
       taken from the accepted header (A's pixel (0, 0) differed). Each of
       these also fails segment 0. Minimum gap raised to 1000 cycles in the
       control file
   * - Reset timing at the ports (R9)
     - ``test=reset``, the cuts that end segments 5 and 6
     - Both streams move at assertion edges 0, 1 and 2, the ports are closed
       from edge 3 to release edge 4, and the first input beat moves at
       release edge 5. The within-cycle check of every run
     - The former RTL, which gated the ports with ``rst_n``: outputs changed
       5/16 of a cycle after an edge. Ports closed straight from ``rst_n``:
       no transfer at assertion edge 1. Ports closed one edge late:
       ``in_ready`` high at assertion edge 3. Ports opened one edge late:
       ``in_ready`` low at release edge 5. Beat 513 of the cut stream
       changed in the expected output
   * - Tile overlap (R10)
     - Model test of a stripe, and ``test=seams``, segment 4
     - In the model, each tile's complete region, columns 8 to 118 and
       rows 8 to 54, equals the stripe rendered whole at a pitch of
       111 columns and 47 rows, and one column or row more on any side
       does not. At a pitch of 119 columns the 8 columns between complete
       regions differ from the stripe in both tiles at every seam. The
       generator asserts the same equality for the bench's 12 tiles, and
       the bench compares each tile with the model
     - The complete region widened by one column or row on any side, which
       the stripe test itself asserts to differ
   * - Reset during a drain (R11)
     - ``test=reset``, the cut that ends segment 5, and segment 6
     - The 104 beats of the cut tile that moved, 3 of them at assertion
       edges 0 to 2, are dropped. The first beat after the reset is a
       header, and each tile of segment 6 matches the model
     - Output entries left out of reset: the first beat after a reset was
       a stale pixel beat of the cut tile, first at an earlier cut of the
       same run
   * - Own thresholds on alternating tiles, and a threshold packet between
       two own-threshold tiles
     - ``test=bias``, segments 2 and 3
     - T = 150, then tiles with own thresholds 90, 200 and 164, each
       followed by a tile without one. Then own threshold 110, a threshold
       packet of 170, own threshold 230 and a tile without one. Each tile is
       drawn so that its vertex list at the threshold that applies differs
       from its list at every threshold that a wrong design could take, and
       the generator asserts it
     - An input unit that ignores bit 5: header of tile 0 of segment 2.
       An own threshold that also sets T: header of tile 1 of segment 2
   * - Own-threshold header taken while the tile before is in the detector
     - ``test=bias``, segment 4
     - T = 100. Tile A with 164 vertices on rows 61 and 62, then tile B
       with own threshold 200, then a tile without one. The header of B must
       move at least 1000 cycles before the header of A leaves. It moved
       1342 cycles before
     - Not seen to fail on its own (section 4)
   * - Own thresholds of 0 and 255
     - ``test=bias``, segment 5
     - T = 128, own threshold 0, own threshold 255, then a tile without one
     - An input unit that ignores bit 5, with segments 0 and 5 run alone:
       header of tile 0 of segment 5
   * - Bit 5 on the other packet types
     - ``test=config``, segment 3
     - A load of patch 20 whose bits [15:8] read 212, a threshold packet of
       90 and a reserved packet with bits [15:8] of 40, each with bit 5 set
       and each followed by a tile
     - Not seen to fail on its own (section 4)
   * - Reset in mid-tile with an own threshold
     - ``test=reset_min``, segments 5 and 6
     - T = 170, then a 16-cycle reset at input beat 100 of a tile with own
       threshold 60. The first tile after it has no own threshold and must be
       evaluated at 128, the second has own threshold 60
     - An input unit that ignores bit 5: header of tile 1 of segment 6
   * - Corner edges (R32)
     - ``test=forward``, segment 1
     - Threshold 8 and patches of one tap, p(7, 7) = -64. One corner of each
       of the eight classes, with one edge at coverage 32 and then 224 and
       the other at 128, 32 tiles in all. The generator asserts that the
       centre of each correction moves with the edge, toward x - 1 as the
       coverage rises when the inside lies east of the edge and toward
       x + 1 when it lies west, to within 1/8 pixel, and likewise in y
     - A patch engine that shifts by ``fx`` and ``fy`` for every class:
       pixel (59, 29) of tile 0 is 28 for 4, with segment 1 written as a
       case of its own. The whole run fails earlier, in segment 0
   * - Tile interval at the last rows (R33, R35)
     - ``test=interval``, segment 3, and ``test=crowded``, segments 1 to 3
     - The bench prints the mean, the longest interval and the intervals
       above 268 cycles of each measured segment, and fails on a mean above
       268. ``make check-intervals`` fails on any interval above 268
       (section 1.3)
     - The bench: a detector that holds the pixel beats while any beat
       waits, made from the detector before the vertex words, mean 272.29,
       ``BENCH FAIL``. ``make check-intervals``: one vertex a cycle
       (``intervals_one_pick.patch``) and the RTL before R35's repair
       (section 3)

1.3 Tile interval
-----------------

The bench notes the cycle of each output header in a segment measured for
the interval. It skips the segment's first tiles, as the control file gives,
and prints for each measured segment the mean interval, the longest single
interval and the number of intervals above 268 cycles. The figures of a run
are those of the last segment of each measure, so only the last
``MEASURE_INTERVAL`` segment of a run gives ``tile_cycles`` and
``tile_cycles_max``. The bench fails a run whose mean is above 268 cycles.
Sign-off takes ``tile_cycles_max`` of every run, and its goal holds the
largest, ``bench_max_tile_cycles_max``, to 268. ``make check-intervals``
(section 3) holds every interval of every measured segment of
``test=interval`` and ``test=crowded`` to 268.

Segment 3 of ``test=interval`` is one stream of 32 tiles with both streams
unstalled. It holds 8 tiles of each drawing below, in this order, with no
gap between them. The intervals that end at tiles 4 to 31 are measured,
including those where the drawing changes.

.. list-table:: Drawings of the interval stream
   :header-rows: 1

   * - Tiles
     - Drawing
     - Vertices in the detector's groups, by the pixel beat that closes them
   * - 0 to 7
     - 16 bars, 2 pixels wide on a 3-pixel pitch from column 33, from row
       61 to the bottom edge
     - 20 at beat 249, 12 at beat 250
   * - 8 to 15
     - The same bars from row 62
     - 20 at beat 253, 12 at beat 254
   * - 16 to 23
     - The same bars from column 79 and row 62
     - 11 at beat 254, 21 at beat 255
   * - 24 to 31
     - 8 bars from the top edge to row 58, then squares and rectangles on
       rows 59 to 62
     - 16 at beat 239, then one at each of beats 240 to 255

``test=crowded`` streams tiles whose groups crowd the last or the first
pixel beats, each with 32 vertices and both streams unstalled. Its drawings are listed below.

.. list-table:: Drawings of the crowded stream
   :header-rows: 1

   * - Drawing
     - Vertices in the detector's groups, by the pixel beat that closes them
   * - A: eight 2 x 2 squares on rows 1 and 2, from column 1 on a 3-pixel
       pitch
     - 16 at beat 8, 16 at beat 12
   * - B: eight 2 x 2 squares on rows 59 to 62, two in each quarter
     - 2 at each of beats 240 to 255
   * - Squares as in B at the start or the end of their windows, or at
       drawn columns
     - 2 at each of beats 240 to 255
   * - Bars hanging from the top edge, with a group of 16, 18 or 22
     - 16 at beat 247 and 2 at each of beats 248 to 255; 18 at beat 248
       and 2 at each of beats 249 to 255; 22 at beat 249 and 2 at each of
       beats 250 to 252, 254 and 255
   * - Bars from row 1 to the bottom edge
     - 22 at beat 9, 10 at beat 10
   * - Squares on rows 1 and 2 and on rows 2 and 3 in every quarter
     - 2 at each of beats 8 to 11, 4 at each of beats 12 to 15, 2 at each
       of beats 16 to 19

Its first segment loads the library, and the next three are measured, as
listed below.

.. list-table:: Segments of the crowded stream
   :header-rows: 1

   * - Segment
     - Tiles
     - Stream
   * - 1
     - 32
     - A and B in turn
   * - 2
     - 24
     - B alone
   * - 3
     - 24
     - Twice over: squares at the start and at the end of their windows,
       bars from row 1, drawn squares, the group of 16, squares on rows 1
       to 3, drawn squares, the group of 18, A, drawn squares, the group of
       22, bars from row 1. Each pair of tiles that crowd the last beats is
       followed by one that crowds the first rows

Segment 4 is not measured. Its first tile holds 340 vertices: 84 squares
of 2 x 2 pixels on rows 1 and 2 and rows 4 and 5 at a 3-pixel pitch, and
one square on rows 61 and 62 at column 110, whose lower two vertices lie in
the windows of the tile's last pixel beat. The detector applies 255
vertices and drops 85, so the tile's last group arrives past the cap and
must be dropped before the tile's closing word is written. A tile of 32
vertices follows, with groups of two in each of the last 16 pixel beats.
The bench compares both output headers, with their applied and dropped
counts, against the model.

The measured segments of the current RTL give the figures below, in the
bench runs and in ``make check-intervals``. No interval of these segments
is above 268 cycles.

.. list-table:: Measured intervals
   :header-rows: 1

   * - Run, segment
     - Tiles measured
     - Mean (cycles)
     - Longest (cycles)
   * - ``test=workload``, 2
     - 4 to 39
     - 262.89
     - 267
   * - ``test=interval``, 1
     - 3 to 17
     - 263.00
     - 267
   * - ``test=interval``, 2
     - 3 to 17
     - 263.00
     - 267
   * - ``test=interval``, 3
     - 3 to 31
     - 263.14
     - 268
   * - ``test=crowded``, 1
     - 3 to 31
     - 263.00
     - 267
   * - ``test=crowded``, 2
     - 3 to 23
     - 263.00
     - 267
   * - ``test=crowded``, 3
     - 3 to 23
     - 263.00
     - 267

A monitor bound to the ports printed each interval in runs of
``test=interval`` and ``test=crowded`` outside the make targets. In segment
3 of ``test=interval`` the first two drawings alternate 259 and 267
cycles, the third 259 and 268, and the fourth 267 and 259. Every measured
segment of ``test=crowded`` alternates 259 and 267. A monitor bound to the
detector in the same runs found the pixel input held in no cycle of
``test=crowded`` or of segments 1 to 3 of ``test=interval``, and at most 4
entries, 4 slots and 37 vertex words in use in ``test=crowded``.

1.4 Sizes of the detector's queues
----------------------------------

The detector's sizes (specification, section 5) are derived by
``model/detector_queues.py``, which ``make check-queues`` runs. The script
models the active group, the entries, the group slots and the vertex words
at the level of vertices per pixel beat, with the RTL's full flags, its
rule for rows 0 and 1 and its four vertices a cycle. It searches every
stream of two tiles of up to 32 vertices each, any beat carrying up to 32
vertices and each tile ending on a beat of the search's choice, and fails
at the first stream that holds the input. The output of the vertex words is
taken as never held, because the vertex queue behind it holds several
tiles. With the design's sizes the search visited 2,058,824 states in about
20 s and never held the input.

The table below gives the searches run with one size changed at a time.

.. list-table:: Searches of the detector's queues
   :header-rows: 1

   * - Sizes
     - Result
   * - Design: 4 vertices a cycle, 6 slots, 8 entries, 48 words
     - Never held; at most 5 slots, 6 entries and 47 words in use
   * - 5 slots
     - Held after beats of 32, 0 (eight times), 22, 2, 2, 2, 2, 2 and 0
       vertices
   * - 7 entries
     - Never held; at most 5 slots, 6 entries and 47 words in use
   * - 6 entries
     - Held
   * - 3 vertices a cycle
     - Held
   * - 44, 43 or 42 words
     - Never held; at most 5 slots, 7 or 8 entries and 41 to 43 words in
       use
   * - 41 words
     - Held

With the other sizes as designed, four vertices a cycle and six slots are
the least that hold no stream, and the design keeps one entry and six
words above the least. The model is an abstraction of the RTL written by
hand, and no tool relates the two. Its agreement with the RTL rests on the
bench cases of section 1.3. In ``test=crowded`` the RTL stayed within the
model's figures.

2. Coverage and mutants
=======================

The figures below are from the whole sign-off run ``r15-cbr`` on route-15.
Every item passed, the lock among them, and every goal passed, the goal on
the longest interval of any run at 268 cycles.

.. list-table:: Coverage and mutant results
   :header-rows: 1

   * - Measure
     - Result
     - Run
   * - Lines
     - 816 of 818 (99.76%)
     - ``r15-cbr``
   * - Branches
     - 294 of 296 (99.32%)
     - ``r15-cbr``
   * - Mutants over all modules
     - 28 of 30 caught
     - ``r15-cbr``
   * - Mutants in control logic
     - 17 of 20 caught
     - ``r15-cbr``

The two lines and their two branches that no sign-off run reaches are the
active group's clearing on a drop when the group is the tile's last
(``cbr_detect``): only a tile past the 255-vertex cap whose last pixel beat
holds vertices reaches them, and only segment 4 of ``test=crowded``
(section 1.3), which sign-off does not run, has one. The five survivors lie
in the places below.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Place
     - Mutant
     - Why the sign-off bench misses it
     - Evidence
   * - Queue full flag
     - Full at 513 entries instead of 512 (7)
     - The queue holds entries only of tiles that have not been released,
       at most two tiles of at most 255 entries, so it never holds more
       than 510
     - ``queue_count_bound`` and ``queue_never_full`` hold in every run,
       and the hand-written form passes all 12 runs. No proof
   * - Tile buffer drain enables
     - Bank 6 of buffer 1 read on row-0 drain beats (108)
     - An extra read changes the macro output only in a cycle in which
       nothing captures it
     - ``capture_after_read`` and ``read_then_capture`` hold in every run
       and are proved on ``cbr_tilebuf``. With the hand-written form,
       ``read_then_capture`` fails at macro 14 in 11 of the 12 runs
   * - Detector, beat to the active group
     - A kept beat never goes straight to the active group (19)
     - It costs the beat's vertices one cycle, and only the longest
       interval shows it, which the bench does not judge
     - ``make test-intervals``: 269 cycles in segment 3 of
       ``test=interval`` (``tests/cases/mutant_take_incoming_off.patch``)
   * - Detector, dropped last group
     - The last group of a tile past the cap is not cleared (95)
     - No sign-off run has such a tile
     - ``make test-intervals``: no transfer for 4,000 cycles in segment 4
       of ``test=crowded`` (``tests/cases/mutant_drop_keeps_mask.patch``)
   * - Detector, one-vertex test
     - A beat whose one vertex lies in windows 0 to 7 or 16 to 31 taken as
       a group (94)
     - The vertex waits in a group slot instead of an entry and leaves the
       same way, so no output changes. The slots can then hold the input
       for at most a cycle a tile, and only where a tile has 26 vertices in
       two beats followed by six single vertices, whose intervals stay at
       268 or less (a search over the queue model and bench runs of such
       streams). Listed as a miss
     - ``tests/cases/mutant_single_any4.patch`` passes
       ``make check-intervals``, as does the similar
       ``tests/cases/mutant_single_two4.patch``

The hand-written forms of the first two were applied to a copy of the RTL
and run with the property files bound in, by ``scripts/check_assertions
--patch``, on route-14's RTL; the units they change are unchanged since.

The sign-off mutant check runs only the sign-off bench, which cannot hold
the properties (section 2.1), so it still lists these survivors.

2.1 Unit properties
-------------------

One property file a unit in ``tb/formal/`` is bound into that unit. The
sign-off design check refuses a bench that reaches inside the design.
``make check-assertions`` therefore runs the twelve bench runs in the
simulator with the files of ``tb/cbr_tb.f``, ``make check-scan-assertions``
runs the scan bench of section 2.2 with the same files, and ``make proofs``
proves the input unit and tile buffer files by k-induction with
SymbiYosys. An assertion that fires fails its run. ``make properties``
runs all three with ``make check-intervals`` and ``make check-queues``
(section 3), and CI runs it.

The design starts from zeros in these runs, as in the sign-off simulator,
and ``test=first`` starts unknown in four states, where the sign-off bench
asks for a random start. The proofs read copies of the RTL without its own
concurrent assertions, whose forms the proof's reader refuses. The tile
buffer proof replaces the macros by free read data and the clock gates by
the ungated clock, and assumes the three neighbour rules of the table,
which the bench runs assert. The assertions of the RTL and of the tile
buffer's property file stand aside from the cycle in which ``scan_en``
rises until the next reset (specification, section 11).

.. list-table:: Unit properties
   :header-rows: 1

   * - Assertion
     - Unit
     - Rule, checked from the first reset on
     - Proof
   * - ``parser_state_known``
     - ``cbr_input``
     - The parser state is one of its five codes
     - k-induction
   * - ``parser_count_clear``
     - ``cbr_input``
     - The beat count is zero in the bias and discard states
     - k-induction
   * - ``queue_count_bound``
     - ``cbr_vqueue``
     - At most 510 entries
     - none
   * - ``queue_never_full``
     - ``cbr_vqueue``
     - The full flag never rises
     - none
   * - ``capture_after_read``
     - ``cbr_tilebuf``
     - Each capture of a tile macro by the read-modify-write or the drain
       follows a read of that macro in the cycle before
     - k-induction
   * - ``read_then_capture``
     - ``cbr_tilebuf``
     - Each read of a tile macro is captured in the next cycle
     - k-induction
   * - ``read_written_word``
     - ``cbr_tilebuf``
     - Each word read has been written since power-up
     - none
   * - ``fill_when_ready``, ``engine_reads_granted``,
       ``engine_releases_granted``
     - ``cbr_tilebuf``
     - Pixel beats are taken only with ``pix_ready``, and the engine reads
       and releases only granted buffers
     - assumed

``make check-assertions`` passed 12 of 12 runs in 2.9 s on the current
RTL, and ``make proofs`` proved both units in 1.7 s. Every assertion was
seen to fail on a patched copy of the RTL, and ``make test-properties`` passed, which it does
only when each patch in ``tests/cases/`` fails with its expected message.
The count kept at a header and the extra row-1 drain reads also make their
proofs fail.

.. list-table:: Bad inputs of the unit properties
   :header-rows: 1

   * - Patch
     - Change
     - Fails
   * - ``props_parser_count_kept``
     - The count is not cleared at a header
     - ``parser_count_clear``, run and proof
   * - ``props_parser_state_unused``
     - The bias beat leads to state code 5
     - ``parser_state_known``
   * - ``props_queue_count_doubled``
     - Each push counts twice
     - ``queue_count_bound``, ``queue_never_full``
   * - ``props_drain_extra_read``
     - The row-1 banks are read on every drain beat
     - ``read_then_capture``, run and proof
   * - ``props_drain_read_missing``
     - Bank 0 of buffer 0 is never read for the drain
     - ``capture_after_read``
   * - ``props_fill_skips_word``
     - The first fill beat of every tile is not written
     - ``read_written_word``
   * - ``props_fill_ignores_ready``
     - Pixel beats are taken without the tile buffer's ready
     - ``fill_when_ready``
   * - ``props_release_other_buffer``
     - A marker releases the other buffer
     - ``engine_releases_granted``, ``engine_reads_granted``
   * - ``props_scan_checks_on``
     - The tile buffer's read-modify-write assertion is left on in shift
     - The scan bench (``make check-scan-assertions``)

2.2 Unit benches
----------------

The unit benches in ``tb/unit/`` drive one unit or a few, and each prints a
``PASS`` line. The scan bench runs as ``make check-scan-assertions``. The
other four have no make target and were run in the simulator with the RTL's
file list, the macro models and the bench. Each was seen to fail on the bad
input in the table. On the current RTL the scan bench passed, and
``vqueue_tb``, ``patch_tb`` and ``tilebuf_tb`` passed with seed 1.
``detect_tb`` compiles against the current detector (Verilator 5.046
``--lint-only`` gives width warnings on its reads of ``entry_count`` and
``slot_count`` and no error) but fails two of its checks, with seeds 1, 2
and 3. Both expect the former detector's behaviour: a group of 16
followed by singles must leave at least 12 entries waiting, where the
current detector uses at most 3 ("singles of group then singles did not
wait in the entry queue"), and a beat of rows 0 and 1 must meet a full
set of slots, where the entries now fill first ("no beat of rows 0 and 1
met a full set of slots"). Its other checks passed.

.. list-table:: Unit benches
   :header-rows: 1

   * - Bench
     - Checks
     - Seen to fail on
   * - ``vqueue_tb``
     - ``cbr_vqueue`` against a reference FIFO at mixed rates, a fill to
       512 entries, a drain and a reset with entries in flight. The head
       and ``push_ready`` in every cycle, and an entry pushed into an empty
       queue, whose head is then free, at the head in the next cycle. With
       seeds 1, 2 and 3 it passed with 3,584 to 3,645 such pushes. Fails
       when no push meets a read on the same macro or no push finds the
       queue empty
     - A queue without the bypass of its head register, whose head comes
       four cycles after the push: "entry pushed into an empty queue in
       cycle 9 is not at the head", with each seed
   * - ``detect_tb``
     - Input unit, detector and queue against a vertex model, and each
       waiting beat as it leaves against the beat stored, in order. A group
       of 16 followed by singles must never hold the pixels off, with its
       singles in the entry queue and at most one slot in use. Groups of 20
       and 21 followed by 47 singles must fill the entry queue and hold the
       pixels off, with the slots never full. Nothing is stored into a full
       queue or full slots, and beats of rows 0 and 1 must be taken with the
       slots full and with the queue full. With seeds 1, 2 and 3 it
       passed on the detector with 24 entries and one vertex a cycle, with
       96 cycles of a full queue over 6 tiles
     - The detector before the 24 entries, with the checks of internal
       names left out of a copy of the bench: "detector held the pixels
       off in group then singles", with each seed. Single vertices stored
       in slots: "left as the wrong kind", and each check of the two
       sections. A slot taken by every beat: "waiting group of row 1
       quarter 3 differs". Full flag at 25 entries: "beat stored with the entry queue full". Rows 0 and 1
       refused when the queue is full: "beat 0 of rows 0 and 1 held off by
       the detector". A waiting vertex stored with the beat's row: "waiting
       vertex of row 1 quarter 2 differs". One stored with the middle
       region's gain: "entry 0285b435f, expected 0be5b435f"
   * - ``patch_tb``
     - Patch engine against the model, with exhaustive sweeps of every
       operand pair at the five multiplier widths
     - A patch engine that shifts by ``fx`` and ``fy`` for every class:
       wrong ``rmw_delta`` from cycle 1552
   * - ``tilebuf_tb``
     - Tile buffer fill, read-modify-write and drain
     - Not run on a bad input
   * - ``scan_assert_tb``
     - Segment 0 of ``test=stalls`` after power-up. Then the same stream
       after a reset, with ``scan_en`` raised for 32 cycles halfway through
       it, 8 free cycles and a 16-cycle reset, then the whole stream again
       against the expected output, with the property files bound in. The
       flags that let the assertions stand aside must clear at the reset.
       It checked 3,691 output beats in 8,667 cycles
     - The tile buffer property file without the stand-aside, through
       ``SCAN_BENCH_LIST``: ``engine_reads_granted`` fired

The reference model's own tests (``python3 model/test_cbr_model.py``)
passed, 19 of 19.

3. Own checks
=============

The project's own checks and their bad inputs are listed in the checks
document. The scan shift, four-state reset, SLVT share and equivalence runs
on the placed design are recorded there.

Two checks of the tile interval run in ``make properties``, and their bad
inputs in ``make tests``, which passes only when each fails. They are
listed below.

.. list-table:: Checks of the tile interval
   :header-rows: 1

   * - Check
     - Fails on
     - Bad input and result
   * - ``make check-intervals`` (``scripts/check_intervals``)
     - Any interval above 268 cycles in a measured segment of
       ``test=crowded`` or ``test=interval``, a run without ``BENCH PASS``,
       a crash, a time-out, a segment line that does not parse, and a
       number of interval lines other than the measured segments of the
       case's control file
     - ``make test-intervals``: a copy of the RTL with
       ``tests/cases/intervals_one_pick.patch``, which hands on one vertex
       a cycle. Longest intervals of 271, 268 and 274 cycles in segments 1
       to 3 of ``test=crowded`` (14 and 7 above 268 in segments 1 and 3),
       and 275 in segment 3 of ``test=interval`` (one above). The RTL
       before R35's repair gave the same figures on ``test=crowded``.
       ``tests/cases/mutant_take_incoming_off.patch``, a detector that never
       takes a beat straight to the active group: 269 in segment 3 of
       ``test=interval`` (four above). ``tests/cases/mutant_drop_keeps_mask.patch``,
       a detector that never clears a dropped last group: no transfer for
       4,000 cycles in segment 4 of ``test=crowded``
   * - ``make check-queues`` (``model/detector_queues.py``)
     - A stream of two tiles of up to 32 vertices that holds the input
       (section 1.4)
     - ``make test-queues``: the search with 5 slots, which finds a held
       input

The four-state reset bench follows the reset sequence of the specification.
It leaves ``in_ready`` and ``out_valid`` unjudged up to assertion edge 2 of
the power-up reset, requires them low after that edge and after release
edges 0 to 3, and requires ``in_ready`` high after release edge 4. The reset
check passed with it on the RTL for seeds 1, 2 and 3. It failed with the
ports closed one edge late (``in_ready`` and ``out_valid`` unknown after
assertion edge 2) and opened one edge late (``in_ready`` low after release
edge 4), and it still fails on its listed bad input.

4. Known weaknesses
===================

- The third drawing of the interval stream, bars with 11 and 21 vertices
  in the last two beats, leaves intervals of exactly 268 cycles, with no
  margin to the limit.
- The bench judges only the mean of the last segment of each measure in a
  run, and sign-off's goal only the longest interval of each run's last
  ``MEASURE_INTERVAL`` segment. ``test=crowded`` is not among sign-off's
  runs, since sign-off allows twelve, so only ``make check-intervals``
  holds it and the other measured segments to 268 cycles. The RTL before
  R35's repair passed the bench on ``test=crowded`` with means of 265.00,
  265.00 and 266.00 cycles and longest intervals of 271, 268 and 274.
- The sizes of the detector's queues rest on a model written by hand
  (section 1.4), which takes the output of the vertex words as never held.
  Nothing but the bench cases ties it to the RTL.
- The detector's full flags assume at least two slots and two entries,
  because they count a kept beat as stored even when it goes straight to
  the active group.
- The interval and crowded streams hold a few drawings in fixed orders.
  Other streams were not run on the current RTL, and the model's search
  covers them only at the level of vertices per beat.
- The latency of a tile whose one vertex lies in row 62 at column 95 or
  more (specification, section 5) is reached by no bench case. A probe
  case outside the make targets gave 7 cycles for an empty tile and 28
  for a vertex at (95, 62) or (126, 62), against 27 at (94, 62), and a
  monitor on the detector showed the vertex pushed three cycles after the
  last pixel beat, against two for the marker of the empty tile.
- The scan check cannot see a reordering inside one chain that keeps its
  length and both ends.
- A vertex pair in windows 0 and 1 of a detector group, as the last pair,
  is reached in ``test=crowded``, segment 3 (squares at the start of their
  windows), and in none of sign-off's runs.
- The pop-to-write figure is inferred from port latencies as the
  specification defines it. An assertion in the patch engine checks the
  internal stage timing on every vertex.
- The bench never moves ``rst_n`` inside a setup window, and RTL simulation
  cannot show metastability. The allowance of one edge later in the reset
  sequence is not exercised, and the timing of ``rst_n`` is left to
  sign-off timing.
- The directed resets require both streams to move at assertion edges 0 to
  2. The specification also allows ``in_ready`` to be low there for flow
  control, so a design that stalls its input at that moment would fail
  these two cuts without breaking the specification. The stimulus keeps the
  input unit free at both cuts.
- The within-cycle check samples every eighth of a cycle. A sample follows
  every change of ``rst_n``, but a pulse shorter than an eighth of a cycle
  from another cause would be missed.
- The bench cannot see the patch phase, so the early-header case is shown
  by the gap between C's header and A's output header, not by the engine's
  state.
- The stripe tiles of ``test=seams`` are compared with the model tile by
  tile. The equality of their complete regions with the whole stripe is
  asserted in the generator and the model test, for one variant at
  threshold 128. The gain cells of the stripe rely on the pitch plus one
  being a multiple of 16, which holds for 111 and 47.
- ``test=reset_min`` reaches its random start state through 400 cycles of
  random traffic with ``rst_n`` high from power-up, outside the power-up
  rule of the specification. The bench judges nothing before the first
  reset and treats that reset as the power-up reset.
- The unit properties run in the project's own simulator runs and proofs,
  not in the sign-off bench, whose design check refuses a bench that reaches
  inside the design. The sign-off mutant check therefore still counts the
  survivors of section 2 that only the properties or the own checks catch.
- The queue bound of 510 entries rests on the bench runs and on the
  reasoning of section 2. No proof was made, because it depends on the
  detector, the tile buffer and the patch engine together.
- ``read_written_word`` has no proof. A PDR run that followed one word of
  one macro, chosen through a free input before the first reset, timed out
  after 40 minutes at depth 260, which is no verdict. Earlier set-ups ended
  with counterexamples at steps 259 and 261, but in the model of the last of
  them the reader had turned the chosen word into an unknown value, so they
  are not counted either.
- ``test=reset_min`` from a four-state or a random two-state start fails
  the RTL's own concurrent assertions in ``cbr_patch`` and ``cbr_tilebuf``
  during its traffic before the first reset, when ``rst`` is already low but
  the state is not yet reset. The sign-off simulator starts from zeros,
  where they pass, and so do the property runs.
- The scan bench reads internal names (``shifted`` of the tile buffer and
  the patch engine, and ``started`` of the tile buffer's property file),
  and ``vqueue_tb`` and ``detect_tb`` read internal signals of the units
  they drive. A change of these names breaks the benches, and the sign-off
  bench could not hold them.
- The scan bench shifts once, for 32 cycles, in one stream. Only the
  assertions across the shift are checked there, not the scan chains.
- ``vqueue_tb``, ``detect_tb``, ``patch_tb`` and ``tilebuf_tb`` have no make
  target and do not run in CI. ``tilebuf_tb`` was not run on a bad input.
  ``detect_tb`` fails two of its checks on the current detector, whose
  expectations are the former detector's (section 2.2).
- The header of B in ``test=bias``, segment 4, is held at the ports by the
  gap between B's header and A's output header alone, and no bad RTL was
  tried that fails this case alone.
- ``test=config``, segment 3, was not seen to fail on its own. An input unit
  that ignores a threshold packet with bit 5 set fails in ``test=stalls``,
  whose threshold packets set bit 5 at random, and in segment 0 of
  ``test=config``, before segment 3 is reached.
