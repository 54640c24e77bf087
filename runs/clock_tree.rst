======================
Clock tree of route-13
======================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to 18,535 registers, the 18,335 of synthesis and 200
spare flops, and through leaf buffers of their own to the 38 clock pins of
the 22 SRAM macros. This record reads that tree back from the routed
database of route-13, the layout of the repaired RTL, with the hand-off
parasitics and constraints, at SS and FF in the functional mode of each
speed grade (``func`` at 1.45 GHz, ``func_1g6`` at 1.6 GHz) and in
``shift``. The same runs give the worst slack at the SRAM pins at
1.45 GHz, hold the views' clock tree arcs to the tree, and read the worst
paths of the sign-off run of route-13 at 1.45 GHz; those at 1.6 GHz are in
the grade's record, "1.6 GHz grade: measurement and closure".

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-13 in ``build/cbr`` (``final.def`` SHA-256 07b29d8a...).
The layout tool ran one corner and mode a session on four threads.
``make check-clock-views`` passed. The sign-off runs read are ``r13-cbr``
(1.45 GHz) and ``r13-1g6`` (1.6 GHz), the sign-off runs of route-13, from
their folders ``build/signoff/cbr`` and ``build/signoff/cbr_1g6``. The
spare flops are registers of the tree like any other.

.. code-block:: text

   make clock-record
   make check-clock-views
   make model-record MODEL_LAYOUT=route-13
   make worst-paths LAYOUT_NAME=route-13

The scripts' own tests (``make test-clock-report test-clock-record
test-worst-paths``) were not run again on route-13. In earlier runs of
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
     - 19.0
     - 260.3
     - 411.9
     - 360.7
     - 117.9
     - 100.1
     - 211.4
     - 140.9
   * - func
     - FF
     - 10.8
     - 162.4
     - 252.1
     - 221.3
     - 68.8
     - 58.3
     - 133.2
     - 80.6
   * - func_1g6
     - SS
     - 19.0
     - 260.3
     - 411.9
     - 360.7
     - 117.9
     - 100.1
     - 211.4
     - 140.9
   * - func_1g6
     - FF
     - 10.8
     - 162.4
     - 252.1
     - 221.3
     - 68.8
     - 58.3
     - 133.2
     - 80.6
   * - shift
     - SS
     - 19.0
     - 260.3
     - 411.9
     - 360.7
     - 117.9
     - 100.1
     - 211.4
     - 140.9
   * - shift
     - FF
     - 10.8
     - 162.4
     - 252.1
     - 221.3
     - 68.8
     - 58.3
     - 133.2
     - 80.6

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
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 65.9
   * - func
     - FF
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 44.0
   * - func_1g6
     - SS
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 65.9
   * - func_1g6
     - FF
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 44.0
   * - shift
     - SS
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 65.9
   * - shift
     - FF
     - 18535
     - 38
     - 904
     - 71
     - 6 to 11
     - 11
     - 44.0

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 386
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 68
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 450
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
     - 376.4
     - 425.8
     - 226.0
     - 255.2
     - 9
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 379.1
     - 429.0
     - 228.8
     - 258.5
     - 9
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 377.4
     - 427.0
     - 227.0
     - 256.4
     - 9
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 379.6
     - 429.6
     - 229.2
     - 259.1
     - 9
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 360.6
     - 408.0
     - 219.6
     - 248.1
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 358.4
     - 406.1
     - 218.1
     - 247.0
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 355.2
     - 403.8
     - 218.8
     - 248.6
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 371.0
     - 423.5
     - 222.2
     - 253.2
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 357.9
     - 405.5
     - 217.5
     - 246.3
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 362.7
     - 411.7
     - 220.6
     - 250.4
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 372.8
     - 425.6
     - 223.9
     - 255.3
     - 8
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 362.7
     - 414.8
     - 219.4
     - 250.6
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 344.8
     - 391.9
     - 212.4
     - 241.5
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 351.5
     - 398.1
     - 212.4
     - 240.3
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 362.7
     - 410.7
     - 218.2
     - 246.8
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 354.1
     - 403.9
     - 211.6
     - 240.8
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 347.0
     - 393.1
     - 210.3
     - 238.1
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 350.6
     - 397.1
     - 211.4
     - 239.2
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 355.7
     - 405.8
     - 213.2
     - 242.7
     - 8
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 363.9
     - 414.8
     - 216.0
     - 245.7
     - 8
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 336.6
     - 381.9
     - 206.9
     - 234.6
     - 7
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 337.7
     - 383.2
     - 207.9
     - 235.8
     - 7

.. end generated clock tree

