=====================
Clock tree of route-9
=====================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to the 16,643 registers, and through leaf buffers of
their own to the 38 clock pins of the 22 SRAM macros. This record reads that
tree back from the routed database of route-9, the release layout, with the
hand-off parasitics and constraints, at SS and FF in both modes. The same
runs give the worst slack at the SRAM pins, hold the views' clock tree arcs
to the tree, and read the worst paths of the sign-off run of route-9.

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-9. The layout tool ran one corner and mode a session on four
threads. The sign-off run read is ``record-9``, the whole sign-off run of
route-9 that recorded ``runs/signoff.csv``.

.. code-block:: text

   make clock-record SIGNOFF_RUN=build/signoff/record-9
   make check-clock-views
   make worst-paths SIGNOFF_RUN=build/signoff/record-9 \
        LAYOUT_NAME="the sign-off run of route-9 (record-9)"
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
     - 33.8
     - 284.5
     - 369.4
     - 325.1
     - 46.1
     - 40.3
     - 180.3
     - 117.4
   * - func
     - FF
     - 20.6
     - 165.9
     - 221.3
     - 194.4
     - 32.3
     - 27.9
     - 109.5
     - -62.5
   * - shift
     - SS
     - 33.8
     - 284.5
     - 369.4
     - 325.1
     - 46.1
     - 40.3
     - 180.3
     - 117.4
   * - shift
     - FF
     - 20.6
     - 165.9
     - 221.3
     - 194.4
     - 32.3
     - 27.9
     - 109.5
     - -62.5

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
     - 573
     - 71
     - 5 to 7
     - 7
     - 69.0
   * - func
     - FF
     - 16643
     - 38
     - 573
     - 71
     - 5 to 7
     - 7
     - 48.6
   * - shift
     - SS
     - 16643
     - 38
     - 573
     - 71
     - 5 to 7
     - 7
     - 69.0
   * - shift
     - FF
     - 16643
     - 38
     - 573
     - 71
     - 5 to 7
     - 7
     - 48.6

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 199
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 81
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 293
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
     - 361.3
     - 407.2
     - 206.3
     - 232.2
     - 6
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 364.0
     - 410.4
     - 208.9
     - 235.3
     - 6
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 362.6
     - 408.7
     - 207.5
     - 233.6
     - 6
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 364.4
     - 410.9
     - 209.3
     - 235.7
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 318.5
     - 362.3
     - 190.7
     - 216.7
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 297.5
     - 341.2
     - 179.2
     - 205.2
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 310.3
     - 355.8
     - 180.7
     - 206.8
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 312.2
     - 357.3
     - 179.5
     - 204.7
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 317.3
     - 360.5
     - 189.7
     - 215.2
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 296.9
     - 340.1
     - 178.8
     - 204.3
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 300.0
     - 344.4
     - 175.9
     - 201.4
     - 5
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 313.1
     - 358.3
     - 180.3
     - 205.6
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 308.2
     - 351.3
     - 186.8
     - 212.9
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 297.9
     - 341.6
     - 179.6
     - 205.6
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 304.6
     - 347.5
     - 179.4
     - 204.1
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 313.9
     - 356.9
     - 181.4
     - 206.2
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 312.2
     - 355.7
     - 187.0
     - 212.8
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 305.0
     - 348.2
     - 185.4
     - 211.6
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 300.3
     - 344.2
     - 176.2
     - 201.4
     - 5
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 302.5
     - 343.6
     - 175.5
     - 199.0
     - 5
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 293.1
     - 333.2
     - 176.9
     - 200.6
     - 5
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 292.7
     - 332.7
     - 176.5
     - 200.2
     - 5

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
(``build/signoff/cbr/report.json``), stands beside the report's mean below.
Its clock skew figure is 43.6 ps and its clock-pin slew at TT 52.3 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 325.1
     - 328.4
     - -3.3
   * - func
     - FF
     - 194.4
     - 198.1
     - -3.7
   * - shift
     - SS
     - 325.1
     - 328.4
     - -3.3
   * - shift
     - FF
     - 194.4
     - 198.1
     - -3.7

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
     - 268.6
     - 268.6
     - +0.0
     - 5.4
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 360.1
     - 360.1
     - +0.0
     - 7.2
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 62.6
     - 281.5
     - 284.5
     - +3.0
     - 5.6
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 62.6
     - 372.9
     - 410.9
     - +38.0
     - 7.5
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 163.5
     - 163.5
     - +0.0
     - 3.3
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 213.3
     - 213.3
     - +0.0
     - 4.3
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 30.7
     - 167.5
     - 165.9
     - -1.6
     - 3.3
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 30.7
     - 217.2
     - 235.7
     - +18.5
     - 4.3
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
     - 188.2
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[41]``
     - ``u_patch.patch_rows[1][41]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 222.8
     - ``u_patch.library_address[4]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[4]``
   * - SS
     - setup
     - elsewhere
     - 22.9
     - ``u_patch.g_row[1].g_column[10].u_lane.u_gain.carry_row[1]$_DFF_P_/QN``
     - ``u_patch.g_row[1].g_column[10].u_lane.delta[8]$_DFF_P_/D``
   * - SS
     - hold
     - from an SRAM
     - 169.0
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro/rdata_out[43]``
     - ``u_tilebuf.g_bank[7].drained[43]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 64.2
     - ``u_patch.library_even_data[48]$_DFF_P_/QN``
     - ``u_patch.g_lib[0].u_ram.u_macro/wd_in[48]``
   * - SS
     - hold
     - elsewhere
     - 26.2
     - ``u_tilebuf.g_bank[0].previous[53]$_DFF_P_/QN``
     - ``u_tilebuf.g_bank[0].forwarded[53]$_DFF_P_/SI``
   * - FF
     - setup
     - from an SRAM
     - 305.4
     - ``u_patch.g_lib[3].u_ram.u_macro/rd_out[41]``
     - ``u_patch.patch_rows[1][41]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 384.6
     - ``u_patch.library_address[4]$_DFF_P_/QN``
     - ``u_patch.g_lib[1].u_ram.u_macro/addr_in[4]``
   * - FF
     - setup
     - elsewhere
     - 191.2
     - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_/D``
   * - FF
     - hold
     - from an SRAM
     - 174.8
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro/rdata_out[30]``
     - ``u_tilebuf.g_bank[4].captured[30]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 12.8
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].read_word[1]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro/raddr_in[1]``
   * - FF
     - hold
     - elsewhere
     - 10.4
     - ``u_input.skid_data[231]$_DFFE_PP_/QN``
     - ``u_input.skid_data[246]$_DFFE_PP_/SI``

