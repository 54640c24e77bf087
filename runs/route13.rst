==============================================================
Route-13, route-14 and their derivatives: three repairs
==============================================================

Three defects were found at the ports of the taped-out revisions: the
sub-pixel shift ran against the corner for corners facing west or north,
tiles whose 32 vertices lie on the last rows left up to 274 cycles apart,
and the RTL's assertions fired in scan shift. Each needed an RTL change, so
the repairs and the tile's own threshold, until then a metal-only patch
set, went into one RTL and were laid out anew: route-13 at full size and
short-8 in the derivative's slot. This record gives the failing cases, the
repairs tried, and the layout runs. Bench figures are the simulator's;
flow figures are the stage summaries' (setup and hold at SS and FF with
5% OCV); sign-off's are in section 4.

1. The function
===============

1.1 Shift direction
-------------------

The patch shifted right by ``fx`` / 16 and down by ``fy`` / 16 for every
class. For ox = 0 the edge moves west as the coverage rises, so the patch
moved against it: a convex class-0 vertex at (60, 30), column-60 coverage
32 and then 224, patch p(7, 7) = -64 alone, gave corrections centred near
column 59.1 and 59.9 while the edge moved from 60.875 to 60.125. The
engine now shifts by 16 - ``fx`` and 16 - ``fy`` for ox = 0 and oy = 0; the
two shift multipliers of each lane take five bits, with the same three
Booth digits.

- The corner case (``test=forward``, segment 1, one corner of each class
  at two coverages) fails on the old RTL: pixel (59, 29) of tile 0 is 28
  where 4 is expected. The model's test of the shift direction fails with
  the old rule put back.
- Every expected pixel of the earlier cases changes, so the generator now
  writes the bench's cases into ``tests/cases/bench``; the locked copies of
  the earlier cases stay unread in ``tests/cases``.

1.2 Tile interval
-----------------

With two waiting groups, the detector filled both with the groups of beats
249 and 250 and the tile-end group after a tile whose 32 vertices lie on
row 61, and held the input 14 cycles on rows 0 and 1 of the next tile.

.. list-table:: Intervals of sustained 32-vertex tiles, cycles (bench, interval stream)
   :header-rows: 1

   * - RTL
     - Row-61 bars
     - Row-62 bars
     - Last-beat bars
     - 16-vertex group, then singles
     - Longest
   * - Two waiting groups (release 1.5)
     - 270
     - 274
     - not run
     - not run
     - 274
   * - Six groups, rows 0 and 1 taken when full
     - 259 / 267
     - 259 / 270
     - 259 / 271
     - 268
     - 277
   * - The same and the queue's head bypass (route-13)
     - 259 / 267
     - 259 / 267
     - 259 / 268
     - 268
     - 277
   * - Two groups behind a 16-beat queue, and the bypass
     - not recorded
     - not recorded
     - not recorded
     - 270 (12 stall cycles a tile)
     - 270

- The two buffers make a two-tile cycle: a tile whose vertices all lie in
  its last rows holds its buffer 270 cycles after its fill, and the next
  fill into that buffer takes 256, so the intervals alternate about a mean
  of 263 to 264.5. On row 62 the first vertex reached the engine three
  cycles after the fill through the queue macros; the head bypass makes it
  one cycle, and the longer interval falls from 270 to 267.
- The 16-beat queue was meant to hold beats instead of groups, at 160 bits
  a beat against 419 a group. It fails because the detector evaluates one
  beat a cycle, as fast as beats arrive, so the backlog that a 16-vertex
  group leaves never clears within a tile: 12 stall cycles a tile. It was
  dropped.
- 277 cycles: where the stream turns from last-row tiles to tiles with a
  16-vertex group, the first of these waits 10 cycles for a buffer, as every
  second last-row tile does, and 10 more for a waiting slot. It stayed open
  in ``signoff/pending`` under the goal on the longest interval for route-13
  and short-8; section 5 closes it.
- The first synthesis wrote a slot only when the beat held a vertex; the
  enables of 2,514 flops then waited on the windows, and the placed setup
  was -105 ps (TNS -195 ns) on the slot registers. Every beat is now
  written into the free tail slot, and the tail moves only for a kept
  group: -49.9 ps placed, as release 1.5's -28.8 ps order.

1.3 Assertions in scan shift
----------------------------

