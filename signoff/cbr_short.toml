# ============================================================================
# cbr_short.toml : sign-off of the derivative cbr_short
# ============================================================================

# The derivative's limits (the base's with the slot's die area) and the
# supply feed of its own straps, which scripts/feed_points writes from the
# base's and the derivative's settings (make short-feed-points). The
# function is the base's, from the same sources.
include = ["signoff/cbr_short.limits.toml", "signoff/cbr_short.feed.toml"]
name    = "cbr_short"
design  = "design.json"
patience = 3

# A saved layout can be judged with -D layout=FOLDER
[vars]
layout = "build/cbr_short"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/cbr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbr_shift.sdc"]

# ---------------------------------------------------------------- macros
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
[platform]
lef = ["build/platform/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]
