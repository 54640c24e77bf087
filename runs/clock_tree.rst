=========================
Clock tree of route-3
=========================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to the 16,643 registers, and through leaf buffers of
their own to the 38 clock pins of the 22 SRAM macros. This record reads that
tree back from the routed database of route-3, the signed-off layout, with
the hand-off parasitics and constraints, at SS and FF in both modes. The
same runs give the worst slack at the SRAM pins, hold the insertion delay to
the ``clk`` arcs of the Liberty views, and read the worst paths of the
sign-off run of route-3.

1. Runs
=======

Every table below comes from the commands in this section, run on a copy
of the route-3 build (``final.odb``, the views and the platform set-up). The
layout tool ran one corner and mode a session on four threads, each session
in about six seconds. The sign-off run read is the whole sign-off run on
route-3, whose verdict lines are kept with these records (timing figures,
durations and verdicts agree).

.. code-block:: text

   make clock-record SIGNOFF_RUN=/var/cache/cbr-build/signoff/whole-3
   make check-clock-views
   make worst-paths SIGNOFF_RUN=/var/cache/cbr-build/signoff/whole-3 \
        LAYOUT_NAME="the sign-off run of route-3"
   make test-clock-report test-clock-record test-worst-paths

Each script was seen to fail on the bad inputs below, with the message
given.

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
     - 1593 sink clock pins have no arrival
   * - ``test-clock-report``
     - one flop given a clock of its own
     - 1 register clock pins are not on the tree of clk
   * - ``test-clock-report``
     - SRAM paths under the functional constraints
     - SRAM paths: clock clk is not propagated
   * - ``test-clock-record``
     - a view whose late arc lies 21 ps low
     - 2 clock tree arcs of the Liberty views lie outside the tolerance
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
     - 21.4
     - 293.3
     - 379.4
     - 326.6
     - 43.2
     - 39.4
     - 212.8
     - 148.4
   * - func
     - FF
     - 12.4
     - 172.3
     - 225.0
     - 193.7
     - 28.2
     - 25.8
     - 139.0
     - 88.7
   * - shift
     - SS
     - 21.4
     - 293.3
     - 379.4
     - 326.6
     - 43.2
     - 39.4
     - 212.8
     - 148.4
   * - shift
     - FF
     - 12.4
     - 172.3
     - 225.0
     - 193.7
     - 28.2
     - 25.8
     - 139.0
     - 88.7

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
     - 16643
     - 38
     - 593
     - 71
     - 6 to 8
     - 8
     - 62.5
   * - func
     - FF
     - 16643
     - 38
     - 593
     - 71
     - 6 to 8
     - 8
     - 38.8
   * - shift
     - SS
     - 16643
     - 38
     - 593
     - 71
     - 6 to 8
     - 8
     - 62.5
   * - shift
     - FF
     - 16643
     - 38
     - 593
     - 71
     - 6 to 8
     - 8
     - 38.8

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 186
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 60
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 347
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
     - 328.8
     - 373.5
     - 204.8
     - 232.5
     - 6
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 331.2
     - 376.4
     - 207.1
     - 235.3
     - 6
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 329.8
     - 374.7
     - 205.8
     - 233.6
     - 6
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 331.7
     - 377.1
     - 207.6
     - 235.8
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 316.4
     - 359.2
     - 182.9
     - 207.3
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 311.0
     - 353.8
     - 183.4
     - 208.4
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 346.5
     - 391.2
     - 201.9
     - 227.8
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 338.0
     - 382.0
     - 199.0
     - 224.7
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 317.8
     - 360.4
     - 184.6
     - 208.9
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 311.3
     - 353.6
     - 183.7
     - 208.4
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 347.6
     - 392.5
     - 203.0
     - 229.1
     - 7
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 328.8
     - 372.0
     - 189.6
     - 214.1
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 313.9
     - 357.7
     - 183.3
     - 208.4
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 325.8
     - 371.0
     - 189.7
     - 215.6
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 316.5
     - 357.8
     - 185.1
     - 209.0
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 329.6
     - 373.0
     - 190.5
     - 215.4
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 314.2
     - 357.5
     - 183.6
     - 208.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 315.4
     - 359.0
     - 184.9
     - 209.8
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 330.7
     - 374.4
     - 191.6
     - 216.6
     - 7
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 329.8
     - 373.3
     - 190.8
     - 215.7
     - 7
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 304.0
     - 345.1
     - 179.8
     - 203.7
     - 6
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 303.2
     - 344.3
     - 179.1
     - 203.0
     - 6

