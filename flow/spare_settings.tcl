# ============================================================================
# spare_settings.tcl : spare cell groups of the final layout
# ============================================================================

# One group: name tag, master and count. All LVT. Inputs go to the group's
# tie cell; the flops are the design's scan flop.
set spare_group {
  sdf  SDFHx1_ASAP7_75t_L   2
  aoi  AOI22x1_ASAP7_75t_L  4
  oai  OAI22x1_ASAP7_75t_L  1
  nand NAND2x1_ASAP7_75t_L  2
  nor  NOR2x1_ASAP7_75t_L   2
  inv  INVx2_ASAP7_75t_L    4
  xor  XOR2x1_ASAP7_75t_L   1
  buf  BUFx4_ASAP7_75t_L    1
  tie  TIELOx1_ASAP7_75t_L  1
}
set spare_tie_tag     tie
set spare_flop_tag    sdf
set spare_prefix      spare

# Groups stand on a grid of about this pitch in both directions, a whole
# number of pitches across the core with the points at the pitches' centres,
# leaving out points inside a macro's keep-out. Names give the column and row
# of the nearest node of a lattice at half the grid's pitch: the grid's
# points are its odd nodes, and the groups that the capacity rule adds take
# free nodes.
set spare_pitch       20.0

# Capacity: within this Manhattan distance of every point of the standard-
# cell area, the groups hold at least these counts (tag, count). The stage
# plans at the shorter reach, since legalization spreads a group's cells: on
# route-13's fuller rows it moved spare flops up to 16.7 um, and a plan at
# 27 um left 8 points with two flops in reach.
set spare_reach       30.0
set spare_plan_reach  24.0
set spare_capacity    {sdf 4 aoi 8 inv 8 nand 4 nor 4}

# A spare flop's clock: the nearest register leaf net of the ungated clock
# branch whose nearest register lies within this reach (um), else the
# nearest gated one within it; at most this many spare flops on one leaf
# net. A group whose lattice node has no register within the reach holds no
# flops, and the capacity rule asks for flops only at points with a register
# within the reach.
set spare_clock_reach       20.0
set spare_clock_loads_max   3

# Spare flops that this puts behind a clock gate are gathered into runs
# whose last spare, the one that feeds a design register, hangs on the
# ungated branch (see the stage): a tail of them joins a run whose end lies
# within the run reach (um), up to the run's most spare flops; else its
# last spare ends a new run on the nearest leaf net of the ungated branch,
# one that feeds clock gates, a macro or registers, within the far reach
# (um) of its nearest clock pin, with at most the given spare flops on a
# clock-gate leaf and on a macro's, the limit above on a register leaf. A
# macro's clock net takes none: one spare flop on a library macro's clock
# net cost its enable input 5 ps of hold (the stage's record).
set spare_run_reach         45.0
set spare_run_max           12
set spare_far_reach         70.0
set spare_gate_loads_max    6
set spare_macro_loads_max   0

# Delay cells on the shift paths into every spare of a run and out of its
# end, until the hold
# slack at the fast corner, before the new wires are made, reaches the
# target (ps); at most this many on one path
set spare_hold_cell         BUFx2_ASAP7_75t_L
set spare_hold_target       25.0
set spare_hold_cells_max    16

# A spare flop splits a link of the chains: one whose flops both
# hang on the spare's leaf net if any, else one whose first flop does, else
# one whose first flop is clocked at least the margin (ps) later than the
# spare and whose second at least the margin earlier, at the fast corner.
# A rank weighs as the first cost of wire (um), each ps short of the margins
# as the second, and the link that the spare lengthens least is taken.
set spare_link_rank_cost 1000.0
set spare_link_margin    8.0
set spare_link_skew_cost 10.0

# A group added for capacity stands only where the free row length within a
# box of this side (um) around it holds this many groups
set spare_free_box    6.0
set spare_free_groups 1.0

# Groups added for capacity stand at most one to a node of a lattice at the
# grid's pitch over this even number of divisions. At the shorter plan reach
# a half-pitch lattice had no free node near (185.2, 88.0), the north edge
# above the bank block; a quarter-pitch lattice has.
set spare_node_divisions 4

# Points of the standard-cell area are sampled at this step (um), for the
# plan and its check; a group added for capacity stands on every this many
# samples in each direction
set spare_sample         1.0
set spare_candidate_step 2

# A run end farther than this (um) from its leaf net's nearest sink takes
# its clock through a buffer of this cell beside that sink; none where no
# cell is named
set spare_far_buffer       ""
set spare_far_buffer_reach 70.0

# A derivative layout's own spare settings (spare_overrides, a list of
# names and values that its settings file sets) stand over these
if {[info exists spare_overrides]} {
  foreach {name value} $spare_overrides {
    set $name $value
  }
}