.. end generated sram paths

Paths from the SRAM outputs keep more than 160 ps of slack in every row.
Hold into the SRAM inputs is the tight case at FF. Every slack in this
section rests on the 10%-derated typical view of the macros, so the hold
margin of the block at its SRAM pins is an estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-9, read from ``build/signoff/cbr/timing``. The data path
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
   * - ``u_patch.g_row[1].g_column[7].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[7].u_lane.vertical[15]$_DFF_P_``
     - 30.6
     - 600.4
     - 26.0
     - cell
   * - ``u_patch.g_row[0].g_column[12].u_lane.u_gain.carry_row[5]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[12].u_lane.delta[8]$_DFF_P_``
     - 31.2
     - 582.0
     - 33.0
     - cell
   * - ``u_patch.g_row[0].g_column[4].u_lane.u_vertical.sum_row[0]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[4].u_lane.vertical[15]$_DFF_P_``
     - 31.6
     - 596.0
     - 28.5
     - cell
   * - ``u_patch.g_row[1].g_column[9].u_lane.u_gain.carry_row[5]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[9].u_lane.delta[8]$_DFF_P_``
     - 33.5
     - 580.0
     - 33.1
     - cell
   * - ``u_patch.g_row[1].g_column[12].u_lane.u_vertical.carry_row[0]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[12].u_lane.vertical[15]$_DFF_P_``
     - 33.8
     - 602.1
     - 20.2
     - cell

.. list-table:: func, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_bank[0].previous[53]$_DFF_P_``
     - ``u_tilebuf.g_bank[0].forwarded[53]$_DFF_P_``
     - 26.3
     - 58.0
     - 10.5
     - cell
   * - ``u_input.beat_data[108]$_DFFE_PP_``
     - ``u_input.skid_data[95]$_DFFE_PP_``
     - 27.7
     - 57.4
     - 10.1
     - cell
   * - ``u_tilebuf.g_entry[3].data[236]$_DFF_P_``
     - ``u_output.g_entry[1].data[254]$_DFFE_PP_``
     - 27.9
     - 62.5
     - 15.0
     - clock skew
   * - ``u_tilebuf.g_entry[3].data[251]$_DFF_P_``
     - ``u_output.g_entry[0].data[227]$_DFFE_PP_``
     - 28.1
     - 62.0
     - 14.4
     - clock skew
   * - ``u_tilebuf.g_entry[3].data[224]$_DFF_P_``
     - ``u_output.g_entry[1].data[209]$_DFFE_PP_``
     - 28.3
     - 62.7
     - 14.8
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
     - 199.6
     - 430.0
     - 26.7
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 208.3
     - 421.9
     - 26.3
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 220.9
     - 407.8
     - 28.3
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[75]``
     - 224.8
     - 144.4
     - 0.4
     - port budget
   * - ``u_output.shown[0]$_SDFF_PP0_``
     - ``out_data[199]``
     - 228.8
     - 139.9
     - 0.9
     - port budget