.. end generated clock tree

The two modes give the same figures. The case analysis on ``scan_en``, the
only difference between them, changes no clock arrival. The register skew is the spread of one
kind of arrival, early or late. The timer's setup skew is much larger
because ``report_clock_skew`` counts the clock gates' clock pins, which sit
about half way down the tree, as targets of the gating checks. In the SS run
it paired the late arrival at ``u_patch.stage_valid[8]`` with the early
arrival at the clock pin of ``u_patch.g_stage[8].u_gate.u_icg``. That figure
is the skew of a gating check, not of registers.

The largest register clock-pin slew at SS exceeds the 60 ps that sign-off
applies at TT, where sign-off reads 43.9 ps. SS is not held to that limit.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``/var/cache/cbr-build/signoff/whole-3/report.json``), stands beside the
report's mean below. Its clock skew figure is 40.7 ps and its clock-pin slew
at TT 43.9 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 326.6
     - 329.1
     - -2.5
   * - func
     - FF
     - 193.7
     - 197.2
     - -3.5
   * - shift
     - SS
     - 326.6
     - 329.1
     - -2.5
   * - shift
     - FF
     - 193.7
     - 197.2
     - -3.5

.. end generated sign-off

The report's mean lies 2.5 to 3.5 ps below sign-off's. The report times
the hand-off parasitics with the layout tool's timer, while sign-off
extracts again and uses its own libraries, so a few picoseconds apart is
expected. The register count equals the sign-off count of registers.

3. Liberty views
================

.. begin generated liberty
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The rise tables of the ``clk`` pin are read at the port slew of the report, by
linear interpolation, and held to the register figures. The view rows come
from a report under the constraints that the views were written from, which
leave ``clk`` undriven, so that the table's first point is read. The func rows
come from the hand-off constraints of the mode, with the driving cell on
``clk``. The tolerance is 2 ps or 2% of the view's value, whichever is larger.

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
     - 284.9
     - 270.7
     - -14.2
     - 5.7
     - FAIL
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 349.6
     - 354.0
     - +4.4
     - 7.0
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 43.0
     - 296.3
     - 293.3
     - -2.9
     - 5.9
     - pass
   * - SS
     - func
     - ``max_clock_tree_path``
     - 43.0
     - 360.9
     - 379.4
     - +18.5
     - 7.2
     - FAIL
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 172.3
     - 163.7
     - -8.6
     - 3.4
     - FAIL
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 215.5
     - 215.4
     - -0.1
     - 4.3
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 21.9
     - 176.3
     - 172.3
     - -3.9
     - 3.5
     - FAIL
   * - FF
     - func
     - ``max_clock_tree_path``
     - 21.9
     - 219.4
     - 225.0
     - +5.6
     - 4.4
     - FAIL

.. end generated liberty

The check fails. The late arc of each view agrees with the report under the
view's own constraints, but the early arc lies 8.6 ps (FF) and 14.2 ps (SS)
above the earliest register arrival. The tables also rise with input slew at
about half the rate of the report. From no slew to the 43 ps that the
driving cell gives at SS, the report's earliest arrival rises by 22.6 ps and
the view's early arc by 11.4 ps. Under the hand-off constraints the late arc
therefore falls 18.5 ps short at SS.

