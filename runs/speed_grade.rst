======================================
1.6 GHz grade: measurement and closure
======================================

This record follows the 1.6 GHz grade (specification, section "Speed
grade: 1.6 GHz") from the release 1.1 layout to the layout that signs off
at both grades. Every figure names the run that gave it. The tables of
worst slack and failing end points are the output of
``scripts/grade_paths`` on the sign-off command's timing folder of that run.
Section 5 gives the worst paths of route-15, the current layout, from its
run ``r15-1g6``.

1. Release 1.1 layout under the grade
=====================================

Run g6-route9: ``signoff run signoff/cbr_1g6.toml --only slack`` on
route-9, the release 1.1 layout, unchanged (SIGNOFF FAIL on slack, the only
check run). Setup at SS misses by 34.0 ps with a total negative slack of
2,148.1 ps over 180 end points; hold is unchanged from the 1.45 GHz run of
the same layout (record-9: +9.0 ps at FF), since hold and shift do not
depend on the functional period.

Classes: "output unit, from out_ready" is every path that starts at the
``out_ready`` port; "other ports" any other path that starts or ends at a
port; "SRAM pins" a path that starts or ends at a macro pin; "lane adders"
a path that ends at a register of a lane (``u_patch...u_lane``);
"detector" one that ends at a register of the detector; "other" the rest.
The first class that matches names a path.

::

   Layout and run: route-9, the release 1.1 layout, under the 1.6 GHz grade's constraints; run g6-route9 (signoff run signoff/cbr_1g6.toml --only slack)

   Worst slack per mode and corner (ps); TNS and failing counts are setup

       mode   corner    setup    hold        TNS  failing hold fails
       -------------------------------------------------------------
       func   SS        -34.0    26.3    -2148.1      180          0
       func   TT         80.9    17.7        0.0        0          0
       func   FF        135.0     9.0        0.0        0          0
       shift  SS       2654.4    26.3        0.0        0          0
       shift  TT       2755.9    17.7        0.0        0          0
       shift  FF       2810.0     9.0        0.0        0          0

   Worst setup slack by class, func at SS, failing or not

       class                             worst  end point <- start point
       -----------------------------------------------------------------
       output unit, from out_ready       -20.6  u_output.shown[1]$_SDFF_PP0_/D <- out_ready
       other ports                        31.4  u_input.beat_data[21]$_DFFE_PP_/D <- in_data[21]
       SRAM pins                         120.3  u_patch.patch_rows[1][22]$_DFF_P_/D <- u_patch.g_lib[3].u_ram.u_macro/rd_out[22]
       lane adders                       -34.0  u_patch.g_row[1].g_column[7].u_lane.vertical[15]$_DFF_P_/D <- u_patch.g_row[1].g_column[7].u_lane.u_vertical.carry_row[0]$_DFF_P_/QN
       detector                          -29.5  u_detect.waiting[0][385]$_DFFE_PP_/D <- u_input.beat_data[219]$_DFFE_PP_/QN
       other                             -24.6  u_tilebuf.pix_ready$_SDFF_PP0_/D <- u_tilebuf.entry_count[2]$_SDFF_PP0_/QN

   Failing setup end points by class, func at SS

       class                           count    worst  worst end point <- start point
       ------------------------------------------------------------------------------
       output unit, from out_ready         1    -20.6  u_output.shown[1]$_SDFF_PP0_/D <- out_ready
       other ports                         0        -
       SRAM pins                           0        -
       lane adders                       167    -34.0  u_patch.g_row[1].g_column[7].u_lane.vertical[15]$_DFF_P_/D <- u_patch.g_row[1].g_column[7].u_lane.u_vertical.carry_row[0]$_DFF_P_/QN
       detector                           10    -29.5  u_detect.waiting[0][385]$_DFFE_PP_/D <- u_input.beat_data[219]$_DFFE_PP_/QN
       other                               2    -24.6  u_tilebuf.pix_ready$_SDFF_PP0_/D <- u_tilebuf.entry_count[2]$_SDFF_PP0_/QN

       Worst five of lane adders:
            -34.0  u_patch.g_row[1].g_column[7].u_lane.vertical[15]$_DFF_P_/D <- u_patch.g_row[1].g_column[7].u_lane.u_vertical.carry_row[0]$_DFF_P_/QN
            -33.4  u_patch.g_row[0].g_column[12].u_lane.delta[8]$_DFF_P_/D <- u_patch.g_row[0].g_column[12].u_lane.u_gain.carry_row[5]$_DFF_P_/QN
            -33.0  u_patch.g_row[0].g_column[4].u_lane.vertical[15]$_DFF_P_/D <- u_patch.g_row[0].g_column[4].u_lane.u_vertical.sum_row[0]$_DFF_P_/QN
            -31.1  u_patch.g_row[1].g_column[9].u_lane.delta[8]$_DFF_P_/D <- u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[5]$_DFF_P_/QN
            -30.8  u_patch.g_row[1].g_column[12].u_lane.vertical[15]$_DFF_P_/D <- u_patch.g_row[1].g_column[12].u_lane.u_vertical.carry_row[0]$_DFF_P_/QN
       Worst five of detector:
            -29.5  u_detect.waiting[0][385]$_DFFE_PP_/D <- u_input.beat_data[219]$_DFFE_PP_/QN
            -26.2  u_detect.waiting[0][28]$_DFFE_PP_/D <- u_detect.beat_count[4]$_SDFFE_PP0P_/QN
            -22.7  u_detect.waiting[1][385]$_DFFE_PP_/D <- u_input.beat_data[219]$_DFFE_PP_/QN
            -20.7  u_detect.active[385]$_DFFE_PP_/D <- u_input.beat_data[219]$_DFFE_PP_/QN
            -14.2  u_detect.drop_batch[5]$_DFFE_PP_/D <- u_detect.active[415]$_DFFE_PP_/QN
       Worst five of other:
            -24.6  u_tilebuf.pix_ready$_SDFF_PP0_/D <- u_tilebuf.entry_count[2]$_SDFF_PP0_/QN
            -13.8  u_vqueue.full$_SDFF_PP0_/D <- u_patch.release_timer[0][1]$_SDFFE_PP0P_/QN


Against the release 1.1 records, which predicted about -34 ps on the
lanes' vertical-shift and bias-gain adders, about -29 ps on one detector
path and about -21 ps from ``out_ready`` into ``u_output.shown``:

- Lanes: -34.0 ps (``vertical``, from the vertical-shift adder) and
  -33.4 ps (``delta``, from the bias-gain adder), as predicted; 167 of the
  180 failing end points are in the lanes.
- Detector: -29.5 ps from ``u_input.beat_data`` into
  ``u_detect.waiting``, as predicted; 10 end points fail, not one.
- ``out_ready``: -20.6 ps into ``u_output.shown[1]``, as predicted; one end
  point.
- Not predicted: two end points of class "other", -24.6 ps from
  ``u_tilebuf.entry_count`` into ``u_tilebuf.pix_ready`` and -13.8 ps from
  ``u_patch.release_timer`` into ``u_vqueue.full``.
- SRAM pins and the other ports: no failing end point, as predicted.

2. Closing the grade with the flow
==================================

The order was that of the plan: the flow first, the RTL only for a class
that a placed report shows the flow cannot close. Each attempt started from
the reports of the one before. Figures are the layout tool's own timing at
625 ps (setup at SS in ``func`` with OCV), from the stage summaries.

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Change
     - Tree stage
     - Global route, first
     - Global route, repaired
     - Outcome
   * - A
     - Synthesis and layout at 625 ps; layout tool's settings as in
       release 1.1
     - +20.3 ps
     - -171.8 ps, overflow 6,168
     - -56.4 ps, overflow 6,261
     - Stopped before detailed routing
   * - A, again
     - As A, with the tool settings of route-10 (below)
     - +15.4 ps
     - -239.9 ps, overflow 6,123
     - -120.3 ps, overflow 6,271
     - Stopped before detailed routing
   * - C
     - As A, with the detector's registers held west of the vertex queue
       by a placement region
     - +21.2 ps
     - -180.8 ps, overflow 152,790
     - not run
     - Stopped before detailed routing
   * - B
     - Netlist of release 1.1 (synthesis at 689.6 ps), layout at 625 ps
     - +3.5 ps
     - -37.6 ps, overflow 0
     - -34.3 ps, overflow 0
     - Stopped before detailed routing (gate at -30 ps)
   * - route-10
     - As B, with the layout tool's price of area against period lowered
       and its repair effort raised
     - +24.9 ps
     - -61.6 ps, overflow 0
     - +0.3 ps, overflow 0
     - Routed: +9.6 ps at 625 ps, +74.2 ps at 689.6 ps after the routed
       repair; hold +10.8 ps; DRC 0

What each report showed:

- A: every track of overflow lay over the two vertex queue macros
  (x = 65.5 to 75 um, the whole height), horizontal, on the only layer that
  crosses them. The placement had the detector's registers spread over
  x = 20 to 240 um, most of them among the lanes, and the tile buffer's
  registers moved west of the queue; on route-9 the detector lies at
  x = 0 to 60 um, beside the input unit and the queue it writes. The wires
  between the detector and the queue therefore all crossed the macros.
  Synthesis at 625 ps changed the netlist (73,561 instances against
  72,627) and with it the placer's outcome; the RTL is the same.
- A, again: the same placement fault with the tool settings of route-10.
- C: the region kept the detector's 2,883 registers west of the queue, but
  the placer then kept every other cell, the detector's own logic included,
  out of the region, and the overflow grew 25 times. Regions were dropped.
- B: with release 1.1's netlist the placement is release 1.1's, with no
  overflow. The repair on global routes stopped at -34.3 ps with the
  message that 87% of the free area was left and that, at the tool's price
  of area against period, further steps gained less than they cost.
- route-10: B with that price lowered (1% of period worth 20% of area, for
  a core with room) and more rounds of repair. Cell area grew from
  14,013.2 um2 (route-9) to 14,287.3 um2 (+2.0%), instances from 93,183 to
  95,920; the SLVT share stayed 7.58% of the logic cells (``make
  check-slvt``), against 7.67% on route-9 and a limit of 32%.

Of the plan's levers, sizing and buffering on the failing cones (repair
with the lower area price) closed every class. Placement guidance for the
lanes' and the output unit's registers, buffering of ``out_ready`` apart and
useful skew were not tried, and no RTL change was needed: no placed report
showed a class that the flow could not close. The detector, lane and
output-unit registers, the pipeline, pop to write (13 cycles) and the tile
interval are those of release 1.1.