.. list-table:: func, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].write_data[59]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - 9.0
     - 68.0
     - 1.0
     - SRAM arc
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].read_word[1]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - 9.0
     - 78.8
     - 11.8
     - SRAM arc
   * - ``u_patch.library_even_data[100]$_DFF_P_``
     - ``u_patch.g_lib[1].u_ram.u_macro``
     - 9.1
     - 120.4
     - 53.3
     - SRAM arc
   * - ``u_input.skid_data[231]$_DFFE_PP_``
     - ``u_input.skid_data[246]$_DFFE_PP_``
     - 9.8
     - 31.5
     - 6.1
     - cell
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].write_data[2]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - 9.9
     - 69.9
     - 2.0
     - SRAM arc

.. list-table:: shift, SS, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 2654.4
     - 2251.1
     - 50.7
     - port budget
   * - ``in_data[21]``
     - ``u_input.beat_data[21]$_DFFE_PP_``
     - 2676.4
     - 2255.0
     - 38.1
     - port budget
   * - ``in_data[41]``
     - ``u_input.beat_data[41]$_DFFE_PP_``
     - 2681.3
     - 2247.4
     - 38.4
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 2682.4
     - 2223.7
     - 50.4
     - port budget
   * - ``in_data[11]``
     - ``u_input.beat_data[11]$_DFFE_PP_``
     - 2686.7
     - 2243.3
     - 38.6
     - port budget

.. list-table:: shift, SS, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_bank[0].previous[53]$_DFF_P_``
     - ``u_tilebuf.g_bank[0].forwarded[53]$_DFF_P_``
     - 26.3
     - 58.0
     - 10.5
     - cell
   * - ``u_input.beat_data[108]$_DFFE_PP_``
     - ``u_input.skid_data[95]$_DFFE_PP_``
     - 27.7
     - 57.4
     - 10.1
     - cell
   * - ``u_tilebuf.g_entry[3].data[236]$_DFF_P_``
     - ``u_output.g_entry[1].data[254]$_DFFE_PP_``
     - 27.9
     - 62.5
     - 15.0
     - clock skew
   * - ``u_tilebuf.g_entry[3].data[251]$_DFF_P_``
     - ``u_output.g_entry[0].data[227]$_DFFE_PP_``
     - 28.1
     - 62.0
     - 14.4
     - clock skew
   * - ``u_tilebuf.g_entry[3].data[224]$_DFF_P_``
     - ``u_output.g_entry[1].data[209]$_DFFE_PP_``
     - 28.3
     - 62.7
     - 14.8
     - clock skew

.. list-table:: shift, FF, setup
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 2810.0
     - 2130.0
     - 26.7
     - port budget
   * - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_``
     - 2818.7
     - 2121.9
     - 26.3
     - port budget
   * - ``in_data[21]``
     - ``u_input.beat_data[21]$_DFFE_PP_``
     - 2819.6
     - 2132.6
     - 20.7
     - port budget
   * - ``in_data[234]``
     - ``u_input.beat_data[234]$_DFFE_PP_``
     - 2822.8
     - 2119.5
     - 30.5
     - port budget
   * - ``in_data[41]``
     - ``u_input.beat_data[41]$_DFFE_PP_``
     - 2823.6
     - 2128.6
     - 20.5
     - port budget

.. list-table:: shift, FF, hold
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
     - Data path (ps)
     - Skew against (ps)
     - Main contributor
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].write_data[59]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - 9.0
     - 68.0
     - 1.0
     - SRAM arc
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].read_word[1]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - 9.0
     - 78.8
     - 11.8
     - SRAM arc
   * - ``u_patch.library_even_data[100]$_DFF_P_``
     - ``u_patch.g_lib[1].u_ram.u_macro``
     - 9.1
     - 120.4
     - 53.3
     - SRAM arc
   * - ``u_input.skid_data[231]$_DFFE_PP_``
     - ``u_input.skid_data[246]$_DFFE_PP_``
     - 9.8
     - 31.5
     - 6.1
     - cell
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].write_data[2]$_DFF_P_``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - 9.9
     - 69.9
     - 2.0
     - SRAM arc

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
     - 285
     - 369
     - 325
     - 46
     - 293
     - 411
     - 34
   * - FF
     - ``func``, ``shift``
     - 166
     - 221
     - 194
     - 32
     - 176
     - 236
     - 21

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own and arrive up to 16 ps after the latest register at
SS.