One probe reset every OCV derate to 1.0. It ran ``flow/clock_report.tcl``
as ``make clock-report-func-ss`` does, with ``REPORT_SDC`` set to the
hand-off constraints followed by a file of the two lines
``set_timing_derate -early 1.0`` and ``set_timing_derate -late 1.0``. Its
latest register arrival at SS, 361.4 ps, came within 0.5 ps of the view's
late arc, and its earliest, 308.8 ps, lay 12.5 ps above the early arc, so
the derates alone do not explain the gap. A second probe took only the
registers on port paths, under the views' own constraints. Their earliest
arrival at SS, 274.1 ps, also lies below the early arc. What the views count
is open (section 7).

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
     - 229.3
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[124]``
     - ``u_patch.patch_rows[1][124]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 157.6
     - ``u_patch.library_address[1]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[1]``
   * - SS
     - setup
     - elsewhere
     - 21.9
     - ``u_input.beat_data[208]$_DFFE_PP_/QN``
     - ``u_detect.waiting[0][385]$_DFFE_PP_/D``
   * - SS
     - hold
     - from an SRAM
     - 176.5
     - ``u_vqueue.g_bank[1].u_ram.u_macro/rd_out[23]``
     - ``u_vqueue.head_entry[23]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 71.2
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].read_word[6]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro/raddr_in[6]``
   * - SS
     - hold
     - elsewhere
     - 29.2
     - ``u_tilebuf.credit_count[0]$_SDFF_PP0_/QN``
     - ``u_output.entry_valid[1]$_SDFF_PP0_/SI``
   * - FF
     - setup
     - from an SRAM
     - 310.9
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[35]``
     - ``u_patch.patch_rows[1][35]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 313.1
     - ``u_patch.library_address[2]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[2]``
   * - FF
     - setup
     - elsewhere
     - 190.8
     - ``in_data[245]``
     - ``u_input.beat_data[245]$_DFFE_PP_/D``
   * - FF
     - hold
     - from an SRAM
     - 180.6
     - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro/rdata_out[44]``
     - ``u_tilebuf.g_bank[1].captured[44]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 12.7
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].read_word[4]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro/raddr_in[4]``
   * - FF
     - hold
     - elsewhere
     - 10.0
     - ``u_detect.history_cover[1][102]$_DFFE_PP_/QN``
     - ``u_input.skid_data[38]$_DFFE_PP_/SI``

.. end generated sram paths

Paths from the SRAM outputs keep more than 170 ps of slack in every row.
Hold into the SRAM inputs is the tight case at FF. The timer of the report
finds it on a read address of a tile buffer macro, while sign-off's worst
hold path of route-3 (6.4 ps) ends at a write-data pin of the patch library
macro ``u_patch.g_lib[2]`` (section 5). Both rest on the 50 ps hold time
of the macro's typical view, so the hold margin of the block at FF is an
estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of the sign-off run of route-3, read from
``/var/cache/cbr-build/signoff/whole-3/timing``. The data path runs from the
launch clock's arrival to the end point, external delay included. Skew against
is the clock skew, after pessimism removal, that takes margin from the path.
The main contributor is the port budget where an external delay lies on the
path, then the SRAM arc where the path starts or ends at an SRAM, then clock
skew where the skew against exceeds a tenth of the data path (setup) or the
library hold time (hold), then wire or cell, whichever has more delay. Each
line of the report holds a cell's delay together with the wire into it, so
wire counts only the last wire and the ports' lines and is understated. Times
are in ps.

