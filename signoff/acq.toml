include = "signoff/acq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/acq.v"
odb = "build/final/acq.odb"
gds = "build/final/acq.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/acq.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/acq.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in mode shift only. In mode func
# they are constant or unread, and the SDC gives them half a period so that
# every port stays constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
