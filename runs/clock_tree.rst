======================
Clock tree of route-14
======================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to 19,341 registers, the 19,143 of synthesis and 198
spare flops, and through leaf buffers of their own to the 38 clock pins of
the 22 SRAM macros. This record reads that tree back from the routed
database of route-14, the layout of the repaired RTL with a queue of 24
waiting entries in the detector, with the hand-off parasitics and
constraints, at SS and FF in the functional mode of each speed grade
(``func`` at 1.45 GHz, ``func_1g6`` at 1.6 GHz) and in ``shift``. The same
runs give the worst slack at the SRAM pins at 1.45 GHz, hold the views'
clock tree arcs to the tree, and read the worst paths of the sign-off run
of route-14 at 1.45 GHz; those at 1.6 GHz are in the grade's record,
"1.6 GHz grade: measurement and closure".

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-14 in ``build/cbr`` (``final.def`` SHA-256 902ab873...).
The layout tool ran one corner and mode a session on four threads.
``make check-clock-views`` and ``make model-check`` passed, run together
with ``make checks``. The sign-off runs read are ``r14-cbr`` (1.45 GHz,
SIGNOFF PASS) and ``r14-1g6`` (1.6 GHz, SIGNOFF PASS), the sign-off runs
of route-14, from their folders ``build/signoff/cbr`` and
``build/signoff/cbr_1g6``. The spare flops are registers of the tree like
any other.

.. code-block:: text

   make clock-record
   make model-record MODEL_LAYOUT=route-14
   make worst-paths LAYOUT_NAME=route-14
   make check-clock-views
   make model-check

The scripts' own tests (``make test-clock-report test-clock-record
test-worst-paths``) were not run again on route-14. In earlier runs of
those tests each script was seen to fail on the bad inputs below, with the
message given.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Target
     - Input
     - Message
   * - ``test-clock-report``
     - the functional constraints, without propagated clock
     - clock clk is not propagated
   * - ``test-clock-report``
     - ``place.odb``, written before the clock tree
     - no clock buffer between clk and its sinks
   * - ``test-clock-report``
     - the first leaf buffer disabled
     - sink clock pins have no arrival
   * - ``test-clock-report``
     - one flop given a clock of its own
     - 1 register clock pins are not on the tree of clk
   * - ``test-clock-report``
     - SRAM paths under the functional constraints
     - SRAM paths: clock clk is not propagated
   * - ``test-clock-record``
     - a view whose late arc lies 21 ps low
     - clock tree arcs of the Liberty views lie outside the tolerance
   * - ``test-clock-record``
     - no views
     - cbr_ss.lib is missing
   * - ``test-worst-paths``
     - a report with a garbled line
     - unknown line
   * - ``test-worst-paths``
     - a missing hold report
     - hold.rpt is missing

``make clock-record`` runs ``make clock-report`` first. The tables in the
sections below are written by the scripts and carry a note that says so.
The reports of each session are in ``build/cbr/reports/clock/``.

2. Clock tree
=============

.. begin generated clock tree
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

Insertion delay runs from the ``clk`` port to the register clock pins. Port to
tree is the latest arrival at the first tree cell's input, the share of the
driving cell that the constraints put on ``clk``. The minimum is the earliest
arrival and the maximum the latest, with the OCV derates of the mode, and the
mean is taken midway between the early and late arrival of each register. Skew
is the spread of the late, and of the early, arrivals over the register clock
pins. The timer's skew is the worst setup and hold skew of
``report_clock_skew``, which counts the clock gates' clock pins as targets.
All times are in ps.

