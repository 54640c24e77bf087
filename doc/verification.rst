=================================
CBR renderer: verification status
=================================

1. Testbench
============

The top-level testbench ``cbr_tb`` is written from the specification and
compares every output beat with the bit-exact reference model in ``model/``.
The model's generator writes every stimulus and expected output into
``tests/cases/``. The bench drives only the ports and runs twelve times, once
for each entry below. The figures are from the sign-off bench check on the
RTL.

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
       packet
   * - ``test=reset_min``
     - Random start, then 16-cycle resets at input beat 100, during a drain
       and during a patch load, each with an access in the first cycle after
       release (review finding R4)
   * - ``test=forward``
     - Overlapping vertices across a tile hand-over (R1)
   * - ``test=bias``
     - Back-to-back tiles with new bias maps and thresholds, vertices on rows
       61 and 62 (R2)
   * - ``test=first``
     - One vertex with ``fy`` = 8 after reset, from a random start (R3)
   * - ``test=seams``
     - Lines over every border, corners near the borders, a configuration
       packet after a tile and a stream that ends (R5)
   * - ``test=interval``
     - Sustained tiles with vertices near the bottom, then near the top (R7)

2. Coverage and mutants
=======================

The twelve runs cover 100% of the RTL's lines and 99.6% of its branches. The
sign-off mutant check catches 29 of 30 mutants over all modules (one proved
equal) and 18 of 20 in control logic with its default draw, and 30 of 30 and
18 of 20 with seed 2.

The surviving mutants below change no port in any run that the
specification allows. Only the input-unit mutant is backed by a proof; the
others rest on reading the RTL.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Place
     - Mutant
     - Why no port shows it
   * - Queue full flag
     - Full at 513 entries instead of 512
     - The queue holds entries of at most two tiles of at most 255 entries,
       so it never reaches 511
   * - Input parser beat count
     - Count cleared in states where it is already zero
     - Proved equal at the unit's outputs from reset
   * - Tile buffer drain and capture enables
     - Extra reads of one tile macro
     - Every capture samples after a read that both versions make at the
       same address
   * - Tile buffer write enable stuck on
     - The last word written is written again with the same data
     - Only words not yet filled differ, and each is filled before it is read

3. Own checks
=============

The project's own checks and their bad inputs are listed in the checks
document. The scan shift, four-state reset, SLVT share and equivalence runs
on the placed design are recorded there.

4. Known weaknesses
===================

- The scan check cannot see a reordering inside one chain that keeps its
  length and both ends.
- A vertex pair in windows 0 and 1 of a detector group, as the last pair, is
  not reached by any test.
- The pop-to-write figure is inferred from port latencies as the
  specification defines it. An assertion in the patch engine checks the
  internal stage timing on every vertex.