3. route-10 under both grades
=============================

Runs g6-route10 and g45-route10: ``signoff run signoff/cbr_1g6.toml
--only slack,electrical`` and the same with ``signoff/cbr.toml``, on
route-10. Setup at SS +14.4 ps at 625 ps and +79.0 ps at 689.6 ps; hold
+9.2 ps at FF in both. Electrical limits pass.

::

   Layout and run: route-10 under the 1.6 GHz grade; run g6-route10 (signoff run signoff/cbr_1g6.toml --only slack,electrical)

   Worst slack per mode and corner (ps); TNS and failing counts are setup

       mode   corner    setup    hold        TNS  failing hold fails
       -------------------------------------------------------------
       func   SS         14.4    27.5        0.0        0          0
       func   TT        105.9    16.9        0.0        0          0
       func   FF        149.4     9.2        0.0        0          0
       shift  SS       2659.4    27.5        0.0        0          0
       shift  TT       2760.0    16.9        0.0        0          0
       shift  FF       2814.7     9.2        0.0        0          0

   Worst setup slack by class, func at SS, failing or not

       class                             worst  end point <- start point
       -----------------------------------------------------------------
       output unit, from out_ready        23.2  u_output.shown[1]$_SDFF_PP0_/D <- out_ready
       other ports                        14.4  u_input.beat_data[133]$_DFFE_PP_/D <- in_data[133]
       SRAM pins                         156.1  u_patch.g_lib[1].u_ram.u_macro/addr_in[1] <- u_patch.library_address[1]$_DFF_P_/QN
       lane adders                        35.6  u_patch.g_row[1].g_column[0].u_lane.u_vertical.sum_row[12]$_DFF_P_/D <- u_patch.g_row[0].g_column[0].u_lane.horizontal[3]$_DFF_P_/QN
       detector                           25.6  u_detect.waiting[1][28]$_DFFE_PP_/D <- u_detect.beat_count[3]$_SDFFE_PP0P_/QN
       other                              50.0  u_vqueue.full$_SDFF_PP0_/D <- u_patch.release_timer[0][1]$_SDFFE_PP0P_/QN