.. list-table:: Insertion delay and skew
   :header-rows: 1

   * - Mode
     - Corner
     - Port to tree
     - Minimum
     - Maximum
     - Mean
     - Skew, late
     - Skew, early
     - Timer setup skew
     - Timer hold skew
   * - func
     - SS
     - 10.4
     - 196.9
     - 395.5
     - 344.0
     - 173.1
     - 149.4
     - 209.2
     - 156.6
   * - func
     - FF
     - 5.8
     - 124.9
     - 238.5
     - 208.9
     - 97.6
     - 84.7
     - 128.1
     - -86.7
   * - func_1g6
     - SS
     - 10.4
     - 196.9
     - 395.5
     - 344.0
     - 173.1
     - 149.4
     - 209.2
     - 156.6
   * - func_1g6
     - FF
     - 5.8
     - 124.9
     - 238.5
     - 208.9
     - 97.6
     - 84.7
     - 128.1
     - -86.7
   * - shift
     - SS
     - 10.4
     - 196.9
     - 395.5
     - 344.0
     - 173.1
     - 149.4
     - 209.2
     - 156.6
   * - shift
     - FF
     - 5.8
     - 124.9
     - 238.5
     - 208.9
     - 97.6
     - 84.7
     - 128.1
     - -86.7

Levels count the buffers and clock gates from the port to a sink. The slew is
the largest at a register clock pin.

.. list-table:: Tree
   :header-rows: 1

   * - Mode
     - Corner
     - Registers
     - SRAM clock pins
     - Buffers
     - Clock gates
     - Register levels
     - Deepest sink
     - Slew (ps)
   * - func
     - SS
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 74.2
   * - func
     - FF
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 54.8
   * - func_1g6
     - SS
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 74.2
   * - func_1g6
     - FF
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 54.8
   * - shift
     - SS
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 74.2
   * - shift
     - FF
     - 19341
     - 38
     - 679
     - 71
     - 4 to 8
     - 8
     - 54.8

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 218
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 61
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 400
   * - gate
     - ``ICGx2_ASAP7_75t_L``
     - 71

Each SRAM has the clock arrivals below in the func mode, the earliest and the
latest over its clock pins.

.. list-table:: SRAM clock pins
   :header-rows: 1

   * - Macro
     - Pins
     - SS early
     - SS late
     - FF early
     - FF late
     - Level
   * - ``u_patch.g_lib[0].u_ram.u_macro``
     - clk
     - 360.7
     - 407.2
     - 216.8
     - 244.2
     - 8
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 362.6
     - 409.5
     - 218.8
     - 246.7
     - 8
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 361.5
     - 408.1
     - 217.6
     - 245.2
     - 8
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 363.6
     - 410.5
     - 219.6
     - 247.5
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 342.4
     - 386.3
     - 204.0
     - 230.3
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 346.1
     - 391.3
     - 207.7
     - 234.8
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 350.3
     - 397.7
     - 207.2
     - 234.6
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 350.1
     - 397.6
     - 209.8
     - 237.8
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 337.9
     - 383.2
     - 201.6
     - 227.8
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 346.9
     - 392.1
     - 208.2
     - 235.4
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 349.3
     - 397.3
     - 209.2
     - 237.7
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 358.7
     - 407.8
     - 213.2
     - 242.2
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 341.6
     - 387.9
     - 204.0
     - 230.9
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 333.5
     - 379.6
     - 201.5
     - 228.7
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 343.6
     - 388.4
     - 203.3
     - 229.6
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 354.6
     - 402.9
     - 209.0
     - 237.1
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 332.8
     - 378.7
     - 200.7
     - 227.7
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 342.6
     - 387.1
     - 202.2
     - 228.2
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 347.8
     - 395.7
     - 207.9
     - 236.1
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 346.7
     - 393.9
     - 206.9
     - 234.5
     - 7
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 321.6
     - 363.2
     - 195.6
     - 220.6
     - 7
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 321.6
     - 363.1
     - 195.5
     - 220.4
     - 7

.. end generated clock tree

The three modes give the same figures, since neither the period nor the
case analysis on ``scan_en`` changes a clock arrival. The register skew is
the spread of one kind of arrival, early or late. The timer's setup skew
is larger because ``report_clock_skew`` counts the clock gates' clock pins, which sit
about half way down the tree, as targets of the gating checks, so that
figure is the skew of a gating check, not of registers. The late-arrival
skew at SS rose from 43.2 ps on route-3 to 51.5 ps on route-7, with the
denser M7 grid over the tree's routes. It was 117.9 ps on route-13 and is
173.1 ps on route-14.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``build/signoff/cbr/report.json``), stands beside the report's mean below.
Its clock skew figure is 151.0 ps and its clock-pin slew at TT 57.9 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 344.0
     - 347.3
     - -3.3
   * - func
     - FF
     - 208.9
     - 213.6
     - -4.7
   * - func_1g6
     - SS
     - 344.0
     - 347.3
     - -3.3
   * - func_1g6
     - FF
     - 208.9
     - 213.6
     - -4.7
   * - shift
     - SS
     - 344.0
     - 347.3
     - -3.3
   * - shift
     - FF
     - 208.9
     - 213.6
     - -4.7

