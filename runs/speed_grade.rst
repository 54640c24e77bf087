======================================
1.6 GHz grade: measurement and closure
======================================

This record follows the 1.6 GHz grade (specification, section "Speed
grade: 1.6 GHz") from the release 1.1 layout to the layout that signs off
at both grades. Every figure names the run that gave it. The tables of
worst slack and failing end points are the output of
``scripts/grade_paths`` on the sign-off command's timing folder of that run.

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