Before and after, worst setup slack at SS in ``func`` at 625 ps:

.. list-table:: Classes, route-9 (run g6-route9) and route-10 (run g6-route10)
   :header-rows: 1

   * - Class
     - route-9 (ps)
     - route-10 (ps)
   * - Output unit, from ``out_ready``
     - -20.6
     - +23.2
   * - Other ports
     - +31.4
     - +14.4
   * - SRAM pins
     - +120.3
     - +156.1
   * - Lane adders
     - -34.0
     - +35.6
   * - Detector
     - -29.5
     - +25.6
   * - Other
     - -24.6
     - +50.0

The worst path at the grade is now a north input, ``in_data[133]`` into
``u_input.beat_data[133]``, at +14.4 ps: the input budget is absolute
(270 ps), so it keeps 335 ps at 625 ps against 399.6 ps at 689.6 ps. It
had +31.4 ps on route-9; why the input paths lost 17 ps was not examined.

4. Whole sign-off runs on route-10
==================================

Both grades were judged whole on route-10, one run after the other, each
with ``--record`` (``runs/signoff.csv`` holds both names):

- record-10-1g6: ``signoff run signoff/cbr_1g6.toml --record``:
  ``SIGNOFF PASS cbr_1g6``, 28 passed. Setup +14.4 ps at SS, hold +9.2 ps
  at FF, power 121.7 mW at TT on the workload (45.7 mW in the macros, of
  which 42.1 mW stated), static drop 2.55% on VDD and 2.91% on VSS fed at
  the strap ends (worst at a macro clock buffer at (196.5, 56.7) um),
  router DRC 0, deck DRC and LVS pass, tile interval 262.89 and pop to
  write 13 cycles.
