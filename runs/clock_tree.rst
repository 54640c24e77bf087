======================
Clock tree of route-15
======================

The block has one clock tree. It runs from the ``clk`` port through buffers
and 71 clock gates to 20,682 registers, the 20,478 of synthesis and 204
spare flops, and through leaf buffers of their own to the 38 clock pins of
the 22 SRAM macros. This record reads that tree back from the routed
database of route-15, the layout of the RTL whose detector hands on up to
four vertices a cycle to a queue of 48 vertex words, with the hand-off
parasitics and constraints, at SS and FF in the functional mode of each
speed grade (``func`` at 1.45 GHz, ``func_1g6`` at 1.6 GHz) and in
``shift``. The same runs give the worst slack at the SRAM pins at
1.45 GHz, hold the views' clock tree arcs to the tree, and read the worst
paths of the sign-off run of route-15 at 1.45 GHz. Those at 1.6 GHz are in
the grade's record, "1.6 GHz grade: measurement and closure".

1. Runs
=======

Every table below comes from the commands in this section, run on the
build of route-15 in ``build/cbr`` (``final.def`` SHA-256
9a2c00cf400ec76b...). The layout tool ran one corner and mode a session on
four threads. The sign-off runs read are ``r15-cbr`` (1.45 GHz, SIGNOFF
PASS, 28 passed) and ``r15-1g6`` (1.6 GHz, SIGNOFF PASS, 28 passed), the
sign-off runs of route-15, from their folders ``build/signoff/r15-cbr``
and ``build/signoff/r15-1g6``. Both read the same ``final.def``. The spare
flops are registers of the tree like any other.

.. code-block:: text

   make model-check
   make model-record MODEL_LAYOUT=route-15
   make clock-record SIGNOFF_RUN=build/signoff/r15-cbr SIGNOFF_RUN_1G6=build/signoff/r15-1g6
   make worst-paths LAYOUT_NAME=route-15 SIGNOFF_RUN=build/signoff/r15-cbr SIGNOFF_RUN_1G6=build/signoff/r15-1g6
   python3 scripts/clock_record.py check-views

``make model-check`` found no miss at either corner or grade. The views'
check ran as the script alone, on the reports that ``make clock-record``
had just written, since ``make check-clock-views`` would run the report
sessions again. It passed. The scripts' own tests (``make
test-clock-report test-clock-record test-worst-paths``) were not run again
on route-15. In earlier runs of those tests each script was seen to fail
on the bad inputs below, with the message given.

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
     - 28.3
     - 215.7
     - 382.3
     - 326.9
     - 137.5
     - 118.8
     - 173.9
     - -115.2
   * - func
     - FF
     - 16.2
     - 131.7
     - 224.5
     - 192.9
     - 74.8
     - 65.7
     - 104.4
     - -69.4
   * - func_1g6
     - SS
     - 28.3
     - 215.7
     - 382.3
     - 326.9
     - 137.5
     - 118.8
     - 173.9
     - -115.2
   * - func_1g6
     - FF
     - 16.2
     - 131.7
     - 224.5
     - 192.9
     - 74.8
     - 65.7
     - 104.4
     - -69.4
   * - shift
     - SS
     - 28.3
     - 215.7
     - 382.3
     - 326.9
     - 137.5
     - 118.8
     - 173.9
     - -115.2
   * - shift
     - FF
     - 16.2
     - 131.7
     - 224.5
     - 192.9
     - 74.8
     - 65.7
     - 104.4
     - -69.4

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
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 69.9
   * - func
     - FF
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 43.4
   * - func_1g6
     - SS
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 69.9
   * - func_1g6
     - FF
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 43.4
   * - shift
     - SS
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 69.9
   * - shift
     - FF
     - 20682
     - 38
     - 671
     - 71
     - 4 to 8
     - 8
     - 43.4

The tree holds these cells.