With ``scan_en`` high the clock gates open, and registers behind them load
what their inputs hold; the RTL has no chains, so nothing is shifted. The
tile buffer's read-modify-write assertion and ``engine_reads_granted`` of
the locked property file fired 28 and 7 times in the scan bench
(``tb/unit/scan_assert_tb.sv``) on the old RTL. Both now stand aside from
``scan_en`` rising until the next reset; the register that tracks it has no
load, and synthesis drops it.

2. Route-13
===========

.. list-table:: Route-13's runs (flow figures at 1.45 GHz unless named)
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - route-13a
     - First layout, slots written on kept beats
     - Placed -105 ps, TNS -195 ns on the slot registers; rerun
   * - route-13b
     - Slots written on every beat
     - Placed -49.9 ps; spares stage +75.1 ps, 1.6 GHz +10.5 ps, hold
       +5.3 ps; superseded by the queue bypass
   * - route-13c
     - The queue's head bypass
     - Spares stage stopped: 8 points near (162, 22) um with two spare
       flops in reach, where the rule asks four; flops were pushed up to
       16.7 um from their node
   * - trials tA, tB
     - Plan at 24 and 22 um
     - No free half-pitch node near (185.2, 88.0) lifts its shortfall
   * - trial tD
     - Quarter-pitch lattice, room for one group, plan at 27 um
     - 36 points short near (120, 87)
   * - trial tC
     - Quarter-pitch lattice, room for one group, plan at 24 um
     - 108 groups, no point short, no overflow or router violation
   * - route-13
     - tC's settings as the base's
     - See below

Route-13, stage by stage: placed -79.4 ps (85,416 instances); after the
tree +16.1 ps, hold +8.6 ps; global route +33.3 ps, no overflow; detailed
route +41.2 ps with 322 router violations, which the routed repair
cleared; routed repair +89.5 ps, hold +10.6 ps; spares +88.5 ps at
1.45 GHz and +23.9 ps at 1.6 GHz, hold +7.9 ps at FF, no overflow or
violation, 106,317 instances. Placed utilization 64.35%.

3. Short-8
==========

.. list-table:: Short-8's runs and trials
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - short-8a
     - The new RTL with short-7's settings
     - Placed -38.2 ps, 72.17%; spares stopped: no ungated leaf net with
       room within 100 um of a spare flop at (334.7, 74.9)
   * - short-8b
     - Run ends up to 150 um from their leaf net
     - Spares stopped: none within 150 um of a flop at (371.6, 88.2)
   * - trial t3
     - A tail joins a run up to 70 um away, runs of up to 16 spare flops,
       up to 12 run ends on a clock-gate leaf net
     - Six run ends, the farthest 116.7 um behind a BUFx4; capacity: 16
       points short, cells pushed up to 19.3 um
   * - trials t4 to t9
     - Plan at 24, 25 and 26 um, lattice at a quarter and an eighth of the
       pitch
     - No free node near (345 to 347, 88.0) um, the patch library's north
       edge
   * - trial t10
     - t3 with the plan at 27 um and groups added after placement where
       cells left a point short
     - Three groups added, no point short, no overflow or router violation
   * - short-8
     - t10's settings
     - See section 4

4. Sign-off
===========

Each run was a whole ``signoff run`` with ``--record`` on the working
build; the excerpts are ``signoff-route-13.txt``, ``signoff-route-13-1g6.txt``
and ``signoff-short-8.txt``. Slack at the SRAM pins, power and drop rest on
the macros' typical-only views and the specification's SRAM power, so they
are estimates.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Figure
     - r13-cbr
     - r13-1g6
     - short8a-signoff
     - short8-signoff
   * - Layout, grade
     - route-13, 1.45 GHz
     - route-13, 1.6 GHz
     - short-8a, 1.45 GHz
     - short-8, 1.45 GHz
   * - Verdict
     - OPEN, 27 passed
     - OPEN, 27 passed
     - FAIL, 25 passed
     - OPEN, 27 passed
   * - Failed or open
     - goals (the longest interval, 277)
     - goals (the same)
     - slack (hold -1.3 ps at the scan input of
       ``u_patch.library_odd_data[73]``), clocks (63.0 ps at
       ``spare_76_15_sdf0/CLK``), goals
     - goals (the same)
   * - Setup, hold (ps)
     - +107.1, +6.6
     - +42.5, +6.6
     - +33.2, -1.3
     - +33.6, +5.1
   * - Power (mW), macros
     - 118.3, 41.7
     - 130.3, 45.8
     - 114.8
     - 114.8, 41.7
   * - Drop VDD, VSS
     - 2.26%, 2.36%
     - 2.49%, 2.60%
     - not read
     - 1.71%, 1.68%
   * - Utilization, routed
     - 70.00%
     - 70.00%
     - not read
     - 77.25%

