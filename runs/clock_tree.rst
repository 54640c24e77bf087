=====================
Clock tree of route-7
=====================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to the 16,643 registers, and through leaf buffers of
their own to the 38 clock pins of the 22 SRAM macros. This record reads that
tree back from the routed database of route-7, the release layout, with the
hand-off parasitics and constraints, at SS and FF in both modes. The same
runs give the worst slack at the SRAM pins, hold the views' clock tree arcs
to the tree, and read the worst paths of the sign-off run of route-7.

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-7. The layout tool ran one corner and mode a session on four
threads. The sign-off run read is ``record-7``, the whole sign-off run of
route-7 that recorded ``runs/signoff.csv``.

.. code-block:: text

   make clock-record SIGNOFF_RUN=build/signoff/record-7
   make check-clock-views
   make worst-paths SIGNOFF_RUN=build/signoff/record-7 \
        LAYOUT_NAME="the sign-off run of route-7 (record-7)"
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
     - 21.8
     - 280.6
     - 373.3
     - 318.5
     - 51.5
     - 45.9
     - 194.7
     - 140.9
   * - func
     - FF
     - 12.7
     - 165.0
     - 226.6
     - 190.1
     - 39.0
     - 34.0
     - 117.3
     - 75.2
   * - shift
     - SS
     - 21.8
     - 280.6
     - 373.3
     - 318.5
     - 51.5
     - 45.9
     - 194.7
     - 140.9
   * - shift
     - FF
     - 12.7
     - 165.0
     - 226.6
     - 190.1
     - 39.0
     - 34.0
     - 117.3
     - 75.2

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
     - 566
     - 71
     - 6 to 8
     - 8
     - 67.9
   * - func
     - FF
     - 16643
     - 38
     - 566
     - 71
     - 6 to 8
     - 8
     - 50.2
   * - shift
     - SS
     - 16643
     - 38
     - 566
     - 71
     - 6 to 8
     - 8
     - 67.9
   * - shift
     - FF
     - 16643
     - 38
     - 566
     - 71
     - 6 to 8
     - 8
     - 50.2

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 189
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 72
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 305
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
     - 336.9
     - 385.5
     - 207.2
     - 236.2
     - 6
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 339.5
     - 388.7
     - 209.6
     - 239.2
     - 6
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 338.1
     - 386.9
     - 208.2
     - 237.4
     - 6
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 340.0
     - 389.3
     - 210.1
     - 239.8
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 302.1
     - 345.4
     - 180.5
     - 206.1
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 299.1
     - 342.8
     - 176.3
     - 201.6
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 312.2
     - 355.8
     - 182.0
     - 207.5
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 319.0
     - 365.6
     - 185.7
     - 212.5
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 301.3
     - 344.0
     - 179.8
     - 204.9
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 296.4
     - 339.2
     - 173.8
     - 198.1
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 312.1
     - 355.7
     - 181.9
     - 207.5
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 320.0
     - 366.8
     - 186.6
     - 213.4
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 305.2
     - 346.4
     - 181.9
     - 206.4
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 305.6
     - 348.8
     - 178.6
     - 203.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 300.2
     - 343.4
     - 179.1
     - 204.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 309.9
     - 351.7
     - 176.8
     - 200.5
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 304.9
     - 345.6
     - 181.7
     - 205.8
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 298.9
     - 341.2
     - 177.7
     - 202.2
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 313.6
     - 358.6
     - 180.1
     - 205.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 318.9
     - 365.5
     - 185.5
     - 212.3
     - 6
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 296.2
     - 336.1
     - 177.2
     - 200.7
     - 6
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 289.6
     - 328.7
     - 173.6
     - 196.7
     - 6

.. end generated clock tree

