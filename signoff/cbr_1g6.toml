# ============================================================================
# cbr_1g6.toml : sign-off configuration of the cbr level, 1.6 GHz grade
# ============================================================================
# The same RTL, netlist, layout and GDS as cbr.toml (the 1.45 GHz grade),
# judged at the grade's clock, port budgets and SRAM power.

# The limits, then the supply feed at the north and south die edges, which
# scripts/feed_points writes from the grid settings
include = ["signoff/cbr_1g6.limits.toml", "signoff/cbr.feed.toml"]
name    = "cbr_1g6"
design  = "design_1g6.json"
patience = 3

# ---------------------------------------------------------------- views
# A saved layout can be judged with -D layout=FOLDER
[vars]
layout = "build/cbr"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- modes
# The grade's own functional constraints; scan shift is shared
[[mode]]
name = "func"
sdc  = ["constraints/cbr_func_1g6.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbr_shift.sdc"]

# ---------------------------------------------------------------- macros
# Each macro's Liberty view is its power view (make power-views): the kit's
# view without internal power, so that power.macro_mw, the specification's
# figure, is the macro's whole dynamic power. Timing and pins equal the kit's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib   = { slow = "build/power_views/fakeregfile_128x64.lib", typical = "build/power_views/fakeregfile_128x64.lib", fast = "build/power_views/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib   = { slow = "build/power_views/fakeram_256x128.lib", typical = "build/power_views/fakeram_256x128.lib", fast = "build/power_views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]
lib   = { slow = "build/power_views/fakeram7_256x34.lib", typical = "build/power_views/fakeram7_256x34.lib", fast = "build/power_views/fakeram7_256x34.lib" }

# ---------------------------------------------------------------- simulation
[sim]
models = ["tb/models/ICGx2_ASAP7_75t_L.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- goals
# The limit's goal reads the workload's mean interval. Every single interval
# of every measured stream is held to the same 268 cycles, the tiles of 32
# vertices on the last rows among them (test=interval).
[[goal]]
figure = "bench_max_tile_cycles_max"
max = 268

# ---------------------------------------------------------------- platform
# Seven-layer technology from scripts/platform.py, with the kit's cells
[platform]
lef = ["build/platform/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]
