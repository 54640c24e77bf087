# ============================================================================
# pnr_settings.tcl : laypnr's own settings, sourced by each layout stage
# after its constraints (flow/settings.tcl, tool_settings)
# ============================================================================

# The price of speed in cell area. laypnr's default (1.2 % of area for 1 %
# of period) stopped the repair on global routes of the 1.6 GHz grade with
# 87 % of the free area unused (RSZ-9933); the core has room, so area is
# priced low.
set_opt_config -area_per_period 20

# More rounds of setup repair, and placement again on new logic
set_effort high