The two modes give the same figures, since the case analysis on
``scan_en`` changes no clock arrival. The register skew is the spread of
one kind of arrival, early or late. The timer's setup skew is much larger
because ``report_clock_skew`` counts the clock gates' clock pins, which sit
about half way down the tree, as targets of the gating checks, so that
figure is the skew of a gating check, not of registers. The late-arrival
skew at SS rose from 43.2 ps on route-3 to 51.5 ps on route-7, with the
denser M7 grid over the tree's routes.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``build/signoff/record-7/report.json``), stands beside the report's mean
below. Its clock skew figure is 50.2 ps and its clock-pin slew at TT 54.0 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 318.5
     - 320.4
     - -1.9
   * - func
     - FF
     - 190.1
     - 193.5
     - -3.4
   * - shift
     - SS
     - 318.5
     - 320.4
     - -1.9
   * - shift
     - FF
     - 190.1
     - 193.5
     - -3.4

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
     - 271.2
     - 271.2
     - +0.0
     - 5.4
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 346.3
     - 346.3
     - +0.0
     - 6.9
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 43.5
     - 282.6
     - 280.6
     - -2.0
     - 5.7
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 43.5
     - 357.6
     - 389.3
     - +31.7
     - 7.2
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 164.6
     - 164.6
     - +0.0
     - 3.3
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 219.1
     - 219.1
     - +0.0
     - 4.4
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 22.0
     - 168.5
     - 165.0
     - -3.5
     - 3.4
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 22.0
     - 223.0
     - 239.8
     - +16.7
     - 4.5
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
     - 200.9
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[114]``
     - ``u_patch.patch_rows[1][114]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 168.6
     - ``u_patch.library_address[7]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[7]``
   * - SS
     - setup
     - elsewhere
     - 15.3
     - ``u_detect.beat_count[2]$_SDFFE_PP0P_/QN``
     - ``u_detect.waiting[0][19]$_DFFE_PP_/D``
   * - SS
     - hold
     - from an SRAM
     - 164.0
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro/rdata_out[52]``
     - ``u_tilebuf.g_bank[5].drained[52]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 72.4
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[3]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro/raddr_in[3]``
   * - SS
     - hold
     - elsewhere
     - 29.2
     - ``u_tilebuf.g_entry[3].data[226]$_DFF_P_/QN``
     - ``u_output.g_entry[1].data[247]$_DFFE_PP_/SI``
   * - FF
     - setup
     - from an SRAM
     - 298.1
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[114]``
     - ``u_patch.patch_rows[1][114]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 344.1
     - ``u_patch.library_address[2]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[2]``
   * - FF
     - setup
     - elsewhere
     - 182.4
     - ``u_output.shown[1]$_SDFF_PP0_/QN``
     - ``out_data[234]``
   * - FF
     - hold
     - from an SRAM
     - 171.4
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro/rdata_out[52]``
     - ``u_tilebuf.g_bank[5].drained[52]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 14.2
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].read_word[3]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro/raddr_in[3]``
   * - FF
     - hold
     - elsewhere
     - 10.2
     - ``in_data[135]``
     - ``u_input.skid_data[135]$_DFFE_PP_/D``

.. end generated sram paths

