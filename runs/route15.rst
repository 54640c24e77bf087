=================================================
Route-15 and short-10: crowded last rows
=================================================

Tiles of 32 vertices crowded on their last rows left up to 271 cycles
after the previous tile in a sustained stream, against the
specification's 268 (section 5). No pixel was wrong. The detector was
repaired in the RTL, and the repair was laid out anew at full size
(route-15) and in the derivative's slot (short-10). This record gives the
failing case, the repair, and every layout run and trial. Bench figures
are the simulator's; flow figures are the stage summaries' (setup at SS,
1.6 GHz constraints for the base unless named); sign-off's are in
section 4.

1. The function
===============

With two vertices in each of pixel beats 240 to 255 (eight 2 x 2 squares
on rows 59 to 62), the detector's six group slots filled: the serializer
took one vertex a cycle while every beat brought a group of two. It then
held the pixel input in the tile's last beats (its ready is low when
``slots_full_next`` is set), four cycles a tile, and the engine cannot pop
a tile's first vertex before the tile's fill completes. That tile's buffer
took 530 cycles from release to release against 526.

The active group now hands up to four vertices a cycle, lowest window
first, to a queue of 48 vertex words inside the detector; the words leave
one a cycle through the output register, and a tile's last group writes a
closing word with its counts. The sizes come from a search of every
stream of two tiles of up to 32 vertices (``model/detector_queues.py``):
never held, with at most 5 slots, 6 entries and 47 words in use.

