=================================
CBR renderer: verification status
=================================

1. Testbench
============

The top-level testbench ``cbr_tb`` is written from the specification and
compares every output beat with the bit-exact reference model in ``model/``.
The model's generator writes every stimulus and expected output into
``tests/cases/``. The bench drives only the ports and runs twelve times, once
for each entry below, which is the most that sign-off allows. The figures
are from the sign-off bench check on the RTL, and the twelve runs took
8.8 s of simulation together in the run ``v-default`` of section 2.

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
       arithmetic extremes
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
       release (R4)
   * - ``test=forward``
     - Overlapping vertices across a tile hand-over (R1)
   * - ``test=bias``
     - Back-to-back tiles with new bias maps and thresholds, vertices on rows
       61 and 62 (R2). Then tile A (variant 0, 100 vertices), tile B
       (variant 5, 8 vertices), a threshold packet and tile C (variant 3,
       12 vertices at threshold 100), with distinct patches for each
       variant (R8)
   * - ``test=first``
     - One vertex with ``fy`` = 8 after reset, from a random start (R3)
   * - ``test=seams``
     - Lines over every border, corners near the borders, a configuration
       packet after a tile and a stream that ends (R5). Then 12 tiles cut
       from one 461 x 158-pixel stripe at a pitch of 111 columns and
       47 rows, with bias maps that agree where the tiles overlap (R10)
   * - ``test=interval``
     - Sustained tiles with vertices near the bottom, then near the top (R7)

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

2. Coverage and mutants
=======================

The figures below are from two sign-off runs on the RTL with the unsigned
lane multipliers, with the bench and cases described above. Run
``v-default`` is ``signoff run signoff/cbr.toml --only
lock,design,bench,coverage,mutants -j 4``, and run ``v-seed2`` is the same
command with ``--seed 2``. In both runs the lock item had no locked copy to
compare with and was not applicable, and every other item passed. The bench
figures of section 1 are the same in both runs.

.. list-table:: Coverage and mutant results
   :header-rows: 1

   * - Measure
     - Result
     - Run
   * - Lines
     - 672 of 672 (100%)
     - ``v-default``, ``v-seed2``
   * - Branches
     - 229 of 229 (100%)
     - ``v-default``, ``v-seed2``
   * - Mutants over all modules, default draw
     - 29 of 30 caught, one more proved equal
     - ``v-default``
   * - Mutants in control logic, default draw
     - 18 of 20 caught
     - ``v-default``
   * - Mutants over all modules, seed 2
     - 30 of 30 caught, one more proved equal
     - ``v-seed2``
   * - Mutants in control logic, seed 2
     - 18 of 20 caught
     - ``v-seed2``

No branch arm is left uncovered. The arm that was left out before, taken in
``cbr_mul`` when the top Booth digit is negative, was logic with no
function, because every multiplier of the lanes (``fx``, ``fy`` and the
gain) is unsigned. It was removed with the unsigned recoding, and the
branch count fell from 231 to 229. The unit bench ``tb/unit/patch_tb.sv``
passes in the simulator with the unsigned multiplier, including its
exhaustive sweeps of every operand pair at the five multiplier widths
(9 x 4 into 12 and into 14 bits, 13 x 4, 16 x 8 and 8 x 8).

The survivors lie in the four places below, three in the default draw and
two in the seed-2 draw. They change no port in any run that the
specification allows, so no test can kill them. Each is answered by a
property of section 2.1 that holds in every bench run.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Place
     - Mutant
     - Why no port shows it
     - Evidence
   * - Queue full flag
     - Full at 513 entries instead of 512 (6, default draw)
     - The queue holds entries only of tiles that have not been released,
       at most two tiles of at most 255 entries, so it never holds more
       than 510
     - ``queue_count_bound`` and ``queue_never_full`` hold in every run.
       The largest count seen was 474, in ``test=counts``, in a probe of
       the property runs that printed each new peak. No proof
   * - Input parser beat count
     - Count cleared in states where the parser holds it (106, default
       draw)
     - The count is already zero in the bias and discard states
     - ``parser_state_known`` and ``parser_count_clear`` hold in every run
       and are proved on ``cbr_input``
   * - Tile buffer drain enables
     - Bank 6 of buffer 1 read on row-0 drain beats (103, default draw).
       Bank 0 of buffer 0 read while buffer 1 drains (108, seed 2)
     - An extra read changes the macro output only in a cycle in which
       nothing captures it, and the engine's address wins when both read
     - ``capture_after_read`` and ``read_then_capture`` hold in every run
       and are proved on ``cbr_tilebuf``. With either mutant applied to a
       copy of the RTL, ``read_then_capture`` fails at macro 14 or
       macro 0 in 11 of the 12 runs. Only ``test=first``, whose one tile
       never reaches buffer 1, passes
   * - Tile buffer write enable stuck on
     - The last word written is written again with the same data (94,
       seed 2)
     - Before the first write after power-up the mutant writes an unknown
       word, and every word is written before it is read
     - ``read_written_word`` holds in every run. With the write enable of
       all 16 macro wrappers stuck on in a copy of the RTL, every run
       passes. No proof