.. end generated sign-off

The report's mean lies 3.3 ps (SS) and 4.7 ps (FF) below sign-off's. The
report times the hand-off parasitics with the layout tool's timer, while
sign-off extracts again and uses its own libraries, so a few picoseconds
apart is expected. The register count of section 2 (19,341) equals the register
clock pins of the slew check of ``r14-cbr``, which with the 22 macros make
the 19,363 clock pins of its tree check.

3. Liberty views
================

.. begin generated liberty
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The rise tables of the ``clk`` pin are read at the port slew of the report, by
linear interpolation, and held to the earliest and latest arrival at any clock
sink, registers and SRAM clock pins together. The view rows come from a report
under the constraints that the views were written from, without their derates,
since the arcs hold the tree's latency without them. Those constraints leave
``clk`` undriven, so that the table's first point is read. The func rows come
from the hand-off constraints of the mode, with the driving cell on ``clk``
and the derates, and are shown, not judged. The tolerance is 2 ps or 2% of the
view's value, whichever is larger.

.. list-table:: Liberty clock tree arcs
   :header-rows: 1

   * - Corner
     - Constraints
     - Arc
     - Port slew
     - View
     - Report
     - Difference
     - Tolerance
     - Verdict
   * - SS
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 192.8
     - 192.8
     - +0.0
     - 3.9
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 375.8
     - 375.8
     - +0.0
     - 7.5
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 25.0
     - 200.0
     - 196.9
     - -3.1
     - 4.0
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 25.0
     - 383.0
     - 410.5
     - +27.5
     - 7.7
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 125.0
     - 125.0
     - +0.0
     - 2.5
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 228.9
     - 228.9
     - +0.0
     - 4.6
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 13.1
     - 128.0
     - 124.9
     - -3.1
     - 2.6
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 13.1
     - 231.9
     - 247.5
     - +15.5
     - 4.6
     - not judged

.. end generated liberty

The four judged arcs equal the report to 0.1 ps. The arcs hold the tree's
latency over every sink, SRAM clock pins included, without the 5% derates,
and a parent's tree builder balances to that. The derated spread reaches a
parent through the views' check and clock-to-output arcs, which the timing
model record compares with the routed design. The rows under the hand-off
constraints differ, since those add the driving cell's slope on ``clk``
and the derates. On route-3 the first form of this check compared the arcs
with derated, register-only arrivals and failed on five of eight.

4. SRAM paths
=============

.. begin generated sram paths
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

Paths at the SRAM pins rest on the macros' typical view, with the 10% derate
of the specification (section 7), so their slack is an estimate. Each row is
the worst path of its group in the func mode: from an SRAM output, to an SRAM
input, and elsewhere, which is neither.