.. list-table:: Tree cells
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - buffer
     - ``BUFx12_ASAP7_75t_L``
     - 167
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 50
   * - buffer
     - ``BUFx8_ASAP7_75t_L``
     - 454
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
     - 332.9
     - 378.7
     - 202.8
     - 230.6
     - 6
   * - ``u_patch.g_lib[1].u_ram.u_macro``
     - clk
     - 334.6
     - 380.9
     - 204.4
     - 232.6
     - 6
   * - ``u_patch.g_lib[2].u_ram.u_macro``
     - clk
     - 333.0
     - 378.8
     - 202.9
     - 230.7
     - 6
   * - ``u_patch.g_lib[3].u_ram.u_macro``
     - clk
     - 335.3
     - 381.7
     - 205.1
     - 233.4
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 320.6
     - 363.8
     - 182.1
     - 206.2
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 316.9
     - 360.4
     - 185.3
     - 210.3
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 312.8
     - 356.7
     - 182.5
     - 207.9
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 313.4
     - 358.4
     - 182.7
     - 208.7
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 314.2
     - 354.3
     - 178.7
     - 201.1
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 317.8
     - 362.3
     - 186.2
     - 212.1
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 313.0
     - 357.9
     - 182.3
     - 208.3
     - 6
   * - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 315.4
     - 360.6
     - 183.1
     - 209.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 315.2
     - 356.4
     - 179.7
     - 202.7
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 303.0
     - 343.8
     - 178.4
     - 202.4
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 321.4
     - 367.3
     - 186.5
     - 213.2
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 314.6
     - 359.8
     - 182.3
     - 208.4
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro``
     - rclk, wclk
     - 325.8
     - 368.0
     - 185.9
     - 209.6
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[1].u_ram.u_macro``
     - rclk, wclk
     - 321.3
     - 367.2
     - 186.4
     - 213.1
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[2].u_ram.u_macro``
     - rclk, wclk
     - 312.8
     - 357.3
     - 182.4
     - 208.3
     - 6
   * - ``u_tilebuf.g_buffer[1].g_row[1].g_col[3].u_ram.u_macro``
     - rclk, wclk
     - 319.9
     - 363.8
     - 184.7
     - 209.9
     - 6
   * - ``u_vqueue.g_bank[0].u_ram.u_macro``
     - clk
     - 309.9
     - 350.5
     - 178.2
     - 201.0
     - 6
   * - ``u_vqueue.g_bank[1].u_ram.u_macro``
     - clk
     - 309.6
     - 350.1
     - 177.9
     - 200.7
     - 6

.. end generated clock tree

The three modes give the same figures, since neither the period nor the
case analysis on ``scan_en`` changes a clock arrival. The register skew is
the spread of one kind of arrival, early or late. The timer's setup skew
is larger because ``report_clock_skew`` counts the clock gates' clock
pins, which sit about half way down the tree, as targets of the gating
checks. Its worst pair at SS is ``u_patch.stage_valid[6]`` (338.2 ps) and
the clock pin of the gate of ``u_patch.g_stage[6]`` (170.4 ps), so that
figure is the skew of a gating check, not of registers.

The late-arrival skew at SS rose from 43.2 ps on route-3 to 51.5 ps on
route-7, with the denser M7 grid over the tree's routes. It was 117.9 ps
on route-13 and 173.1 ps on route-14, and is 137.5 ps on route-15. The
tree of route-15 is a level shallower. The clock report counts 8,806
registers at level 6 and 11,802 at level 7, and every SRAM clock pin at
level 6, where route-14 had 11,031 registers at level 7, 8,301 at level 8
and its SRAM clock pins at levels 7 and 8.

.. begin generated sign-off
.. Written by scripts/clock_record.py (make clock-record); edit the generator, not this block.

The sign-off run extracts the layout afresh and times it in its own sessions.
Its mean clock arrival at the registers, read from its figures
(``build/signoff/r15-cbr/report.json``), stands beside the report's mean
below. Its clock skew figure is 125.8 ps and its clock-pin slew at TT 47.0 ps.