The sign-off mutant check runs only the sign-off bench, which cannot hold
the properties (section 2.1), so it still lists these survivors. Mutants 103
and 108 are caught by the property runs. A hand-written form of each of
the other three passes every property run, as its rule predicts.

2.1 Unit properties
-------------------

One property file a unit in ``tb/formal/`` is bound into that unit. The
sign-off design check refuses a bench that reaches inside the design, and a
trial sign-off run with the files added to the bench failed its
``bench/inside`` item. ``make check-assertions`` therefore runs the twelve
bench runs in the simulator with the files of ``tb/cbr_tb.f``, and ``make
proofs`` proves the input unit and tile buffer files by k-induction with
SymbiYosys. An assertion that fires fails its run. CI runs both as ``make
properties``.

The design starts from zeros in these runs, as in the sign-off simulator,
and ``test=first`` starts unknown in four states, where the sign-off bench
asks for a random start. The proofs read copies of the RTL without its own
concurrent assertions, whose forms the proof's reader refuses. The tile
buffer proof replaces the macros by free read data and the clock gates by
the ungated clock, and assumes the three neighbour rules of the table,
which the bench runs assert.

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

``make check-assertions`` passed 12 of 12 runs in about 17 s, and ``make
proofs`` proved both units in about 5 s. Every assertion was seen to fail
on a patched copy of the RTL, and ``make test-properties`` passes only when
each patch in ``tests/cases/`` fails with its expected message. The count
kept at a header and the extra row-1 drain reads also make their proofs
fail, with a counterexample at step 14 for the input unit.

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

3. Own checks
=============

The project's own checks and their bad inputs are listed in the checks
document. The scan shift, four-state reset, SLVT share and equivalence runs
on the placed design are recorded there.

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

- The scan check cannot see a reordering inside one chain that keeps its
  length and both ends.
- A vertex pair in windows 0 and 1 of a detector group, as the last pair, is
  not reached by any test.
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
  five survivors of section 2.
- The queue bound of 510 entries rests on the bench runs and on the
  reasoning of section 2. No proof was made, because it depends on the
  detector, the tile buffer and the patch engine together.
- ``read_written_word`` has no proof. A PDR run that followed one word of
  one macro, chosen through a free input before the first reset, timed out
  after 40 minutes at depth 260, which is no verdict. Earlier set-ups ended with
  counterexamples at steps 259 and 261, but in the model of the last of them
  the reader had turned the chosen word into an unknown value, so they are
  not counted either.
- ``test=reset_min`` from a four-state or a random two-state start fails
  the RTL's own concurrent assertions in ``cbr_patch`` and ``cbr_tilebuf``
  during its traffic before the first reset, when ``rst`` is already low but
  the state is not yet reset. The sign-off simulator starts from zeros,
  where they pass, and so do the property runs.

5. Engineering change 1
=======================

The ECO 1 revision (specification, section 15) is checked by the same
bench, unchanged, on copies of the RTL, the model and the case generator
with the patches of ``eco/eco1/`` applied. The make targets of the change
build and run them under ``build/cbr_eco1/src/``, as listed below.

.. list-table:: Make targets of ECO 1
   :header-rows: 1

   * - Target
     - Function
   * - ``make eco1-sources``
     - Copies ``rtl/``, ``model/`` and the bench's files of ``tb/``,
       applies the patches with ``patch -p1`` and no fuzz, and writes the
       ECO 1 cases with the patched generator. It is redone only when the
       content of its inputs changes, and it fails when a hunk does not
       apply
   * - ``make eco1-model-test``
     - The patched model's tests, with ``test_own_threshold``
   * - ``make eco1-bench``
     - Every run of ``design_eco1.json`` in the simulator, from the
       project's root as sign-off runs the bench, with the unit property
       files bound in as ``make check-assertions`` does. Fails when any run
       fails

5.1 Cases
---------

The patched generator draws the random fill of a tile header as before and
then clears bit 5. Each ECO 1 case therefore holds every beat of the base
case with bit 5 of its tile headers cleared, and the same expected output.
The sustained segment of ``test=workload`` keeps its 40 tiles of
32 vertices, and its expected output equals the base case's byte for byte.

The committed cases in ``tests/cases/`` set bit 5 of the tile header at
random, in 67 of their 129 tile headers, and are not valid traffic for the
ECO 1 revision.

Sign-off allows twelve bench runs, and the base design file uses all
twelve. ``design_eco1.json`` therefore keeps the twelve runs of
``design.json``, each pointed at the ECO 1 cases with ``+cases=``, and the
new directed cases are segments added at the end of ``test=config``,
``test=bias`` and ``test=reset_min``. The segments before them are those of
the base cases. The bench needed no change.

The directed cases are listed below. Each tile in them is drawn so that its
vertex list at the threshold that applies differs from its list at each
threshold that a wrong design could take, and the generator asserts it. The
vertex counts are from the patched model on the cases of ``make
eco1-sources``.