- record-10: ``signoff run signoff/cbr.toml --record``: ``SIGNOFF PASS cbr``,
  28 passed. Setup +79.0 ps at SS, hold +9.2 ps at FF, power 110.6 mW
  (41.6 mW in the macros, of which 38.0 mW stated), static drop 2.32% on
  VDD and 2.64% on VSS (worst at the same two macro clock buffers), router
  DRC 0, deck DRC and LVS pass. Against record-9 on route-9 the drop rose
  from 2.23% and 2.24%: the tree's macro clock buffers now stand at
  x = 196.5 um, half-way up the block, where the edge feed is weakest;
  power rose 0.6% (109.9 to 110.6 mW).

Excerpts of both verdicts are in ``runs/signoff-record-10.txt``. The plan
expected about 121 mW and about 2.5% of drop at the grade; the power came
out as expected and the drop 0.4 points higher on VSS.

5. Worst paths at the grade
===========================

The five worst setup and hold paths of each mode and corner of run
``r15-1g6`` are given below with their main contributor. The run is
``signoff run signoff/cbr_1g6.toml -j 6 --record --out
build/signoff/r15-1g6`` on route-15 (``final.def`` SHA-256
9a2c00cf400ec76b...), and the tables were written by ``make worst-paths
LAYOUT_NAME=route-15 SIGNOFF_RUN=build/signoff/r15-cbr
SIGNOFF_RUN_1G6=build/signoff/r15-1g6``, which writes those of ``r15-cbr``
at 1.45 GHz into the clock tree record. The run ends SIGNOFF PASS with 28
checks passed, setup +46.0 ps at SS and hold +9.6 ps at FF.

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-15, 1.6 GHz grade, read from
``build/signoff/r15-1g6/timing``. The data path runs from the launch clock's
arrival to the end point, external delay included. Skew against is the clock
skew, after pessimism removal, that takes margin from the path. The main
contributor is the port budget where an external delay lies on the path, then
the SRAM arc where the path starts or ends at an SRAM, then clock skew where
the skew against exceeds a tenth of the data path (setup) or the library hold
time (hold), then wire or cell, whichever has more delay. Each line of the
report holds a cell's delay together with the wire into it, so wire counts
only the last wire and the ports' lines and is understated. Times are in ps.