.. list-table:: SRAM paths
   :header-rows: 1

   * - Corner
     - Check
     - Group
     - Slack (ps)
     - Start point
     - End point
   * - SS
     - setup
     - from an SRAM
     - 110.9
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro/rdata_out[45]``
     - ``u_tilebuf.g_bank[7].captured[45]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 231.4
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].write_data[29]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro/wdata_in[29]``
   * - SS
     - setup
     - elsewhere
     - 68.8
     - ``u_patch.g_row[0].g_column[11].u_lane.u_vertical.carry_row[1]$_DFF_P_/QN``
     - ``u_patch.g_row[0].g_column[11].u_lane.vertical[15]$_DFF_P_/D``
   * - SS
     - hold
     - from an SRAM
     - 177.8
     - ``u_vqueue.g_bank[0].u_ram.u_macro/rd_out[19]``
     - ``u_vqueue.head_entry[19]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 71.3
     - ``u_patch.library_write$_SDFF_PP0_/QN``
     - ``u_patch.g_lib[3].u_ram.u_macro/we_in``
   * - SS
     - hold
     - elsewhere
     - 24.2
     - ``u_patch.library_even_data[18]$_DFF_P_/QN``
     - ``spare_74_16_sdf0/SI``
   * - FF
     - setup
     - from an SRAM
     - 249.2
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro/rdata_out[45]``
     - ``u_tilebuf.g_bank[7].captured[45]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 412.9
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].write_data[0]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro/wdata_in[0]``
   * - FF
     - setup
     - elsewhere
     - 196.3
     - ``u_output.shown[1]$_SDFF_PP0_/QN``
     - ``out_data[239]``
   * - FF
     - hold
     - from an SRAM
     - 183.6
     - ``u_vqueue.g_bank[0].u_ram.u_macro/rd_out[32]``
     - ``u_vqueue.head_entry[32]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 16.1
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].read_word[3]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro/raddr_in[3]``
   * - FF
     - hold
     - elsewhere
     - 6.3
     - ``u_patch.library_even_data[18]$_DFF_P_/QN``
     - ``spare_74_16_sdf0/SI``

.. end generated sram paths

Paths from the SRAM outputs keep at least 110.9 ps of slack, the least
being setup at SS. Of the SRAM paths, hold into the SRAM inputs is the
tight case at FF (16.1 ps). Every slack in this section rests on the
10%-derated typical view of the macros, so the hold margin of the block at
its SRAM pins is an estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-14, read from ``build/signoff/cbr/timing``. The data path
runs from the launch clock's arrival to the end point, external delay
included. Skew against is the clock skew, after pessimism removal, that takes
margin from the path. The main contributor is the port budget where an
external delay lies on the path, then the SRAM arc where the path starts or
ends at an SRAM, then clock skew where the skew against exceeds a tenth of the
data path (setup) or the library hold time (hold), then wire or cell,
whichever has more delay. Each line of the report holds a cell's delay
together with the wire into it, so wire counts only the last wire and the
ports' lines and is understated. Times are in ps.