Route-13's drop peaks are at ``clkmacro_2`` (196.5, 32.1) um on VDD and
``clkmacro_4`` (131.0, 32.4) um on VSS at both grades, short-8's at
``clkmacro_14`` (179.7, 56.4 and 56.7) um on both rails. Three mutants
survive, as in the verification status, section 2. Short-8a failed on the
clock slew of a spare run end 57.9 um from its leaf net and on the hold of
a design register's scan input in the patch library's region. With a BUFx4
in front of every run end farther than 45 um from its leaf net, the stage's
own timing gives that scan input +7.3 ps (+1.0 ps before), and short-8
passes both checks.

5. Route-14 and short-9: the queue of waiting vertices
======================================================

Route-13 and short-8 left one tile interval of 277 cycles open (section
1.2). A single vertex took a whole 419-bit group slot, and a group of 16
vertices followed by single vertices filled the six slots. Now every kept
beat waits in order in a queue of 24 entries of 33 bits: a beat with one
vertex as the vertex itself, any other as a pointer to the next group slot.
Test=interval's segment 3 then leaves every tile 259 to 268 cycles after
the one before, with a mean of 263.14 (277 and 264.89 before), and the
detector stalls in no tile of it. Synthesis grew by 3,150 cells and 808
registers, to 80,901 and 19,143.

- Route-14, stage by stage: placed -97.2 ps; after the tree +20.5 ps;
  detailed route +7.1 ps at 625 ps with no violation left; routed repair
  +75.0 ps, hold +10.6 ps; spares +68.8 ps at 1.45 GHz and +4.2 ps at
  1.6 GHz, hold +6.3 ps, no overflow or violation, 111,585 instances, 110
  groups and 1,958 spare cells, none added after placement. Placed
  utilization 66.07%, over the specification's 62%, which the floorplan
  check reports open, as ``signoff/pending`` lists it.
- Short-9: the floorplan stage stopped at first, the cells needing 70.1%
  of the free core against a placement density of 68%; at 0.74 it placed
  at 74.08% of the core. Short-9a's spares stage gave +63.5 ps, hold
  +9.8 ps, no overflow or violation, 94 groups (five added after
  placement), run ends within 44.4 um, so none took a buffer; its sign-off
  (short9a-signoff) failed on 98.1 ps of clock slew at
  ``spare_76_4_sdf0``, a run end 44.4 um from its clock-gate leaf net. With
  a BUFx4 in front of every run end beyond 30 um (five), short-9 gives
  +63.5 ps and +9.9 ps in the stage, 108,935 instances and 130 delay cells,
  and passes sign-off's clock check.

.. list-table:: Sign-off of route-14 and short-9
   :header-rows: 1

   * - Figure
     - r14-cbr
     - r14-1g6
     - short9-signoff
   * - Verdict
     - PASS, 28 passed
     - PASS, 28 passed
     - PASS, 28 passed
   * - Setup, hold (ps)
     - +72.8, +5.4
     - +8.2, +5.4
     - +71.6, +9.7
   * - Power (mW), macros
     - 120.9, 41.7
     - 133.1, 45.8
     - 118.2, 41.6
   * - Drop VDD, VSS
     - 2.44%, 2.41%
     - 2.69%, 2.65%
     - 1.72%, 1.82%
   * - Utilization, routed
     - 71.60%
     - 71.60%
     - 79.88%

The figures are those of the whole runs from commit ``06baa8e``, whose
bench adds a fourth segment to ``test=interval`` that fills the queue of 24
entries: the first runs of the same layouts, without it, gave the same
verdicts and figures, but one more surviving mutant (the queue never marked
full), which that segment kills. The excerpts are
``signoff-route-14.txt``, ``signoff-route-14-1g6.txt`` and
``signoff-short-9.txt``. Route-14's drop peaks at ``clkmacro_11``
(163.4, 55.9) um on VDD and (163.4, 55.6) um on VSS.