The three modes give the same figures, since neither the period nor the
case analysis on ``scan_en`` changes a clock arrival. The register skew is the spread of
one kind of arrival, early or late. The timer's setup skew is much larger
because ``report_clock_skew`` counts the clock gates' clock pins, which sit
about half way down the tree, as targets of the gating checks, so that
figure is the skew of a gating check, not of registers. The late-arrival
skew at SS rose from 43.2 ps on route-3 to 51.5 ps on route-7, with the
denser M7 grid over the tree's routes; on route-13 it is 117.9 ps.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``build/signoff/cbr/report.json``), stands beside the report's mean below.
Its clock skew figure is 109.6 ps and its clock-pin slew at TT 49.0 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 360.7
     - 367.1
     - -6.4
   * - func
     - FF
     - 221.3
     - 228.1
     - -6.8
   * - func_1g6
     - SS
     - 360.7
     - 367.1
     - -6.4
   * - func_1g6
     - FF
     - 221.3
     - 228.1
     - -6.8
   * - shift
     - SS
     - 360.7
     - 367.1
     - -6.4
   * - shift
     - FF
     - 221.3
     - 228.1
     - -6.8

.. end generated sign-off

The report's mean lies 6.4 to 6.8 ps below sign-off's. The report times
the hand-off parasitics with the layout tool's timer, while sign-off
extracts again and uses its own libraries, so a few picoseconds apart is
expected. The register count of section 2 (18,535) equals the register
clock pins of the slew check of ``r13-cbr``, which with the 22 macros make
the 18,557 clock pins of its tree check.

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
     - 250.6
     - 250.6
     - +0.0
     - 5.0
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 385.4
     - 385.4
     - +0.0
     - 7.7
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 39.5
     - 261.5
     - 260.3
     - -1.2
     - 5.2
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 39.5
     - 396.2
     - 429.6
     - +33.4
     - 7.9
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 161.4
     - 161.4
     - +0.0
     - 3.2
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 237.1
     - 237.1
     - +0.0
     - 4.7
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 20.4
     - 165.5
     - 162.4
     - -3.1
     - 3.3
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 20.4
     - 241.1
     - 259.1
     - +17.9
     - 4.8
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
     - 228.2
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[77]``
     - ``u_patch.patch_rows[1][77]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 215.7
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].write_data[35]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro/wdata_in[35]``
   * - SS
     - setup
     - elsewhere
     - 88.5
     - ``u_tilebuf.g_bank[3].use_read$_SDFF_PP0_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].write_data[8]$_DFF_P_/D``
   * - SS
     - hold
     - from an SRAM
     - 175.8
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro/rdata_out[32]``
     - ``u_tilebuf.g_bank[5].captured[32]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 56.0
     - ``u_patch.library_address[6]$_DFF_P_/QN``
     - ``u_patch.g_lib[0].u_ram.u_macro/addr_in[6]``
   * - SS
     - hold
     - elsewhere
     - 24.6
     - ``u_patch.g_row[0].g_column[10].u_lane.u_horizontal.carry_row[7]$_DFF_P_/QN``
     - ``u_patch.patch_rows[0][64]$_DFF_P_/SI``
   * - FF
     - setup
     - from an SRAM
     - 321.4
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[74]``
     - ``u_patch.patch_rows[1][74]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 413.5
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].write_data[35]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro/wdata_in[35]``
   * - FF
     - setup
     - elsewhere
     - 223.8
     - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_/D``
   * - FF
     - hold
     - from an SRAM
     - 175.0
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro/rdata_out[62]``
     - ``u_tilebuf.g_bank[5].drained[62]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 14.1
     - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].read_word[2]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro/raddr_in[2]``
   * - FF
     - hold
     - elsewhere
     - 7.9
     - ``u_patch.g_row[1].g_column[5].u_lane.pixel_base[3]$_DFF_P_/QN``
     - ``u_patch.patch_rows[1][48]$_DFF_P_/SI``

.. end generated sram paths

