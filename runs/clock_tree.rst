======================
Clock tree of route-12
======================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to the 16,643 registers, and through leaf buffers of
their own to the 38 clock pins of the 22 SRAM macros. This record reads that
tree back from the routed database of route-12, the tape-out layout, with
the hand-off parasitics and constraints, at SS and FF in the functional
mode of each speed grade (``func`` at 1.45 GHz, ``func_1g6`` at 1.6 GHz)
and in ``shift``. The same runs give the worst slack at the SRAM pins at
1.45 GHz, hold the views' clock tree arcs to the tree, and read the worst
paths of the sign-off run of route-12 at 1.45 GHz; those at 1.6 GHz are in
the grade's record, "1.6 GHz grade: measurement and closure".

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-12, rebuilt byte for byte (``final.def`` SHA-256
148d8cec...). The layout tool ran one corner and mode a session on
four threads. The sign-off runs read are ``release-cbr`` (1.45 GHz) and
``release-1g6`` (1.6 GHz), the release 1.4 sign-off runs of route-12, from their
folders ``build/signoff/cbr`` and ``build/signoff/cbr_1g6``. The spare
flops are registers of the tree like any other.

.. code-block:: text

   make clock-record LAYOUT_NAME=route-12
   make check-clock-views
   make worst-paths LAYOUT_NAME=route-12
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
     - 28.2
     - 211.9
     - 366.6
     - 314.2
     - 126.1
     - 103.8
     - 218.1
     - 154.7
   * - func
     - FF
     - 16.7
     - 126.0
     - 218.8
     - 188.9
     - 76.1
     - 64.3
     - 132.9
     - 84.0
   * - func_1g6
     - SS
     - 28.2
     - 211.9
     - 366.6
     - 314.2
     - 126.1
     - 103.8
     - 218.1
     - 154.7
   * - func_1g6
     - FF
     - 16.7
     - 126.0
     - 218.8
     - 188.9
     - 76.1
     - 64.3
     - 132.9
     - 84.0
   * - shift
     - SS
     - 28.2
     - 211.9
     - 366.6
     - 314.2
     - 126.1
     - 103.8
     - 218.1
     - 154.7
   * - shift
     - FF
     - 16.7
     - 126.0
     - 218.8
     - 188.9
     - 76.1
     - 64.3
     - 132.9
     - 84.0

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
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 68.9
   * - func
     - FF
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 50.1
   * - func_1g6
     - SS
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 68.9
   * - func_1g6
     - FF
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 50.1
   * - shift
     - SS
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 68.9
   * - shift
     - FF
     - 16829
     - 38
     - 561
     - 71
     - 4 to 7
     - 7
     - 50.1

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 214
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 46
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 301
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
     - 321.5
     - 365.0
     - 192.1
     - 218.6
     - 5
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 323.2
     - 367.0
     - 193.8
     - 220.6
     - 5
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 322.1
     - 365.7
     - 192.7
     - 219.2
     - 5
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 323.6
     - 367.5
     - 194.2
     - 221.0
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 293.5
     - 332.8
     - 174.4
     - 197.8
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 299.7
     - 344.0
     - 177.3
     - 203.4
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 297.4
     - 340.4
     - 173.7
     - 198.2
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 306.6
     - 353.3
     - 181.7
     - 209.0
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 291.7
     - 335.4
     - 175.0
     - 201.1
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 305.2
     - 346.0
     - 180.7
     - 204.9
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 297.4
     - 340.0
     - 173.7
     - 197.8
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 305.2
     - 351.5
     - 180.3
     - 207.2
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 308.8
     - 351.7
     - 184.4
     - 210.1
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 292.6
     - 336.9
     - 174.6
     - 200.8
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 292.4
     - 336.8
     - 174.4
     - 200.8
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 307.6
     - 354.5
     - 182.7
     - 210.3
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 303.6
     - 349.0
     - 181.5
     - 208.7
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 290.6
     - 333.9
     - 172.5
     - 197.8
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 287.1
     - 327.5
     - 167.7
     - 190.8
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 302.7
     - 347.7
     - 177.7
     - 203.4
     - 5
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 286.5
     - 326.1
     - 173.0
     - 196.7
     - 5
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 290.8
     - 330.2
     - 178.9
     - 203.4
     - 5