.. list-table:: Intervals of sustained 32-vertex tiles, cycles (bench)
   :header-rows: 1

   * - RTL
     - Crowded, segment 1 (A and B)
     - Segment 2 (B alone)
     - Segment 3 (other last rows)
     - Interval, segment 3
   * - Six slots, one vertex a cycle (route-14's RTL)
     - 271, 14 above 268
     - 268
     - 274, 7 above 268
     - 268
   * - Four vertices a cycle into 48 words
     - 267
     - 267
     - 267
     - 269, 4 above 268
   * - The same, the cycle's first vertex straight to the output register
     - 267
     - 267
     - 267
     - 268

- Without the bypass every vertex waited one cycle more, and the tiles
  whose groups close with beats 253 to 255 (the row-62 bars) left 269
  cycles apart: their first vertex reached the engine after the fill.
- More slots alone would not do: in a search over the same queue model
  with one vertex a cycle, nine slots still held the input, after a group
  of six vertices followed by groups of two.
- The first synthesis stored each group's vertex count in its slot, and the
  population count on the windows made the slot registers the worst paths
  (-191 ps in synthesis); the count now comes from the prefix over the
  active group. The region gains are looked up a cycle ahead, and the slot
  logic takes a beat with more than one vertex without the zero test.
- Synthesis: 80,901 cells (route-14's netlist) to 87,436 (+1,335 flops),
  23,050 to 24,020 um2. The detector alone, synthesized for area, had
  20,884 cells before the repair and 26,651 in its first form; the final
  form was not synthesized alone.

2. Layout trials
================

The trials start from the RTL named in the first column and judge at the
global route, which the flow enters only with no overflow and register
setup better than -30 ps. "Stack" is route-14's vertex-queue arrangement,
both banks at the east end of the input region, one on each edge; "pair"
puts both on the north edge side by side. "Regions +10" widens the input
region from 55 to 65 um of the floor and moves the bank block east.

.. list-table:: Base trials (setup in ps at 1.6 GHz; overflow in tracks)
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Global route
     - Result
   * - route-15a
     - First RTL, stack, density 0.68
     - -147.0
     - -189.6, 4,155
     - Stopped at the gate
   * - tq
     - Pair
     - -80.2
     - -111.6, 3,776
     - Stopped
   * - td
     - Density 0.74
     - -121.3
     - -130.1, 0
     - Stopped
   * - t3
     - Pair, 0.74
     - -120.6
     - -63.4, 48
     - Stopped
   * - t4
     - Pair, 0.71
     - -77.1
     - -83.8, 3,441
     - Stopped
   * - t5
     - Gains a cycle ahead; pair, 0.74
     - -128.9
     - -128.1, 169
     - Stopped
   * - v1, v2
     - As t5 at 0.76 and 0.78
     - -153.8, -119.9
     - -157.1, 480; -101.6, 7
     - v2 routed with the gate lifted: 3,261 DRC at x = 195 to 210 um
   * - t6
     - Pair, regions +10, 0.74
     - -93.2
     - -68.2, 43
     - Stopped
   * - t7 (route-15b)
     - Stack, regions +10, 0.74
     - -133.9
     - -24.5, 0
     - Routed clean; spares stage +37.1 at 1.45 GHz, -27.5 at 1.6 GHz
   * - route-15c
     - Detector's beat copy, slot logic; repair on global routes aims
       40 ps further; as t7
     - -76.4
     - +9.2, 0
     - +71.3 and +6.7 after the routed repair; spares stage stopped, 21
       points near (162, 88) short of the rule
   * - b1
     - As route-15c, north pins over the lanes too
     - -41.5
     - -50.0, 0
     - Stopped
   * - b3
     - As route-15c, density 0.71
     - -71.8
     - +26.7, 0
     - +105.3 and +40.7 routed; spares stage stopped, no ungated leaf net
       within reach of a spare flop at (371.2, 87.1)
   * - b2 (route-15)
     - As route-15c, density 0.68
     - -109.0
     - +30.0, 0
     - +104.4 and +39.8 after spares, hold +10.1, no DRC

- The stack stands as a wall 9 um wide at x = 66 to 75 um with a 4 um gap
  between its banks. At 55 um the input region could not hold the larger
  detector, whose cells spilled past the wall into the bank's channel
  (flops of the detector as far east as x = 225 um), and the global route
  overflowed at the channel's mouths, x = 195 to 210 um. Widening the
  region kept the detector west of the wall.
- Densities over 0.68 packed the north ends of the bank's channels, under
  the input pins, so that no spare group found room there: with 0.74 a
  grid group at (173.2, 85.0) was spread up to 29 um, and the points near
  (162, 88) stayed short after plans at 27 um, free boxes of 10 and 12 um
  and an eighth-pitch lattice.
- The repair on global routes met +17.6 ps on its own estimate in
  route-15b and the global route after it gave -24.5 ps, so it now aims
  40 ps past zero.

3. Derivative trials
====================

The derivative closes the 1.45 GHz grade alone, in the chip's slot of
396.000 x 89.100 um. Its netlist needs 75.5% of the free core at
placement (short-9's: 70.1%), so every trial places at a density of 0.78.
The spares stage decided the runs: every trial met timing.

.. list-table:: Derivative trials (setup in ps at 1.45 GHz)
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - After the routed repair
     - Spares stage
   * - d1
     - Gains a cycle ahead; pair
     - +27.9, no overflow
     - -12.9, 65 DRC
     - No free node within 27 um of (148.2, 82.0)
   * - d2
     - Beat copy, slot logic, repair margin 40 ps; stack, input region
       65.67 um (6 um from the bank block)
     - +55.6
     - +61.3
     - Four points near (335, 5) with three spare flops in reach
   * - d3
     - As d2 with the pair and a 30 um plan
     - +26.1
     - +39.1
     - No free node within 30 um of (144.2, 84.0)
   * - d4
     - As d2, north pins over the lanes too, 12 um free box, eighth-pitch
       lattice
     - +30.6
     - +52.9
     - 784 points short
   * - d7, d8
     - As d2 with a 24 um plan; as d2 at density 0.76
     - +55.6; +58.1
     - +61.3; +67.7
     - The same four points; no free node within 27 um of (147.2, 87.0)
   * - s1 to s6
     - The spares stage alone on d7: eighth-pitch lattice, 10 um free box,
       21 um plan, half a group of free row, every sample a candidate, 27
       um plan with half a group
     - 
     - 
     - The same four points short, or no free node
   * - d14
     - Pair, repair margin 10 ps
     - +23.5
     - +31.4
     - No free node within 27 um of (114.2, 88.0)
   * - d13 (short-10)
     - As d2 with the repair margin at 10 ps
     - +37.9, no overflow
     - +43.3, no DRC
     - +37.1, hold +10.1

The four short points lie at the south end of the 6 um channel between
the patch library's first two macros, which their data registers and hold
buffers fill. The spare group at (333.2, 1.0) saw its second flop pushed
25 um away. With the repair on global routes at 10 ps, which the 1.45 GHz
grade alone leaves met, the stage finds room for it.

The first whole sign-off of short-10 (``short10-signoff``, commit 8465aef)
failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 670 s
           fail slew/func/TT: 69.573 ps (at most 60), spare_76_8_sdf0/CLK; 1 of 20668 pins over
           fail slew/shift/TT: 69.573 ps (at most 60), spare_76_8_sdf0/CLK; 1 of 20668 pins over
   SIGNOFF FAIL cbr_short (not signed off): 27 passed; failed: clocks

Its other figures: setup +41.2 ps, hold +8.8 ps, 121.4 mW, drop 2.02% /
1.96%. ``spare_76_8_sdf0`` ends a run of three gated spare flops on a
clock-gate leaf net 111.1 um away, through a BUFx4 beside the leaf net's
nearest sink, so the BUFx4 drove the whole wire. A search with a longer
run reach (120 um) still left a run end 112.3 um away, and a far reach of
100 um found no ungated leaf net with room for a spare flop at
(333.2, 86.0). The derivative's far run ends now take the tree's BUFx12.
The settings file is read by every stage, so the layout was run again in
full; it gave the same figures (routed +43.2 ps, routed repair +43.3 ps,
spares stage +37.1 ps, 113,294 instances), with the five far run ends
behind a BUFx12.

4. Sign-off
===========

Whole sign-off runs with ``--record`` on the working tree (the run
excerpts ``signoff-route-15.txt``, ``signoff-route-15-1g6.txt`` and
``signoff-short-10.txt``): route-15 at commits 991885b and 8465aef,
short-10 at 99d791a; later commits change documents, records and a test
case only. Route-14's and short-9's runs, of the RTL before the repair,
are in brackets.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``r15-cbr`` (``r14-cbr``)
     - ``r15-1g6`` (``r14-1g6``)
     - ``short10b-signoff`` (``short9-signoff``)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS (ps)
     - +110.6 (+72.8)
     - +46.0 (+8.2)
     - +41.2 (+71.6)
   * - Hold (ps)
     - +9.6 (+5.4)
     - +9.6 (+5.4)
     - +8.8 (+9.7)
   * - Power at TT (mW)
     - 122.9 (120.9)
     - 135.3 (133.1)
     - 121.4 (118.2)
   * - Static drop, VDD / VSS
     - 2.17% / 2.24% (2.44% / 2.41%)
     - 2.39% / 2.47% (2.69% / 2.65%)
     - 2.02% / 1.96% (1.72% / 1.82%)
   * - Longest interval of any run (goal 268)
     - 268 (268)
     - 268 (268)
     - 268 (268)
   * - Coverage, lines and branches
     - 816 of 818, 294 of 296
     - the same
     - the same
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - the same
     - the same

- The two uncovered lines are the active group's clearing on the drop of a
  tile's last group past the cap, which only segment 4 of
  ``test=crowded`` reaches; sign-off does not run that case (it allows
  twelve runs). The surviving mutants and the own tests that catch three of
  them are in the verification status, section 2.
- The equivalence item proves 64,774 of 64,779 compare points and rests the
  five bits of the detector's dropped-vertex batch on 20,000 random cycles,
  as it did on route-14 (5 of 60,771).
- Own checks on route-15 (``make checks``, ``model-check``,
  ``check-clock-views``) and on short-10 (``make short-checks``) pass; SLVT
  is 18.24% and 10.00% of the logic cells.