Paths from the SRAM outputs keep more than 170 ps of slack in every row.
Of the SRAM paths, hold into the SRAM inputs is the tight case at FF
(14.1 ps). Every slack in this section rests on the 10%-derated typical
view of the macros, so the hold margin of the block at its SRAM pins is an
estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-13, read from ``build/signoff/cbr/timing``. The data path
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
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 107.1
     - 496.0
     - 47.0
     - port budget
   * - ``in_data[228]``
     - ``u_input.beat_data[228]$_DFFE_PP_``
     - 107.7
     - 505.6
     - 38.3
     - port budget
   * - ``in_data[49]``
     - ``u_input.beat_data[49]$_DFFE_PP_``
     - 107.7
     - 496.9
     - 51.1
     - port budget
   * - ``u_patch.g_row[1].g_column[0].u_lane.horizontal[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[0].u_lane.u_vertical.sum_row[13]$_DFF_P_``
     - 110.3
     - 511.7
     - 24.7
     - cell
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 110.4
     - 505.5
     - 38.4
     - port budget

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[112]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 22.3
     - 78.2
     - 42.3
     - clock skew
   * - ``u_patch.g_row[0].g_column[10].u_lane.u_horizontal.carry_row[7]$_DFF_P_``
     - ``u_patch.patch_rows[0][64]$_DFF_P_``
     - 24.5
     - 92.2
     - 52.4
     - clock skew
   * - ``u_patch.g_row[1].g_column[3].u_lane.u_horizontal.sum_row[9]$_DFF_P_``
     - ``u_patch.patch_rows[1][0]$_DFF_P_``
     - 25.9
     - 100.2
     - 54.8
     - clock skew
   * - ``u_patch.g_row[0].g_column[13].u_lane.pixel_base[5]$_DFF_P_``
     - ``u_patch.patch_rows[0][120]$_DFF_P_``
     - 26.2
     - 99.4
     - 54.3
     - clock skew
   * - ``u_tilebuf.g_bank[6].word_tag[3][0]$_DFF_P_``
     - ``u_tilebuf.g_bank[6].buffer_tag[1]$_DFF_P_``
     - 26.4
     - 67.1
     - 19.7
     - clock skew

.. list-table:: func, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 218.0
     - 409.5
     - 30.4
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 228.8
     - 398.1
     - 30.4
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 231.9
     - 397.9
     - 26.9
     - port budget
   * - ``out_ready``
     - ``u_output.entry_valid[0]$_SDFF_PP0_``
     - 239.7
     - 392.8
     - 27.0
     - port budget
   * - ``in_data[133]``
     - ``u_input.beat_data[133]$_DFFE_PP_``
     - 243.7
     - 392.1
     - 25.6
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[112]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 6.6
     - 40.1
     - 21.4
     - clock skew
   * - ``u_patch.g_row[1].g_column[5].u_lane.pixel_base[3]$_DFF_P_``
     - ``u_patch.patch_rows[1][48]$_DFF_P_``
     - 7.0
     - 53.6
     - 30.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[5].u_lane.pixel_base[2]$_DFF_P_``
     - ``u_patch.patch_rows[1][9]$_DFF_P_``
     - 8.0
     - 52.1
     - 28.2
     - clock skew
   * - ``u_patch.g_row[0].g_column[13].u_lane.pixel_base[5]$_DFF_P_``
     - ``u_patch.patch_rows[0][120]$_DFF_P_``
     - 8.2
     - 51.0
     - 28.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[3].u_lane.u_horizontal.sum_row[9]$_DFF_P_``
     - ``u_patch.patch_rows[1][0]$_DFF_P_``
     - 8.3
     - 51.6
     - 27.4
     - clock skew

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[228]``
     - ``u_input.beat_data[228]$_DFFE_PP_``
     - 2688.1
     - 2235.6
     - 38.3
     - port budget
   * - ``in_data[49]``
     - ``u_input.beat_data[49]$_DFFE_PP_``
     - 2688.1
     - 2226.9
     - 51.1
     - port budget
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 2690.8
     - 2235.5
     - 38.4
     - port budget
   * - ``in_data[201]``
     - ``u_input.beat_data[201]$_DFFE_PP_``
     - 2692.1
     - 2234.2
     - 38.3
     - port budget
   * - ``in_data[13]``
     - ``u_input.beat_data[13]$_DFFE_PP_``
     - 2695.3
     - 2216.6
     - 52.2
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[112]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 22.3
     - 78.2
     - 42.3
     - clock skew
   * - ``u_patch.g_row[0].g_column[10].u_lane.u_horizontal.carry_row[7]$_DFF_P_``
     - ``u_patch.patch_rows[0][64]$_DFF_P_``
     - 24.5
     - 92.2
     - 52.4
     - clock skew
   * - ``u_patch.g_row[1].g_column[3].u_lane.u_horizontal.sum_row[9]$_DFF_P_``
     - ``u_patch.patch_rows[1][0]$_DFF_P_``
     - 25.9
     - 100.2
     - 54.8
     - clock skew
   * - ``u_patch.g_row[0].g_column[13].u_lane.pixel_base[5]$_DFF_P_``
     - ``u_patch.patch_rows[0][120]$_DFF_P_``
     - 26.2
     - 99.4
     - 54.3
     - clock skew
   * - ``u_tilebuf.g_bank[6].word_tag[3][0]$_DFF_P_``
     - ``u_tilebuf.g_bank[6].buffer_tag[1]$_DFF_P_``
     - 26.4
     - 67.1
     - 19.7
     - clock skew

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[133]``
     - ``u_input.beat_data[133]$_DFFE_PP_``
     - 2824.1
     - 2122.1
     - 25.6
     - port budget
   * - ``in_data[228]``
     - ``u_input.beat_data[228]$_DFFE_PP_``
     - 2826.6
     - 2122.2
     - 22.4
     - port budget
   * - ``in_data[136]``
     - ``u_input.beat_data[136]$_DFFE_PP_``
     - 2826.6
     - 2121.9
     - 22.5
     - port budget
   * - ``in_data[201]``
     - ``u_input.beat_data[201]$_DFFE_PP_``
     - 2826.7
     - 2121.9
     - 22.4
     - port budget
   * - ``in_data[164]``
     - ``u_input.beat_data[164]$_DFFE_PP_``
     - 2828.3
     - 2117.3
     - 26.3
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_even_data[112]$_DFF_P_``
     - ``spare_74_16_sdf0``
     - 6.7
     - 40.1
     - 21.4
     - clock skew
   * - ``u_patch.g_row[1].g_column[5].u_lane.pixel_base[3]$_DFF_P_``
     - ``u_patch.patch_rows[1][48]$_DFF_P_``
     - 7.0
     - 53.6
     - 30.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[5].u_lane.pixel_base[2]$_DFF_P_``
     - ``u_patch.patch_rows[1][9]$_DFF_P_``
     - 8.0
     - 52.1
     - 28.2
     - clock skew
   * - ``u_patch.g_row[0].g_column[13].u_lane.pixel_base[5]$_DFF_P_``
     - ``u_patch.patch_rows[0][120]$_DFF_P_``
     - 8.2
     - 51.0
     - 28.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[3].u_lane.u_horizontal.sum_row[9]$_DFF_P_``
     - ``u_patch.patch_rows[1][0]$_DFF_P_``
     - 8.3
     - 51.6
     - 27.4
     - clock skew

.. end generated worst paths

Setup at SS is bound by the ports. The worst path runs from
``out_ready`` into ``u_output.shown[1]`` (+107.1 ps). Its input budget
counts from the clock arrival at a lane register (392.2 ps in the sign-off
report), while the capture register is clocked at 345.2 ps, so 47.0 ps of
skew lies against it. The north inputs (``in_data[228]`` and
``in_data[49]``, +107.7 ps) follow with 38 to 51 ps of skew against, and
so does one lane path into a sum register of the vertical-shift adder
(``horizontal[0]`` to ``u_vertical.sum_row[13]``, +110.3 ps), whose
511.7 ps are mostly cell delay. The five lie within 3.3 ps of each other.
Hold at SS lies between 22.3 and 26.4 ps. Every one of the worst hold
paths at both corners is a scan-in link. At FF the worst runs from
``u_patch.library_even_data[112]`` into the spare flop
``spare_74_16_sdf0`` (+6.6 ps), and the others end at registers of
``u_patch.patch_rows`` (+7.0 to +8.3 ps), with 21 to 31 ps of skew
against them. In the ``shift`` mode setup has 2.7 ns of margin, and the
worst hold paths are those of ``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup at the ports: the paths from ``out_ready`` and the north inputs
  lose 38 to 51 ps at SS to skew between the reference register of the
  port budget and the capture register. A later leaf for the capture
  registers would give that back, at the cost of hold on the same inputs,
  which keep +14.0 ps (``in_data[134]``) and +21.0 ps (``out_ready``) at
  FF in ``r13-cbr``. At 1.6 GHz the worst path is ``out_ready`` into
  ``u_output.shown[1]`` (+42.5 ps in ``r13-1g6``).
- Setup in the lanes: the lane path of section 5 is mostly cell delay,
  with 24.7 ps of skew against it. Faster cells on the adder chains cost
  little, as SLVT is 13.00% of the 106,295 logic cells on route-13
  (``make check-slvt``) against a limit of 32%, and a carry-save form of
  the final addition would shorten them.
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
     - 260
     - 412
     - 361
     - 118
     - 337
     - 430
     - 19
   * - FF
     - ``func``, ``func_1g6``, ``shift``
     - 162
     - 252
     - 221
     - 69
     - 207
     - 259
     - 11

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 18 ps after the latest register at
SS.