Paths from the SRAM outputs keep more than 160 ps of slack in every row.
Hold into the SRAM inputs is the tight case at FF. Every slack in this
section rests on the 10%-derated typical view of the macros, so the hold
margin of the block at its SRAM pins is an estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of the sign-off run of route-7 (record-7), read from
``build/signoff/record-7/timing``. The data path runs from the launch clock's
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
   * - ``u_patch.g_row[1].g_column[6].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[6].u_lane.vertical[15]$_DFF_P_``
     - 22.4
     - 621.6
     - 12.7
     - cell
   * - ``u_patch.g_row[1].g_column[2].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[2].u_lane.vertical[15]$_DFF_P_``
     - 24.5
     - 620.2
     - 12.3
     - cell
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.vertical[15]$_DFF_P_``
     - 26.9
     - 616.4
     - 13.5
     - cell
   * - ``u_detect.beat_count[2]$_SDFFE_PP0P_``
     - ``u_detect.waiting[0][19]$_DFFE_PP_``
     - 27.3
     - 608.3
     - 12.5
     - cell
   * - ``u_patch.g_row[0].g_column[14].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[14].u_lane.vertical[15]$_DFF_P_``
     - 27.7
     - 612.4
     - 16.6
     - cell

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.patch_rows[0][60]$_DFF_P_``
     - ``u_patch.patch_rows[0][47]$_DFF_P_``
     - 29.4
     - 49.8
     - 0.5
     - cell
   * - ``u_tilebuf.g_entry[1].data[114]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[4]$_DFF_P_``
     - 30.1
     - 68.1
     - 17.3
     - clock skew
   * - ``u_patch.crossbar_offset[0]$_DFF_P_``
     - ``u_patch.stage_valid[2]$_SDFF_PP0_``
     - 30.2
     - 51.9
     - 4.1
     - cell
   * - ``u_patch.g_row[0].g_column[9].u_lane.horizontal[7]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[14].u_lane.horizontal[2]$_DFF_P_``
     - 30.6
     - 49.6
     - 0.5
     - cell
   * - ``u_detect.active[385]$_DFFE_PP_``
     - ``u_detect.active[386]$_DFFE_PP_``
     - 31.5
     - 51.8
     - -0.3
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
     - ``out_data[234]``
     - 203.9
     - 167.4
     - -1.7
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[215]``
     - 205.8
     - 165.5
     - -1.7
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[207]``
     - 208.3
     - 162.9
     - -1.7
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[210]``
     - 208.8
     - 162.5
     - -1.7
     - port budget
   * - ``in_data[232]``
     - ``u_input.beat_data[232]$_DFFE_PP_``
     - 209.3
     - 421.2
     - 29.5
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_entry[0].data[249]$_DFF_P_``
     - ``u_tilebuf.g_entry[0].data[229]$_DFF_P_``
     - 10.7
     - 30.7
     - 5.3
     - cell
   * - ``u_tilebuf.g_entry[1].data[100]$_DFF_P_``
     - ``u_tilebuf.g_entry[1].data[6]$_DFF_P_``
     - 10.8
     - 31.5
     - 5.8
     - cell
   * - ``u_tilebuf.g_entry[2].data[201]$_DFF_P_``
     - ``u_tilebuf.g_entry[2].data[238]$_DFF_P_``
     - 11.2
     - 30.5
     - 4.6
     - cell
   * - ``in_data[13]``
     - ``u_input.beat_data[13]$_DFFE_PP_``
     - 11.2
     - 52.4
     - 26.1
     - clock skew
   * - ``in_data[116]``
     - ``u_input.skid_data[116]$_DFFE_PP_``
     - 11.3
     - 52.1
     - 25.9
     - clock skew

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[232]``
     - ``u_input.beat_data[232]$_DFFE_PP_``
     - 2630.1
     - 2270.7
     - 50.3
     - port budget
   * - ``in_data[225]``
     - ``u_input.beat_data[225]$_DFFE_PP_``
     - 2637.8
     - 2266.2
     - 43.9
     - port budget
   * - ``in_data[241]``
     - ``u_input.beat_data[241]$_DFFE_PP_``
     - 2669.1
     - 2230.7
     - 50.6
     - port budget
   * - ``in_data[238]``
     - ``u_input.beat_data[238]$_DFFE_PP_``
     - 2674.0
     - 2219.6
     - 51.1
     - port budget
   * - ``in_data[220]``
     - ``u_input.beat_data[220]$_DFFE_PP_``
     - 2675.8
     - 2239.2
     - 43.4
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_patch.patch_rows[0][60]$_DFF_P_``
     - ``u_patch.patch_rows[0][47]$_DFF_P_``
     - 29.4
     - 49.8
     - 0.5
     - cell
   * - ``u_tilebuf.g_entry[1].data[114]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].write_data[4]$_DFF_P_``
     - 30.1
     - 68.1
     - 17.3
     - clock skew
   * - ``u_patch.crossbar_offset[0]$_DFF_P_``
     - ``u_patch.stage_valid[2]$_SDFF_PP0_``
     - 30.2
     - 51.9
     - 4.1
     - cell
   * - ``u_patch.g_row[0].g_column[9].u_lane.horizontal[7]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[14].u_lane.horizontal[2]$_DFF_P_``
     - 30.6
     - 49.6
     - 0.5
     - cell
   * - ``u_detect.active[385]$_DFFE_PP_``
     - ``u_detect.active[386]$_DFFE_PP_``
     - 31.5
     - 51.8
     - -0.3
     - cell

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``in_data[232]``
     - ``u_input.beat_data[232]$_DFFE_PP_``
     - 2789.7
     - 2151.2
     - 29.5
     - port budget
   * - ``in_data[225]``
     - ``u_input.beat_data[225]$_DFFE_PP_``
     - 2797.1
     - 2146.8
     - 25.4
     - port budget
   * - ``in_data[241]``
     - ``u_input.beat_data[241]$_DFFE_PP_``
     - 2809.3
     - 2131.2
     - 29.9
     - port budget
   * - ``in_data[238]``
     - ``u_input.beat_data[238]$_DFFE_PP_``
     - 2812.8
     - 2119.8
     - 30.8
     - port budget
   * - ``in_data[212]``
     - ``u_input.beat_data[212]$_DFFE_PP_``
     - 2813.1
     - 2133.4
     - 25.2
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_entry[0].data[249]$_DFF_P_``
     - ``u_tilebuf.g_entry[0].data[229]$_DFF_P_``
     - 10.7
     - 30.7
     - 5.3
     - cell
   * - ``u_tilebuf.g_entry[1].data[100]$_DFF_P_``
     - ``u_tilebuf.g_entry[1].data[6]$_DFF_P_``
     - 10.8
     - 31.5
     - 5.8
     - cell
   * - ``u_tilebuf.g_entry[2].data[201]$_DFF_P_``
     - ``u_tilebuf.g_entry[2].data[238]$_DFF_P_``
     - 11.2
     - 30.5
     - 4.6
     - cell
   * - ``in_data[13]``
     - ``u_input.beat_data[13]$_DFFE_PP_``
     - 11.2
     - 52.4
     - 26.1
     - clock skew
   * - ``in_data[116]``
     - ``u_input.skid_data[116]$_DFFE_PP_``
     - 11.3
     - 52.1
     - 25.9
     - clock skew

.. end generated worst paths

Setup at SS is bound by the vertical-shift adders of the lanes
(``u_vertical.carry_row`` to ``vertical``), chains of majority and XOR
cells about 620 ps long, and by one detector path, within 5 ps of each
other. Hold at SS lies near 29 to 31 ps. At FF, hold is bound by scan-in
paths between neighbouring registers of the tile buffer entries (10.7 ps)
and by the north inputs, whose capture registers are clocked about 26 ps
after the reference of the port budget. In the ``shift`` mode setup has
2.6 ns of margin, and the worst hold paths are those of ``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup in the lanes: the adder chains are cell delay, with 12 to 17 ps of
  skew against them. Faster cells on those chains cost little, as SLVT is
  5.8% of the instances against a limit of 32%, and a carry-save form of
  the final addition would shorten them.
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
     - ``func``, ``shift``
     - 281
     - 373
     - 318
     - 51
     - 290
     - 389
     - 22
   * - FF
     - ``func``, ``shift``
     - 165
     - 227
     - 190
     - 39
     - 174
     - 240
     - 13

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 16 ps after the latest register at
SS.
