# ============================================================================
# short_settings.tcl : the derivative cbr_short, the block in the shorter slot
# ============================================================================
#
# Sourced last by flow/settings.tcl when make names it in LAYOUT_SETTINGS
# (make short-*). Every setting not named here is the base layout's. The
# derivative is the engineering change 1 revision of the block in the nine-
# renderer chip's slot of 396.000 x 89.100 um, closed at 1.45 GHz alone
# (specification, section 16).

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

set build_dir     build/cbr_short
set report_dir    build/cbr_short/reports
set netlist       build/cbr_short/synth.v

# Only the 1.45 GHz grade is offered: the flow closes its constraints, and
# the routed stages time under them alone
set sdc_func      constraints/cbr_func.sdc
set func_grades {
  1g45 constraints/cbr_func.sdc ""
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The chip's slot: 7,233 sites of 0.054 um with 2.709 um side margins give
# exactly 396.000 um, 326 rows with the base's 0.540 um margins 89.100 um
set core_sites        7233
set margin_x          2.709
set die_width         396.000
set die_height        89.100

# Regions from west to east, in um from the core's west edge (the floor is
# the core: no scaling). The macros keep their widths, so the 49.518 um that
# the slot is shorter come out of the standard-cell regions, planned from
# each region's placed cell density on route-12 (cells by their centre, over
# the region's rows less the macros and their 1 um halo):
#
#   region    route-12 width  placed density  derivative width  planned density
#   entry         15.67          17.4%            11.67             23.4%
#   input         57.47          51.8%            48.00             65.4%
#   bank         130.61          66.9%           142.61             56.5%
#   lanes        156.73          49.0%           108.68             71.1%
#   library       79.62          15.1%            79.62             15.1%
#
# The lanes and the crossbar between them and the bank block give the most,
# then the input unit. The bank block gains 12 um, 3 um in each of its four
# channels (20.06 um against the base's 15.56): the in_* pins stand over the
# input unit and the channels' north ends, the macros' edges being closed to
# pins, so the north input capture registers and their hold buffers fill
# those ends. With the base's channels (run short-2) the first channel's
# north end was 100% full after the clock tree and no spare group found
# room within reach of it; with 1.5 um more (short-3) the second's was.
# Every region stays within about 72% at placement. The detector's queue of
# vertex words then took 6 um of the bank block's gain for the input region
# (short-10).
set floor_width       390.582
set region_entry      {0.0    11.67}
set region_input      {11.67  65.67}
set region_bank       {65.67  202.28}
set region_lanes      {202.28 310.962}
set region_library    {310.962 390.582}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The same power is drawn over 11% less length. M5 straps at half the base's
# pitch halve the length of rail that feeds each cell, the local part of the
# drop; M6 and M7, which the bank buses cross, keep the base's straps. On the
# routed layouts before spares (sign-off's power and drop checks alone): the
# base's grid gave 2.25% on VDD and 2.19% on VSS (run short-2), this grid
# 1.74% and 1.64% (run short-grid2).
set m5_pitch          2.700

# ---------------------------------------------------------------------------
# Routed repair
# ---------------------------------------------------------------------------

# The routed repair mends slews with 20% to spare, the scan enable's nets
# among them: the spares stage puts each spare flop's scan enable on its
# chain neighbour's net, and on short-5 four spare flops took a BUFx2's
# scan enable net of 35 loads to 0.3285 ns at SS, over the 0.32 ns limit,
# in sign-off's electrical check. With the scan enable held at 0 by the
# functional constraints, the repair did not see that net (short-6).
set routed_slew_margin 20

# The placer's target density: the netlist needs 75.5% of the derivative's
# free core
set place_density 0.78

# The repair on global routes keeps the usual margin, since the 1.45 GHz
# grade alone is met there. With the base's 40 ps, four points near
# (335, 5) in a channel of the patch library were left one spare flop short
# (short-10 trials).
set route_setup_margin 10

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The plan counts at the base's former 27 um: at 24 um no free node near
# the patch library's north edge at (345.2, 88.0) lifts its shortfall
# (short-8 trials). Cells that full rows push away are answered by the
# groups that the stage adds after placement (one on short-8, five on short-9).
# A run of gated spare flops may end on an ungated leaf net up to 150 um
# away: the derivative has 162 ungated register leaf nets and 31 leaf nets
# of clock gates, and the patch library's channels have none with room
# within the base's 70 um (short-4). Short-7's farthest run end was 99.7 um
# away, and short-8's tree left none within 100 um of a flop at
# (334.7, 74.9). Such a run end takes its clock through a BUFx4 beside the
# leaf net's nearest sink: on short-5 the wire alone gave four spare flops
# a clock slew of 73.8 ps at TT, over sign-off's 60 ps. With that reach
# alone a run end at (371.6, 88.2) still found no leaf net with room, so a
# tail joins a run up to 70 um away, a run holds up to 16 spare flops and a
# clock-gate leaf net takes up to 12 run ends. Short-8's first sign-off
# found a run end 57.9 um from its leaf net at 63.0 ps of clock slew (TT),
# and the scan input of u_patch.library_odd_data[73] at -1.3 ps of hold at
# FF (+1.0 ps in the stage's own timing). With the buffer from 45 um that
# run end is driven by a BUFx4, and the stage gives that input +7.3 ps.
# Short-9's first sign-off found 98.1 ps of clock slew at a run end 44.4 um
# from its clock-gate leaf net, so the buffer stands in from 30 um.
# Short-10's first sign-off found 69.6 ps (TT) at a run end 111.1 um from
# its leaf net behind a BUFx4, so the buffer is the tree's BUFx12.
set spare_overrides {
  spare_plan_reach       27.0
  spare_far_reach        150.0
  spare_far_buffer       BUFx12_ASAP7_75t_L
  spare_far_buffer_reach 30.0
  spare_run_reach        70.0
  spare_run_max          16
  spare_gate_loads_max   12
}

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

set view_dir          build/cbr_short/views
set view_sdc          build/cbr_short/views/cbr_model.sdc
