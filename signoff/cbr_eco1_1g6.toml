# ============================================================================
# cbr_eco1_1g6.toml : sign-off of engineering change 1 at 1.6 GHz
# ============================================================================

# The limits and the supply feed of the base configuration. make eco1
# builds the patched sources, the reference netlist and the ECO layout.
include = ["signoff/cbr_1g6.limits.toml", "signoff/cbr.feed.toml"]
name    = "cbr_eco1_1g6"
design  = "design_eco1_1g6.json"
patience = 3

[vars]
layout = "build/cbr_eco1"

# The patched RTL through the project's synthesis is the function that the
# ECO layout must hold
[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- frozen
# A metal-only revision of route-12: only M1 to M4 and V1 to V3 are remade
[frozen]
start  = "build/cbr/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "engineering change 1 is made on the taped-out layout with its spare cells, remaking seven masks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/cbr_func_1g6.sdc"]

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

# ---------------------------------------------------------------- platform
[platform]
lef = ["build/platform/tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]
