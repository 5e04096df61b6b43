# ============================================================================
# rosefinch_ha.toml  Sign-off configuration of revision A
# ============================================================================

include = ["signoff/rosefinch_ha.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rosefinch_ha/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rosefinch_ha/base/6_final.odb"
gds   = "build/flow/results/asap7/rosefinch_ha/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/rosefinch_ha.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rosefinch_ha.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