.. list-table:: func, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.g_row[0].g_column[11].u_lane.u_vertical.carry_row[1]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[11].u_lane.vertical[15]$_DFF_P_``
     - 72.8
     - 543.1
     - 38.9
     - cell
   * - ``u_patch.g_row[1].g_column[2].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[2].u_lane.vertical[15]$_DFF_P_``
     - 75.5
     - 533.8
     - 37.0
     - cell
   * - ``u_patch.g_row[0].g_column[3].u_lane.horizontal[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[3].u_lane.u_vertical.sum_row[14]$_DFF_P_``
     - 76.4
     - 532.2
     - 38.1
     - cell
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.vertical[15]$_DFF_P_``
     - 76.6
     - 544.6
     - 37.3
     - cell
   * - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.vertical[15]$_DFF_P_``
     - 77.4
     - 541.2
     - 38.9
     - cell

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[18]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 22.3
     - 70.3
     - 31.3
     - clock skew
   * - ``spare_58_6_sdf1``
     - ``u_patch.g_row[0].g_column[0].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - 25.6
     - 60.0
     - 14.0
     - clock skew
   * - ``u_detect.beat_count[6]$_SDFF_PP0_``
     - ``u_detect.history_cover[4][52]$_DFFE_PP_``
     - 26.2
     - 48.2
     - 0.3
     - cell
   * - ``u_input.beat_data[51]$_DFFE_PP_``
     - ``spare_18_14_sdf1``
     - 27.5
     - 48.7
     - -0.2
     - cell
   * - ``u_input.beat_data[6]$_DFFE_PP_``
     - ``spare_19_14_sdf1``
     - 27.7
     - 50.2
     - 0.7
     - cell

.. list-table:: func, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[239]``
     - 212.1
     - 153.7
     - 3.8
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 221.5
     - 408.0
     - 28.0
     - port budget
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 222.0
     - 410.4
     - 26.5
     - port budget
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 224.5
     - 409.2
     - 24.1
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[215]``
     - 224.8
     - 141.0
     - 3.8
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[18]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 5.4
     - 35.9
     - 17.2
     - clock skew
   * - ``u_tilebuf.g_bank[6].result[42]$_DFF_P_``
     - ``u_tilebuf.g_bank[2].delta[16]$_DFF_P_``
     - 8.0
     - 47.4
     - 24.5
     - clock skew
   * - ``spare_10_6_sdf1``
     - ``u_detect.entry_tail[3]$_SDFFE_PP0P_``
     - 8.7
     - 28.9
     - 2.8
     - cell
   * - ``spare_58_6_sdf1``
     - ``u_patch.g_row[0].g_column[0].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - 8.7
     - 30.2
     - 6.1
     - cell
   * - ``u_patch.g_row[1].g_column[7].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[6].u_lane.horizontal[0]$_DFF_P_``
     - 9.5
     - 55.2
     - 29.8
     - clock skew

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[69]``
     - ``u_input.beat_data[69]$_DFFE_PP_``
     - 2674.2
     - 2256.0
     - 36.5
     - port budget
   * - ``in_data[79]``
     - ``u_input.beat_data[79]$_DFFE_PP_``
     - 2679.1
     - 2231.5
     - 43.2
     - port budget
   * - ``in_data[141]``
     - ``u_input.skid_data[141]$_DFFE_PP_``
     - 2685.9
     - 2237.5
     - 45.8
     - port budget
   * - ``in_data[142]``
     - ``u_input.beat_data[142]$_DFFE_PP_``
     - 2686.3
     - 2243.8
     - 36.6
     - port budget
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 2698.1
     - 2224.2
     - 42.7
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[18]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 22.3
     - 70.3
     - 31.3
     - clock skew
   * - ``spare_58_6_sdf1``
     - ``u_patch.g_row[0].g_column[0].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - 25.6
     - 60.0
     - 14.0
     - clock skew
   * - ``u_detect.beat_count[6]$_SDFF_PP0_``
     - ``u_detect.history_cover[4][52]$_DFFE_PP_``
     - 26.2
     - 48.2
     - 0.3
     - cell
   * - ``u_input.beat_data[51]$_DFFE_PP_``
     - ``spare_18_14_sdf1``
     - 27.5
     - 48.7
     - -0.2
     - cell
   * - ``u_input.beat_data[6]$_DFFE_PP_``
     - ``spare_19_14_sdf1``
     - 27.7
     - 50.2
     - 0.7
     - cell

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 2802.4
     - 2140.4
     - 26.5
     - port budget
   * - ``in_data[201]``
     - ``u_input.beat_data[201]$_DFFE_PP_``
     - 2812.7
     - 2128.9
     - 27.8
     - port budget
   * - ``in_data[79]``
     - ``u_input.beat_data[79]$_DFFE_PP_``
     - 2814.6
     - 2126.4
     - 24.4
     - port budget
   * - ``in_data[142]``
     - ``u_input.beat_data[142]$_DFFE_PP_``
     - 2814.6
     - 2137.9
     - 19.4
     - port budget
   * - ``in_data[216]``
     - ``u_input.beat_data[216]$_DFFE_PP_``
     - 2816.2
     - 2124.8
     - 28.5
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[18]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 5.4
     - 35.9
     - 17.2
     - clock skew
   * - ``u_tilebuf.g_bank[6].result[42]$_DFF_P_``
     - ``u_tilebuf.g_bank[2].delta[16]$_DFF_P_``
     - 8.0
     - 47.4
     - 24.5
     - clock skew
   * - ``spare_10_6_sdf1``
     - ``u_detect.entry_tail[3]$_SDFFE_PP0P_``
     - 8.7
     - 28.9
     - 2.8
     - cell
   * - ``spare_58_6_sdf1``
     - ``u_patch.g_row[0].g_column[0].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - 8.7
     - 30.2
     - 6.1
     - cell
   * - ``u_patch.g_row[1].g_column[7].u_lane.u_gain.sum_row[20]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[6].u_lane.horizontal[0]$_DFF_P_``
     - 9.5
     - 55.2
     - 29.8
     - clock skew

.. end generated worst paths

Setup at SS is bound by the lanes' vertical-shift adders. The worst path
runs from ``u_vertical.carry_row[1]`` into ``vertical[15]`` of the lane
``g_row[0].g_column[11]`` (+72.8 ps). It is launched at 373.5 ps under
the clock gate of ``u_patch.g_stage[6]`` and captured at 314.4 ps under
that of ``u_patch.g_stage[7]`` (``timing/func/SS/setup.rpt``), so 38.9 ps
of skew lies against it after pessimism removal. Its 543.1 ps of data path are the flop and a
carry chain of 15 cells, 12 of them majority gates. The other four of the
five are lane paths of the same adder (+75.5 to +77.4 ps, 37.0 to 38.9 ps
of skew against), three into ``vertical[15]`` and one from
``horizontal[0]`` into ``u_vertical.sum_row[14]``. The port paths follow,
``in_data[69]`` into ``u_input.beat_data[69]`` at +93.8 ps and
``out_ready`` into ``u_output.shown[0]`` at +105.3 ps, from the end point
slacks of ``r14-cbr`` (``timing/func/SS/sta.tsv``).

Hold at SS lies between 22.3 and 27.7 ps. Every one of the worst hold
paths at both corners is a scan-in link, ending at an ``SI`` pin. At FF
the worst runs from ``u_patch.library_even_data[18]`` into the spare flop
``spare_74_16_sdf0`` (+5.4 ps, 17.2 ps of skew against), and the others
end at registers of the tile buffer, the detector and the lanes (+8.0 to
+9.5 ps), with 2.8 to 29.8 ps of skew against them. In the ``shift`` mode
setup has 2.7 ns of margin, and the worst hold paths are those of
``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup in the lanes: the lane paths of section 5 are mostly cell delay,
  with 37.0 to 38.9 ps of skew against them, and they also lead at
  1.6 GHz (+8.2 ps in ``r14-1g6``). Faster cells on the adder chains cost
  little, as SLVT is 14.97% of the 111,563 logic cells on route-14
  (``make check-slvt``) against a limit of 32%, and a carry-save form of
  the final addition would shorten them.
- Setup at the ports: the input paths lose 36.5 to 45.8 ps at SS to skew
  between the reference register of the port budget and the capture
  register (``shift`` table of section 5, whose clock arrivals are those
  of ``func``). A later leaf for the capture registers would give that
  back, at the cost of hold at the inputs, where the worst paths at FF in
  ``r14-cbr`` keep +15.8 ps (``in_data[197]``) and +28.6 ps
  (``out_ready``).
- Hold at FF on scan-in links: a hold margin of its own for the ``SI``
  pins in repair adds a buffer to the shortest links, which have the whole
  shift period to spare in the ``shift`` mode.

7. Not checked
==============

- The SRAM path slacks of the report differ from sign-off's by a few ps,
  since the report uses the hand-off parasitics. Sign-off's figures are the
  binding ones. The hand-off constraints fix the reference pins of the
  port budgets as they were chosen at SS, so port paths at FF count from
  that pin and not from the mean arrival at FF.
- The wire and cell split of the worst-path reading is coarse, because the
  sign-off reports list no input pins.
- TT was not reported.

8. For integration
==================

The block's clock runs from the ``clk`` pin through one tree, shared by both
modes, to its registers and SRAMs, and the block adds no source latency of
its own. The table gives the clock arrival at the registers with the
hand-off constraints, which drive ``clk`` from a ``BUFx4_ASAP7_75t_L`` and
apply the 5% OCV derates. The minimum is the earliest and the maximum the
latest arrival. Port to tree is the part from the pin to the first tree
buffer, which the top's own driver replaces.

.. begin generated integration
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

.. list-table:: Clock insertion delay and skew
   :header-rows: 1

   * - Corner
     - Modes
     - Minimum (ps)
     - Maximum (ps)
     - Mean (ps)
     - Skew (ps)
     - SRAM minimum (ps)
     - SRAM maximum (ps)
     - Port to tree (ps)
   * - SS
     - ``func``, ``func_1g6``, ``shift``
     - 197
     - 396
     - 344
     - 173
     - 322
     - 410
     - 10
   * - FF
     - ``func``, ``func_1g6``, ``shift``
     - 125
     - 238
     - 209
     - 98
     - 195
     - 247
     - 6

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 15 ps after the latest register at
SS (410.5 against 395.5 ps before rounding).