.. list-table:: func, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_gain.sum_row[5]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.delta[7]$_DFF_P_``
     - 46.0
     - 504.2
     - 32.7
     - cell
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_gain.sum_row[5]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.delta[8]$_DFF_P_``
     - 46.8
     - 501.0
     - 33.6
     - cell
   * - ``u_patch.patch_rows[1][120]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[15].u_lane.u_horizontal.sum_row[8]$_DFF_P_``
     - 48.7
     - 499.3
     - 35.4
     - cell
   * - ``u_patch.g_row[0].g_column[3].u_lane.u_vertical.sum_row[4]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[3].u_lane.vertical[15]$_DFF_P_``
     - 50.8
     - 516.8
     - 23.3
     - cell
   * - ``u_patch.g_row[0].g_column[9].u_lane.u_vertical.sum_row[4]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[9].u_lane.vertical[15]$_DFF_P_``
     - 51.3
     - 513.3
     - 26.5
     - cell

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_detect.pix_ready$_SDFF_PP1_``
     - ``u_detect.history_inside[0][22]$_DFFE_PP_``
     - 23.9
     - 60.4
     - 16.0
     - clock skew
   * - ``u_tilebuf.g_bank[4].drained[15]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[43]$_DFF_P_``
     - 27.4
     - 84.7
     - 37.4
     - clock skew
   * - ``u_tilebuf.g_bank[0].captured[22]$_DFF_P_``
     - ``u_tilebuf.g_bank[0].word_tag[1][4]$_DFF_P_``
     - 28.2
     - 62.5
     - 12.9
     - cell
   * - ``u_tilebuf.g_bank[0].drained[9]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[39]$_DFF_P_``
     - 28.5
     - 83.3
     - 34.6
     - clock skew
   * - ``u_detect.head_row[0]$_SDFFE_PP0P_``
     - ``u_detect.word[1][2][0]$_DFFE_PP_``
     - 28.7
     - 49.9
     - 0.5
     - cell

.. list-table:: func, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 164.4
     - 399.7
     - 29.7
     - port budget
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 166.2
     - 396.5
     - 29.7
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 176.7
     - 389.0
     - 28.7
     - port budget
   * - ``in_data[194]``
     - ``u_input.detect_copy[194]$_DFFE_PP_``
     - 182.6
     - 388.6
     - 26.4
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[185]``
     - 182.7
     - 125.8
     - -3.5
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].write_data[32]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - 9.6
     - 77.2
     - 9.5
     - SRAM arc
   * - ``in_data[65]``
     - ``u_input.skid_data[65]$_DFFE_PP_``
     - 10.2
     - 52.1
     - 28.4
     - clock skew
   * - ``in_data[51]``
     - ``u_input.skid_data[51]$_DFFE_PP_``
     - 10.5
     - 52.6
     - 28.8
     - clock skew
   * - ``spare_26_14_sdf0``
     - ``u_input.beat_data[13]$_DFFE_PP_``
     - 10.7
     - 29.0
     - 0.7
     - cell
   * - ``spare_2_6_sdf0``
     - ``u_detect.word[0][4][13]$_DFFE_PP_``
     - 10.7
     - 28.8
     - 0.6
     - cell

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[194]``
     - ``u_input.detect_copy[194]$_DFFE_PP_``
     - 2712.9
     - 2207.7
     - 48.7
     - port budget
   * - ``in_data[63]``
     - ``u_input.detect_copy[63]$_DFFE_PP_``
     - 2717.4
     - 2210.0
     - 37.7
     - port budget
   * - ``in_data[233]``
     - ``u_input.detect_copy[233]$_DFFE_PP_``
     - 2725.7
     - 2193.6
     - 40.4
     - port budget
   * - ``in_data[70]``
     - ``u_input.detect_copy[70]$_DFFE_PP_``
     - 2725.9
     - 2200.8
     - 40.4
     - port budget
   * - ``in_data[85]``
     - ``u_input.beat_data[85]$_DFFE_PP_``
     - 2727.6
     - 2197.3
     - 42.3
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_detect.pix_ready$_SDFF_PP1_``
     - ``u_detect.history_inside[0][22]$_DFFE_PP_``
     - 23.9
     - 60.4
     - 16.0
     - clock skew
   * - ``u_tilebuf.g_bank[4].drained[15]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[43]$_DFF_P_``
     - 27.4
     - 84.7
     - 37.4
     - clock skew
   * - ``u_tilebuf.g_bank[0].captured[22]$_DFF_P_``
     - ``u_tilebuf.g_bank[0].word_tag[1][4]$_DFF_P_``
     - 28.2
     - 62.5
     - 12.9
     - cell
   * - ``u_tilebuf.g_bank[0].drained[9]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[39]$_DFF_P_``
     - 28.5
     - 83.3
     - 34.6
     - clock skew
   * - ``u_detect.head_row[0]$_SDFFE_PP0P_``
     - ``u_detect.word[1][2][0]$_DFFE_PP_``
     - 28.7
     - 49.9
     - 0.5
     - cell

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[194]``
     - ``u_input.detect_copy[194]$_DFFE_PP_``
     - 2827.6
     - 2118.6
     - 26.4
     - port budget
   * - ``in_data[97]``
     - ``u_input.detect_copy[97]$_DFFE_PP_``
     - 2835.4
     - 2110.3
     - 21.7
     - port budget
   * - ``in_data[224]``
     - ``u_input.detect_copy[224]$_DFFE_PP_``
     - 2835.9
     - 2109.3
     - 27.0
     - port budget
   * - ``in_data[233]``
     - ``u_input.detect_copy[233]$_DFFE_PP_``
     - 2837.2
     - 2109.3
     - 22.2
     - port budget
   * - ``in_data[195]``
     - ``u_input.detect_copy[195]$_DFFE_PP_``
     - 2838.6
     - 2102.0
     - 27.5
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].write_data[32]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - 9.6
     - 77.2
     - 9.5
     - SRAM arc
   * - ``in_data[65]``
     - ``u_input.skid_data[65]$_DFFE_PP_``
     - 10.2
     - 52.1
     - 28.4
     - clock skew
   * - ``in_data[51]``
     - ``u_input.skid_data[51]$_DFFE_PP_``
     - 10.5
     - 52.6
     - 28.8
     - clock skew
   * - ``spare_26_14_sdf0``
     - ``u_input.beat_data[13]$_DFFE_PP_``
     - 10.7
     - 29.0
     - 0.7
     - cell
   * - ``spare_2_6_sdf0``
     - ``u_detect.word[0][4][13]$_DFFE_PP_``
     - 10.7
     - 28.8
     - 0.6
     - cell