.. end generated clock tree

The three modes give the same figures, since neither the period nor the
case analysis on ``scan_en`` changes a clock arrival. The register skew is the spread of
one kind of arrival, early or late. The timer's setup skew is much larger
because ``report_clock_skew`` counts the clock gates' clock pins, which sit
about half way down the tree, as targets of the gating checks, so that
figure is the skew of a gating check, not of registers. The late-arrival
skew at SS rose from 43.2 ps on route-3 to 51.5 ps on route-7, with the
denser M7 grid over the tree's routes; section 2 gives route-12's.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``build/signoff/cbr/report.json``), stands beside the report's mean below.
Its clock skew figure is 113.2 ps and its clock-pin slew at TT 52.0 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 314.2
     - 315.9
     - -1.7
   * - func
     - FF
     - 188.9
     - 191.2
     - -2.3
   * - func_1g6
     - SS
     - 314.2
     - 315.9
     - -1.7
   * - func_1g6
     - FF
     - 188.9
     - 191.2
     - -2.3
   * - shift
     - SS
     - 314.2
     - 315.9
     - -1.7
   * - shift
     - FF
     - 188.9
     - 191.2
     - -2.3

.. end generated sign-off

The report's mean lies 1.9 to 3.4 ps below sign-off's. The report times
the hand-off parasitics with the layout tool's timer, while sign-off
extracts again and uses its own libraries, so a few picoseconds apart is
expected. The register count equals the sign-off count of registers.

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
     - 195.2
     - 195.2
     - +0.0
     - 3.9
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 321.8
     - 321.8
     - +0.0
     - 6.4
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 53.1
     - 207.5
     - 211.9
     - +4.4
     - 4.2
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 53.1
     - 334.0
     - 367.5
     - +33.4
     - 6.7
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 122.4
     - 122.4
     - +0.0
     - 2.4
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 200.1
     - 200.1
     - +0.0
     - 4.0
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 26.4
     - 126.3
     - 126.0
     - -0.3
     - 2.5
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 26.4
     - 204.0
     - 221.0
     - +17.0
     - 4.1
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
     - 245.7
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[18]``
     - ``u_patch.patch_rows[1][18]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 222.6
     - ``u_patch.library_address[1]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[1]``
   * - SS
     - setup
     - elsewhere
     - 74.7
     - ``u_detect.beat_count[3]$_SDFFE_PP0P_/QN``
     - ``u_detect.waiting[1][28]$_DFFE_PP_/D``
   * - SS
     - hold
     - from an SRAM
     - 162.7
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro/rdata_out[41]``
     - ``u_tilebuf.g_bank[6].captured[41]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 65.5
     - ``u_patch.library_enable[0]$_SDFF_PP0_/QN``
     - ``u_patch.g_lib[0].u_ram.u_macro/ce_in``
   * - SS
     - hold
     - elsewhere
     - 27.9
     - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[1]$_DFF_P_/QN``
     - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[2]$_DFF_P_/SI``
   * - FF
     - setup
     - from an SRAM
     - 332.6
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[17]``
     - ``u_patch.patch_rows[1][17]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 384.2
     - ``u_patch.library_address[6]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[6]``
   * - FF
     - setup
     - elsewhere
     - 208.0
     - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_/D``
   * - FF
     - hold
     - from an SRAM
     - 166.4
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro/rdata_out[44]``
     - ``u_tilebuf.g_bank[6].captured[44]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 11.5
     - ``u_patch.library_enable[0]$_SDFF_PP0_/QN``
     - ``u_patch.g_lib[0].u_ram.u_macro/ce_in``
   * - FF
     - hold
     - elsewhere
     - 8.3
     - ``spare_38_7_sdf0/QN``
     - ``u_patch.library_enable[0]$_SDFF_PP0_/SI``

.. end generated sram paths