.. list-table:: Directed cases of ECO 1
   :header-rows: 1

   * - Case
     - Run
     - Input
     - Vertices at the threshold that applies, and at the wrong one
   * - Own thresholds on alternating tiles
     - ``test=bias``, segment 2
     - T = 150, then tiles with own thresholds 90, 200 and 164, each
       followed by a tile without one
     - Each own-threshold tile 16, against 0, 34 and 32 at 150. Each tile
       between them 16 at 150, against 34, 0 and 0 at the own threshold of
       the tile before it
   * - Threshold packet between own-threshold tiles
     - ``test=bias``, segment 3
     - Own threshold 110, a threshold packet of 170, own threshold 230,
       then a tile without one
     - 16 at 110 against 0 at 150, 16 at 230 against 34 at 170, and the
       last tile 16 at 170 against 0 at 230 and 32 at 150
   * - Own-threshold header accepted while the tile before is in the
       detector
     - ``test=bias``, segment 4
     - T = 100. Tile A with 164 vertices on rows 61 and 62, then tile B
       with own threshold 200, then a tile without one
     - A 164 at 100 against 0 at 200, B 16 at 200 against 46 at 100. The
       header of B must move at least 1000 cycles before the header of A
       leaves
   * - Own thresholds of 0 and 255
     - ``test=bias``, segment 5
     - T = 128, own threshold 0, own threshold 255, then a tile without one
     - 0 at 0 against 20 at 128, 16 at 255 against 46 at 128, and the last
       tile 16 at 128 against 0 at 255
   * - Bit 5 set on a patch load, a threshold packet and a reserved packet
     - ``test=config``, segment 3
     - T = 128. A load of patch 20 with bits [15:14] set, so that bits
       [15:8] read 212, a threshold packet of 90 and a reserved packet with
       bits [15:8] of 40, each followed by a tile
     - 24 at 128 against 0 at 212, with pixels that differ from those of
       the patch before the load. 16 at 90 against 0 at 128, and 16 at 90
       against 40 at 40
   * - Reset in mid-tile
     - ``test=reset_min``, segments 5 and 6
     - T = 170 and a tile, then a 16-cycle reset at input beat 100 of a
       tile with own threshold 60. After it a tile without an own
       threshold, offered from the first cycle, and a tile with own
       threshold 60
     - The first tile after the reset 16 at 128, against 0 at 170 and 36
       at 60. The second 16 at 60 against 0 at 128

In ``make eco1-bench`` the header of B moved 1347 cycles before the header
of A left. The bench cannot see the detector, so a probe bound into
``cbr_detect`` of a copy of the ECO 1 RTL, outside any make target, printed
the cycle of each ``hdr_fire`` and ``cnt_valid`` in a run of the same case
with the same seed, which gave the same cycles at the ports. B's
``hdr_fire`` came 60 cycles before A's ``cnt_valid``, so B's header and
bias map were taken while the detector still serialized A.

5.2 Results
-----------

The results of the runs made for ECO 1 are given below.

.. list-table:: Results of ECO 1
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco1-model-test``
     - 17 of 17 model tests pass. ``test_own_threshold`` failed on a copy
       of the patched model that ignores bit 5
   * - ``make eco1-bench``, ECO 1 RTL and cases
     - 12 of 12 runs pass. ``test=workload`` printed ``tile_cycles``
       262.89, longest 267, and ``pop_to_write_cycles`` 13, as on the base.
       The runs took 257,256 cycles together, 4% more than the 247,220 of
       the base runs below
   * - ``make eco1-bench`` in a copy of the project, with the base
       ``cbr_input`` in place of the patched one, as a bad input
     - ``test=bias`` fails at the header of tile 0 of segment 2 and
       ``test=reset_min`` at the header of tile 1 of segment 6. The other
       ten runs hold no tile with its own threshold and pass
   * - ``make eco1-bench`` in a copy of the project, with an ECO 1
       ``cbr_input`` whose own-threshold header also sets T, as a bad input
     - ``test=bias`` fails at the header of tile 1 of segment 2, and the
       other eleven runs pass
   * - The bench on the ECO 1 RTL with the eleven committed cases, one run
       each
     - All eleven fail
   * - ``scripts/check_assertions``, the script of ``make
       check-assertions``, on the base RTL and committed cases
     - 12 of 12 runs pass, so nothing of the base moved

5.3 Known weaknesses of the ECO 1 checks
----------------------------------------

- The early-header case is held at the ports by the gap between B's header
  and A's output header alone. That the detector still held A was seen
  only in the probe run of section 5.1, and no bad RTL was tried that fails
  this case alone.
- The segment of ``test=config`` passes on the base RTL too, since bit 5
  of those packets means the same in both revisions. It was not seen to
  fail on its own. An ECO 1 RTL that ignores a threshold packet with bit 5
  set failed first in ``test=stalls``, whose threshold packets set bit 5 at
  random, and in segment 0 of ``test=config``.
- Sign-off's bench, coverage, mutant and gate-level checks were not run on
  ``design_eco1.json``, and neither were the proofs of ``make proofs`` on
  the ECO 1 RTL. The unit properties were bound into every run of ``make
  eco1-bench`` and held.
- The ECO 1 cases are generated under ``build/`` by ``make eco1-sources``
  and are not committed.