.. end generated worst paths

Each setup slack in the ``func`` tables lies 64.6 ps below that of the
same path in ``r15-cbr``, the difference of the two periods, and the same
five paths lead at SS. They are lane paths at +46.0 to +51.3 ps. The worst
two run from the bias-gain adder's ``u_gain.sum_row[5]`` into ``delta[7]``
and ``delta[8]`` of the lane ``g_row[0].g_column[13]``, the third from
``u_patch.patch_rows[1][120]`` into the horizontal-shift adder of
``g_row[1].g_column[15]``, and the last two into ``vertical[15]`` of the
vertical-shift adder. Their data paths are mostly cell delay. The port
paths follow at SS, ``out_ready`` into ``u_output.shown[1]`` at +60.6 ps
and ``in_data[194]`` into ``u_input.detect_copy[194]`` at +67.9 ps (end
point slacks of ``r15-1g6``, ``timing/func/SS/sta.tsv``). The hold tables
and the ``shift`` tables equal those of ``r15-cbr``, since neither depends
on the functional period.

6. North inputs on route-11
===========================

Run route11-1g6 (``signoff run signoff/cbr_1g6.toml`` on route-11, the
release 1.3 layout) gives the grade's worst setup path as ``in_data[113]``
into ``u_input.beat_data[113]`` at +16.0 ps, and ``in_data[133]`` into
``u_input.beat_data[133]`` at +16.2 ps; the spares left these paths 1.6 ps
better than on route-10. The path of ``in_data[133]`` at SS, from the run's
``timing/func/SS/setup.rpt``:

- Port reference: the input budget of 270 ps counts from the clock arrival
  at ``u_patch.library_even_data[12]`` (``CLK`` at 337.3 ps), the register
  that the constraints' ``at_mean_arrival`` picks.
- Capture: ``u_input.beat_data[133]`` is clocked at 299.3 ps, 38.0 ps before
  that reference, by ``clkbuf_leaf_113_clk`` (43 registers) of the ungated
  branch.
- Data path: 269.6 ps from the port to the register: the wire from the pin
  (1.2 ps), the input buffer (22.9 ps), two AO32 gates of the input
  unit's capture logic (83.3 ps), and six hold buffers (161.9 ps) that the
  flow put in for the hold side of the same budget.

The cause is the register's clock arrival against the port's reference
(38.0 ps) together with the hold buffers that the same reference called
for; the wire from the pin and the register's place cost almost nothing.
On route-9 the same path had +31.4 ps; the 17 ps that route-10 lost came
with route-10's new tree and hold repair, and were not split further. Not
fixed in route-11: a later clock at the input unit's capture registers
(within the 30 ps of sign-off's port-register rule) needs a new leaf buffer
or a re-clustered leaf net, and fewer hold buffers need the hold repair
again, both changes to cells and the tree of the tape-out layout, which the
spares stage keeps as route-10 has them (design review, R23). The path
keeps +16.0 ps at 1.6 GHz and +80.6 ps at 1.45 GHz.