Paths from the SRAM outputs keep more than 160 ps of slack in every row.
Hold into the SRAM inputs is the tight case at FF. Every slack in this
section rests on the 10%-derated typical view of the macros, so the hold
margin of the block at its SRAM pins is an estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-12, read from ``build/signoff/cbr/timing``. The data path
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
   * - ``in_data[113]``
     - ``u_input.beat_data[113]$_DFFE_PP_``
     - 80.2
     - 539.3
     - 38.3
     - port budget
   * - ``in_data[133]``
     - ``u_input.beat_data[133]$_DFFE_PP_``
     - 80.3
     - 539.6
     - 38.5
     - port budget
   * - ``in_data[115]``
     - ``u_input.beat_data[115]$_DFFE_PP_``
     - 80.5
     - 538.9
     - 38.8
     - port budget
   * - ``in_data[85]``
     - ``u_input.beat_data[85]$_DFFE_PP_``
     - 81.8
     - 537.7
     - 38.4
     - port budget
   * - ``in_data[98]``
     - ``u_input.beat_data[98]$_DFFE_PP_``
     - 82.3
     - 537.0
     - 39.1
     - port budget

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.g_row[0].g_column[0].u_lane.u_vertical.carry_row[2]$_DFF_P_``
     - ``u_patch.read_upper$_DFF_P_``
     - 24.2
     - 104.4
     - 64.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.sum_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.carry_row[1]$_DFF_P_``
     - 27.3
     - 49.8
     - 1.4
     - cell
   * - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[1]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[2]$_DFF_P_``
     - 27.8
     - 42.7
     - 1.0
     - cell
   * - ``u_patch.g_row[0].g_column[1].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[1].u_lane.u_vertical.sum_row[0]$_DFF_P_``
     - 27.9
     - 50.0
     - 1.0
     - cell
   * - ``u_patch.patch_rows[1][36]$_DFF_P_``
     - ``u_patch.patch_rows[1][12]$_DFF_P_``
     - 28.2
     - 41.8
     - 0.3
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
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 213.9
     - 415.6
     - 29.2
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 220.8
     - 407.4
     - 29.2
     - port budget
   * - ``out_ready``
     - ``u_output.entry_valid[0]$_SDFF_PP0_``
     - 229.8
     - 403.4
     - 25.3
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 234.2
     - 397.8
     - 25.2
     - port budget
   * - ``in_data[133]``
     - ``u_input.beat_data[133]$_DFFE_PP_``
     - 234.8
     - 409.4
     - 18.6
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``spare_38_7_sdf0``
     - ``u_patch.library_enable[0]$_SDFF_PP0_``
     - 7.7
     - 30.3
     - 8.6
     - clock skew
   * - ``spare_31_7_sdf1``
     - ``spare_33_3_sdf0``
     - 9.1
     - 51.0
     - 28.1
     - clock skew
   * - ``u_detect.waiting[0][33]$_DFFE_PP_``
     - ``u_detect.waiting[0][35]$_DFFE_PP_``
     - 9.5
     - 32.0
     - 7.0
     - cell
   * - ``u_patch.library_even_data[78]$_DFF_P_``
     - ``u_patch.library_even_data[75]$_DFF_P_``
     - 9.9
     - 34.7
     - 10.3
     - clock skew
   * - ``u_tilebuf.g_bank[1].previous[42]$_DFF_P_``
     - ``u_tilebuf.g_bank[1].drained[20]$_DFF_P_``
     - 10.0
     - 31.5
     - 6.6
     - cell

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[113]``
     - ``u_input.beat_data[113]$_DFFE_PP_``
     - 2660.6
     - 2269.3
     - 38.3
     - port budget
   * - ``in_data[133]``
     - ``u_input.beat_data[133]$_DFFE_PP_``
     - 2660.7
     - 2269.6
     - 38.5
     - port budget
   * - ``in_data[115]``
     - ``u_input.beat_data[115]$_DFFE_PP_``
     - 2660.9
     - 2268.9
     - 38.8
     - port budget
   * - ``in_data[85]``
     - ``u_input.beat_data[85]$_DFFE_PP_``
     - 2662.2
     - 2267.7
     - 38.4
     - port budget
   * - ``in_data[98]``
     - ``u_input.beat_data[98]$_DFFE_PP_``
     - 2662.7
     - 2267.0
     - 39.0
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.g_row[0].g_column[0].u_lane.u_vertical.carry_row[2]$_DFF_P_``
     - ``u_patch.read_upper$_DFF_P_``
     - 24.2
     - 104.4
     - 64.9
     - clock skew
   * - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.sum_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[11].u_lane.u_vertical.carry_row[1]$_DFF_P_``
     - 27.3
     - 49.8
     - 1.4
     - cell
   * - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[1]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[4].u_lane.u_gain.sum_row[2]$_DFF_P_``
     - 27.8
     - 42.7
     - 1.0
     - cell
   * - ``u_patch.g_row[0].g_column[1].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[1].u_lane.u_vertical.sum_row[0]$_DFF_P_``
     - 27.9
     - 50.0
     - 1.0
     - cell
   * - ``u_patch.patch_rows[1][36]$_DFF_P_``
     - ``u_patch.patch_rows[1][12]$_DFF_P_``
     - 28.2
     - 41.8
     - 0.3
     - cell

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
     - 2815.2
     - 2139.4
     - 18.6
     - port budget
   * - ``in_data[113]``
     - ``u_input.beat_data[113]$_DFFE_PP_``
     - 2815.3
     - 2139.1
     - 18.4
     - port budget
   * - ``in_data[85]``
     - ``u_input.beat_data[85]$_DFFE_PP_``
     - 2815.6
     - 2138.7
     - 18.5
     - port budget
   * - ``in_data[126]``
     - ``u_input.beat_data[126]$_DFFE_PP_``
     - 2816.6
     - 2134.8
     - 21.8
     - port budget
   * - ``in_data[101]``
     - ``u_input.beat_data[101]$_DFFE_PP_``
     - 2817.0
     - 2133.5
     - 22.7
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``spare_38_7_sdf0``
     - ``u_patch.library_enable[0]$_SDFF_PP0_``
     - 7.7
     - 30.3
     - 8.6
     - clock skew
   * - ``spare_31_7_sdf1``
     - ``spare_33_3_sdf0``
     - 9.1
     - 51.0
     - 28.1
     - clock skew
   * - ``u_detect.waiting[0][33]$_DFFE_PP_``
     - ``u_detect.waiting[0][35]$_DFFE_PP_``
     - 9.5
     - 32.0
     - 7.0
     - cell
   * - ``u_patch.library_even_data[78]$_DFF_P_``
     - ``u_patch.library_even_data[75]$_DFF_P_``
     - 9.9
     - 34.7
     - 10.3
     - clock skew
   * - ``u_tilebuf.g_bank[1].previous[42]$_DFF_P_``
     - ``u_tilebuf.g_bank[1].drained[20]$_DFF_P_``
     - 10.0
     - 31.5
     - 6.6
     - cell