.. list-table:: func, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[245]``
     - ``u_input.beat_data[245]$_DFFE_PP_``
     - 28.5
     - 571.2
     - 49.0
     - port budget
   * - ``u_patch.g_row[1].g_column[11].u_lane.horizontal[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.carry_row[14]$_DFF_P_``
     - 29.8
     - 593.9
     - 24.3
     - cell
   * - ``u_patch.g_row[1].g_column[3].u_lane.u_gain.sum_row[1]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[3].u_lane.delta[8]$_DFF_P_``
     - 31.0
     - 580.1
     - 34.9
     - cell
   * - ``u_patch.g_row[1].g_column[7].u_lane.u_gain.carry_row[5]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[7].u_lane.delta[8]$_DFF_P_``
     - 31.2
     - 580.1
     - 34.8
     - cell
   * - ``u_patch.g_row[0].g_column[14].u_lane.u_gain.carry_row[4]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[14].u_lane.delta[8]$_DFF_P_``
     - 31.9
     - 575.4
     - 39.0
     - cell

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.credit_count[0]$_SDFF_PP0_``
     - ``u_output.entry_valid[1]$_SDFF_PP0_``
     - 28.7
     - 49.6
     - 0.3
     - cell
   * - ``u_patch.g_row[1].g_column[8].u_lane.u_horizontal.sum_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[8].u_lane.horizontal[2]$_DFF_P_``
     - 28.9
     - 66.5
     - 18.3
     - clock skew
   * - ``u_patch.g_row[1].g_column[8].u_lane.u_horizontal.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.horizontal[3]$_DFF_P_``
     - 29.0
     - 66.5
     - 18.2
     - clock skew
   * - ``u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[6]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[1]$_DFF_P_``
     - 29.2
     - 50.0
     - 0.6
     - cell
   * - ``u_patch.g_row[1].g_column[6].u_lane.u_horizontal.carry_row[9]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[6].u_lane.horizontal[10]$_DFF_P_``
     - 29.5
     - 67.0
     - 17.3
     - clock skew

.. list-table:: func, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[245]``
     - ``u_input.beat_data[245]$_DFFE_PP_``
     - 197.2
     - 432.1
     - 28.6
     - port budget
   * - ``in_data[239]``
     - ``u_input.beat_data[239]$_DFFE_PP_``
     - 206.9
     - 421.2
     - 22.3
     - port budget
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 208.2
     - 420.9
     - 27.4
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 209.5
     - 418.5
     - 27.7
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 217.1
     - 414.2
     - 27.3
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_odd_data[21]$_DFF_P_``
     - ``u_patch.g_lib[2].u_ram.u_macro``
     - 6.4
     - 122.3
     - 58.0
     - SRAM arc
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[5]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[1]$_DFF_P_``
     - 9.0
     - 32.4
     - 7.9
     - clock skew
   * - ``u_detect.history_cover[1][102]$_DFFE_PP_``
     - ``u_input.skid_data[38]$_DFFE_PP_``
     - 9.6
     - 32.1
     - 7.2
     - cell
   * - ``u_detect.waiting[1][263]$_DFFE_PP_``
     - ``u_input.skid_data[18]$_DFFE_PP_``
     - 10.0
     - 32.5
     - 7.3
     - clock skew
   * - ``u_input.skid_data[158]$_DFFE_PP_``
     - ``u_input.skid_data[154]$_DFFE_PP_``
     - 10.2
     - 32.2
     - 6.8
     - cell

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[245]``
     - ``u_input.beat_data[245]$_DFFE_PP_``
     - 2608.9
     - 2301.2
     - 49.0
     - port budget
   * - ``in_data[239]``
     - ``u_input.beat_data[239]$_DFFE_PP_``
     - 2628.4
     - 2283.7
     - 30.0
     - port budget
   * - ``in_data[244]``
     - ``u_input.beat_data[244]$_DFFE_PP_``
     - 2653.2
     - 2242.2
     - 49.0
     - port budget
   * - ``in_data[76]``
     - ``u_input.beat_data[76]$_DFFE_PP_``
     - 2653.5
     - 2262.8
     - 44.2
     - port budget
   * - ``in_data[226]``
     - ``u_input.beat_data[226]$_DFFE_PP_``
     - 2655.2
     - 2244.7
     - 44.2
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.credit_count[0]$_SDFF_PP0_``
     - ``u_output.entry_valid[1]$_SDFF_PP0_``
     - 28.7
     - 49.6
     - 0.3
     - cell
   * - ``u_patch.g_row[1].g_column[8].u_lane.u_horizontal.sum_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[8].u_lane.horizontal[2]$_DFF_P_``
     - 28.9
     - 66.5
     - 18.3
     - clock skew
   * - ``u_patch.g_row[1].g_column[8].u_lane.u_horizontal.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.horizontal[3]$_DFF_P_``
     - 29.0
     - 66.5
     - 18.2
     - clock skew
   * - ``u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[6]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[1]$_DFF_P_``
     - 29.2
     - 50.0
     - 0.6
     - cell
   * - ``u_patch.g_row[1].g_column[6].u_lane.u_horizontal.carry_row[9]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[6].u_lane.horizontal[10]$_DFF_P_``
     - 29.5
     - 67.0
     - 17.3
     - clock skew

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[245]``
     - ``u_input.beat_data[245]$_DFFE_PP_``
     - 2777.6
     - 2162.1
     - 28.6
     - port budget
   * - ``in_data[239]``
     - ``u_input.beat_data[239]$_DFFE_PP_``
     - 2787.3
     - 2151.2
     - 22.3
     - port budget
   * - ``in_data[76]``
     - ``u_input.beat_data[76]$_DFFE_PP_``
     - 2807.3
     - 2139.6
     - 23.7
     - port budget
   * - ``in_data[226]``
     - ``u_input.beat_data[226]$_DFFE_PP_``
     - 2807.6
     - 2131.3
     - 23.7
     - port budget
   * - ``in_data[188]``
     - ``u_input.beat_data[188]$_DFFE_PP_``
     - 2807.7
     - 2142.8
     - 23.1
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.library_odd_data[21]$_DFF_P_``
     - ``u_patch.g_lib[2].u_ram.u_macro``
     - 6.4
     - 122.3
     - 58.0
     - SRAM arc
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[5]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[1]$_DFF_P_``
     - 9.0
     - 32.4
     - 7.9
     - clock skew
   * - ``u_detect.history_cover[1][102]$_DFFE_PP_``
     - ``u_input.skid_data[38]$_DFFE_PP_``
     - 9.6
     - 32.1
     - 7.2
     - cell
   * - ``u_detect.waiting[1][263]$_DFFE_PP_``
     - ``u_input.skid_data[18]$_DFFE_PP_``
     - 10.0
     - 32.5
     - 7.3
     - clock skew
   * - ``u_input.skid_data[158]$_DFFE_PP_``
     - ``u_input.skid_data[154]$_DFFE_PP_``
     - 10.2
     - 32.2
     - 6.8
     - cell

.. end generated worst paths

Setup at SS is bound by two kinds of path within 3.4 ps of each other. The
north inputs into ``u_input.beat_data`` carry the 270 ps port budget and
three hold buffers. The lane adders of ``u_patch`` are chains of majority
and XOR cells near 580 ps long. The five worst hold paths at SS all lie
near 29 ps. At FF, hold is bound by the patch library's write data and by
short register-to-register paths in the tile buffers and the input unit.
In the ``shift`` mode setup has 2.6 ns of margin, and the worst hold paths
are those of ``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup on the north inputs: the capture registers are clocked about 49 ps
  earlier than the reference pin of the port budget. A later leaf for the
  ``u_input.beat_data`` registers, with ``insert_buffer -load_pins`` after
  the tree, would give that back, at the cost of hold on the same inputs,
  whose minimum input delay is 0.
- Setup in the lanes: the adder chains are cell delay, with 24 to 39 ps of
  skew against them. Faster cells on those chains cost little, as SLVT is
  5.69% of the instances against a limit of 32%.
- Hold at FF into the patch library: the macro's clock arrives 66 ps after
  the launching register, through a leaf buffer placed beside the macro. A
  hold margin of its own on the SRAM inputs in timing repair, or a twin
  buffer fed from an earlier branch, would widen it.
- Hold at FF between registers: a larger hold margin in repair (now 10 ps)
  adds buffers on short paths, which have setup to spare.

7. Failed and not checked
=========================

- ``make check-clock-views`` fails. Five of the eight arc comparisons lie
  outside the tolerance, so the Liberty views' clock tree arcs must not be
  quoted for integration until the cause is known. The integration figures
  below come from the report.
- The SRAM path slacks of the report differ from sign-off's by up to 7 ps
  (setup at SS 21.9 ps against 28.5 ps elsewhere, hold at FF into an SRAM
  12.7 ps against 6.4 ps). Sign-off's figures are the binding ones. The
  hand-off constraints also fix the reference pins of the port budgets as
  they were chosen at SS, so port paths at FF count from that pin and not
  from the mean arrival at FF.
- The wire and cell split of the worst-path reading is coarse, because the
  sign-off reports list no input pins.
- The cause of the Liberty mismatch was looked for in three probes (the
  views' own constraints, derates reset, port registers alone) and not
  found.
- Only SS and FF were read. TT was not run.
- ``test-clock-report`` needs the built layout, so it runs in CI after the
  flow and is not part of ``make tests``.

8. For integration
==================

This section is the draft for the clock part of the integration notes.

The block's clock runs from the ``clk`` pin through one tree, shared by both
modes, to its registers and SRAMs, and the block adds no source latency of
its own. The table gives the clock arrival at the registers with the
hand-off constraints, which drive ``clk`` from a ``BUFx4_ASAP7_75t_L`` and
apply the 5% OCV derates of the specification (section 7). The minimum is
the earliest and the maximum the latest arrival. Port to tree is the part
from the pin to the first tree buffer, which the top's own driver replaces.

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
     - ``func``, ``shift``
     - 293
     - 379
     - 327
     - 43
     - 303
     - 393
     - 21
   * - FF
     - ``func``, ``shift``
     - 172
     - 225
     - 194
     - 28
     - 179
     - 236
     - 12

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 13 ps after the latest register at
SS. The Liberty views' clock tree arcs do not yet match these figures.