.. list-table:: Mean clock arrival against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Report (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - 326.9
     - 328.3
     - -1.3
   * - func
     - FF
     - 192.9
     - 195.9
     - -3.0
   * - func_1g6
     - SS
     - 326.9
     - 328.3
     - -1.3
   * - func_1g6
     - FF
     - 192.9
     - 195.9
     - -3.0
   * - shift
     - SS
     - 326.9
     - 328.3
     - -1.3
   * - shift
     - FF
     - 192.9
     - 195.9
     - -3.0

.. end generated sign-off

The report's mean lies 1.3 ps (SS) and 3.0 ps (FF) below sign-off's. The
report times the hand-off parasitics with the layout tool's timer, while
sign-off extracts again and uses its own libraries, so a few picoseconds
apart is expected. The register count of section 2 (20,682) equals the
register clock pins of the slew check of ``r15-cbr``, which with the 22
macros make the 20,704 clock pins of its tree check.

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
     - 197.0
     - 197.0
     - +0.0
     - 3.9
     - pass
   * - SS
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 333.7
     - 333.7
     - +0.0
     - 6.7
     - pass
   * - SS
     - func
     - ``min_clock_tree_path``
     - 54.1
     - 209.9
     - 215.7
     - +5.7
     - 4.2
     - not judged
   * - SS
     - func
     - ``max_clock_tree_path``
     - 54.1
     - 346.5
     - 382.3
     - +35.8
     - 6.9
     - not judged
   * - FF
     - view
     - ``min_clock_tree_path``
     - 0.0
     - 127.4
     - 127.4
     - +0.0
     - 2.5
     - pass
   * - FF
     - view
     - ``max_clock_tree_path``
     - 0.0
     - 210.9
     - 210.9
     - +0.0
     - 4.2
     - pass
   * - FF
     - func
     - ``min_clock_tree_path``
     - 27.1
     - 131.7
     - 131.7
     - +0.1
     - 2.6
     - not judged
   * - FF
     - func
     - ``max_clock_tree_path``
     - 27.1
     - 215.1
     - 233.4
     - +18.3
     - 4.3
     - not judged

.. end generated liberty

The four judged arcs equal the report to 0.1 ps. The arcs hold the tree's
latency over every sink, SRAM clock pins included, without the 5% derates,
and a parent's tree builder balances to that. The derated spread reaches a
parent through the views' check and clock-to-output arcs, which the timing
model record compares with the routed design. The rows under the hand-off
constraints differ, since those add the driving cell's slope on ``clk``
and the derates. That slope is 54.1 ps at SS on route-15, where the
driving cell sees 91 um of wire to the first tree buffer (section 8). On route-3 the first form of this check compared the arcs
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
     - 212.0
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro/rdata_out[8]``
     - ``u_tilebuf.g_bank[3].captured[8]$_DFF_P_/D``
   * - SS
     - setup
     - to an SRAM
     - 226.4
     - ``u_patch.library_odd_data[106]$_DFF_P_/QN``
     - ``u_patch.g_lib[3].u_ram.u_macro/wd_in[106]``
   * - SS
     - setup
     - elsewhere
     - 104.4
     - ``u_patch.g_row[0].g_column[13].u_lane.u_gain.sum_row[5]$_DFF_P_/QN``
     - ``u_patch.g_row[0].g_column[13].u_lane.delta[7]$_DFF_P_/D``
   * - SS
     - hold
     - from an SRAM
     - 154.7
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[1].u_ram.u_macro/rdata_out[15]``
     - ``u_tilebuf.g_bank[1].drained[15]$_DFF_P_/D``
   * - SS
     - hold
     - to an SRAM
     - 67.4
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].write_data[39]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[1].g_col[0].u_ram.u_macro/wdata_in[39]``
   * - SS
     - hold
     - elsewhere
     - 26.8
     - ``u_detect.pix_ready$_SDFF_PP1_/QN``
     - ``u_detect.history_inside[0][22]$_DFFE_PP_/SI``
   * - FF
     - setup
     - from an SRAM
     - 303.4
     - ``u_tilebuf.g_buffer[0].g_row[1].g_col[3].u_ram.u_macro/rdata_out[42]``
     - ``u_tilebuf.g_bank[7].captured[42]$_DFF_P_/D``
   * - FF
     - setup
     - to an SRAM
     - 414.5
     - ``u_patch.library_odd_data[106]$_DFF_P_/QN``
     - ``u_patch.g_lib[3].u_ram.u_macro/wd_in[106]``
   * - FF
     - setup
     - elsewhere
     - 223.8
     - ``out_ready``
     - ``u_output.shown[0]$_SDFF_PP0_/D``
   * - FF
     - hold
     - from an SRAM
     - 164.9
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[0].u_ram.u_macro/rdata_out[26]``
     - ``u_tilebuf.g_bank[0].captured[26]$_DFF_P_/D``
   * - FF
     - hold
     - to an SRAM
     - 14.7
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].read_word[0]$_DFF_P_/QN``
     - ``u_tilebuf.g_buffer[1].g_row[0].g_col[3].u_ram.u_macro/raddr_in[0]``
   * - FF
     - hold
     - elsewhere
     - 11.0
     - ``spare_26_14_sdf0/QN``
     - ``u_input.beat_data[13]$_DFFE_PP_/SI``

