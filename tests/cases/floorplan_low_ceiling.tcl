# Test settings: the base's with a utilization ceiling that the bad
# floorplan's 5% exceeds
source flow/settings.tcl
set util_ceiling 0.04