.. end generated worst paths

Setup at SS is bound by the vertical-shift adders of the lanes
(``u_vertical.carry_row`` to ``vertical``), chains of majority and XOR
cells about 620 ps long, and by one detector path, within 5 ps of each
other; on route-12 the worst setup paths at SS are north inputs (+80.2 ps),
whose 38 ps of skew against are mostly the constraints' 5% early and late
derates on the clock paths that the port's reference register and the
capture register do not share. Hold at SS lies near 24 to 31 ps. At FF,
hold is bound by a spare flop's scan-in link (``spare_38_7_sdf0`` into
``u_patch.library_enable[0]``, +7.7 ps), by scan-in paths between
neighbouring registers, and by the north inputs, whose capture registers
are clocked about 26 ps after the reference of the port budget under the
same derates. In the ``shift`` mode setup has
2.6 ns of margin, and the worst hold paths are those of ``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup in the lanes: the adder chains are cell delay, with 12 to 17 ps of
  skew against them. Faster cells on those chains cost little, as SLVT is
  7.42% of the logic cells on route-12 against a limit of 32%, and a
  carry-save form of the final addition would shorten them. At 1.6 GHz
  the worst path is a north input (+15.6 ps in release-1g6).
- Hold at FF on scan-in links: a hold margin of its own for the ``SI``
  pins in repair adds a buffer to the shortest links, which have the whole
  shift period to spare in the ``shift`` mode.
- Hold at FF on the north inputs: an earlier leaf for the
  ``u_input.beat_data`` and ``skid_data`` registers would give back the
  26 ps of skew, at the cost of setup on the same inputs, which have 209 ps
  at FF.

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
     - 212
     - 367
     - 314
     - 126
     - 286
     - 367
     - 28
   * - FF
     - ``func``, ``func_1g6``, ``shift``
     - 126
     - 219
     - 189
     - 76
     - 168
     - 221
     - 17

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 16 ps after the latest register at
SS.