.. end generated sram paths

Paths from the SRAM outputs keep at least 154.7 ps of slack, the least
being hold at SS. Of the SRAM paths, hold into the SRAM inputs is the
tight case at FF (14.7 ps, into ``raddr_in[0]``). Sign-off's own timer
puts the worst hold path of the whole block at FF on an SRAM input too,
at +9.6 ps into ``wdata_in[32]`` of the same macro (section 5).
Every slack in this section rests on the 10%-derated typical view of the
macros, so the hold margin of the block at its SRAM pins is an estimate.

5. Worst sign-off paths
=======================

.. begin generated worst paths
.. Written by scripts/worst_paths.py; edit the generator, not this block.

Worst paths of route-15, read from ``build/signoff/r15-cbr/timing``. The data
path runs from the launch clock's arrival to the end point, external delay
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
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_gain.sum_row[5]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.delta[7]$_DFF_P_``
     - 110.6
     - 504.2
     - 32.7
     - cell
   * - ``u_patch.g_row[0].g_column[13].u_lane.u_gain.sum_row[5]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[13].u_lane.delta[8]$_DFF_P_``
     - 111.4
     - 501.0
     - 33.6
     - cell
   * - ``u_patch.patch_rows[1][120]$_DFF_P_``
     - ``u_patch.g_row[1].g_column[15].u_lane.u_horizontal.sum_row[8]$_DFF_P_``
     - 113.3
     - 499.3
     - 35.4
     - cell
   * - ``u_patch.g_row[0].g_column[3].u_lane.u_vertical.sum_row[4]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[3].u_lane.vertical[15]$_DFF_P_``
     - 115.4
     - 516.8
     - 23.3
     - cell
   * - ``u_patch.g_row[0].g_column[9].u_lane.u_vertical.sum_row[4]$_DFF_P_``
     - ``u_patch.g_row[0].g_column[9].u_lane.vertical[15]$_DFF_P_``
     - 115.9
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
     - 229.0
     - 399.7
     - 29.7
     - port budget
   * - ``out_ready``
     - ``u_output.shown[1]$_SDFF_PP0_``
     - 230.8
     - 396.5
     - 29.7
     - port budget
   * - ``out_ready``
     - ``u_output.read_pointer$_SDFF_PP0_``
     - 241.3
     - 389.0
     - 28.7
     - port budget
   * - ``in_data[194]``
     - ``u_input.detect_copy[194]$_DFFE_PP_``
     - 247.2
     - 388.6
     - 26.4
     - port budget
   * - ``u_output.shown[1]$_SDFF_PP0_``
     - ``out_data[185]``
     - 247.3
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

Setup at SS is bound by the lanes' adders. The worst path runs from the
bias-gain adder's ``u_gain.sum_row[5]`` into ``delta[7]`` of the lane
``g_row[0].g_column[13]`` (+110.6 ps). It is launched at 347.3 ps under
the clock gate of ``u_patch.g_stage[8]`` and captured at 300.6 ps under
that of ``u_patch.g_stage[9]`` (``timing/func/SS/setup.rpt``), so 32.7 ps
of skew lies against it after pessimism removal. Its 504.2 ps of data path
are the flop (100.8 ps) and 14 gates, two of them majority gates. The
same start point leads into ``delta[8]`` at +111.4 ps. The other three of
the five are ``u_patch.patch_rows[1][120]`` into the horizontal-shift adder
of the lane ``g_row[1].g_column[15]`` (+113.3 ps) and two paths of the
vertical-shift adder into ``vertical[15]`` (+115.4 and +115.9 ps), with
23.3 to 35.4 ps of skew against the five. The port paths follow,
``out_ready`` into ``u_output.shown[1]`` at +125.2 ps and ``in_data[194]``
into ``u_input.detect_copy[194]`` at +132.5 ps, from the end point slacks
of ``r15-cbr`` (``timing/func/SS/sta.tsv``). At FF the ports lead, from
``out_ready`` into ``u_output.shown[0]`` at +229.0 ps.

Hold at SS lies between 23.9 and 28.7 ps, and each of the five worst paths
is a scan-in link, ending at an ``SI`` pin. Clock skew is the main
contributor on three of them (16.0 to 37.4 ps against). At FF the worst
runs from ``write_data[32]`` of the tile buffer's
``g_buffer[1].g_row[0].g_col[3]`` into its macro's ``wdata_in[32]``
(+9.6 ps, ``timing/func/FF/hold.rpt``). Its data path is the flop and
one inverter (77.2 ps). Against it stand the macro's ``wclk``, 25.8 ps
later than the flop's clock (9.5 ps after pessimism removal), the 8 ps of
hold uncertainty and the macro's hold time of 50.0 ps. The input paths ``in_data[65]`` and ``in_data[51]`` into
``u_input.skid_data`` follow (+10.2 and +10.5 ps, 28.4 and 28.8 ps of skew
against), then two scan-in links from spare flops (+10.7 ps). In the
``shift`` mode setup has 2.7 ns of margin, and the worst hold paths are
those of ``func``.

6. Margin
=========

These steps would be tried next if more margin were needed.

- Setup in the lanes: the lane paths of section 5 are mostly cell delay,
  with 23.3 to 35.4 ps of skew against them, and they also lead at
  1.6 GHz (+46.0 ps in ``r15-1g6``). Faster cells on the adder paths cost
  little, as SLVT is 18.24% of the 115,714 logic cells on route-15
  (``scripts/check_slvt`` on its ``final.def``) against a limit of 32%.
- Setup at the ports: the input paths lose 37.7 to 48.7 ps at SS to skew
  between the reference register of the port budget and the capture
  register (``shift`` table of section 5, whose clock arrivals are those
  of ``func``), and the port paths stand within 15 ps of the lanes. A
  later leaf for the capture registers would give that back, at the cost
  of hold at the inputs, where the worst paths at FF in ``r15-cbr`` keep
  +10.2 ps (``in_data[65]``) and +26.3 ps (``out_ready``).
- Hold at FF into the SRAM inputs: a delay cell between the tile buffer's
  write-data registers and their macros adds margin to the worst hold path
  of the block. Those paths keep at least 226 ps of setup at SS in the
  report of section 4.
- Hold on scan-in links: a hold margin of its own for the ``SI`` pins in
  repair adds a buffer to the shortest links, which have the whole shift
  period to spare in the ``shift`` mode.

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
     - 216
     - 382
     - 327
     - 137
     - 303
     - 382
     - 28
   * - FF
     - ``func``, ``func_1g6``, ``shift``
     - 132
     - 224
     - 193
     - 75
     - 178
     - 233
     - 16

.. end generated integration

Port budgets count from the mean arrival, so the top should balance its
flops to the mean. Skew is the spread of the late arrivals over the
registers. The SRAM clock pins are listed apart, because they lie on leaf
buffers of their own. At SS they arrive within the registers' span (381.7
against 382.3 ps at the latest, before rounding), and at FF up to 8.9 ps
after the latest register (233.4 against 224.5 ps).

The first tree buffer (``clkbuf_0_clk``) stands at x = 87.3 um, and the
``clk`` net runs 91 um from the pin on the west edge to it, against 34 um
on route-14 (``final.def`` of each). Port to tree is 28 ps at SS, against
10 ps on route-14. A top driver at the pin sees that wire as its load.
