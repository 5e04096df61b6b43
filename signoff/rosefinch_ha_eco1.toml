# ============================================================================
# rosefinch_ha_eco1.toml  Sign-off configuration of ECO 1
# ============================================================================

include = ["signoff/rosefinch_ha_eco1.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco/eco1_src/design.json"
patience = 4

# The three clocks come from one source and are aligned at their ports
# (architecture, clocks), as in revision A.
related_clocks = [["clk", "mem_clk", "cfg_clk"]]

# The stages of the ECO database and of its start may be set to earlier
# ones (-D stage=5_2_eco_grt -D start=5_route) for the logic and frozen
# checks before routing is finished.
[vars]
stage = "6_final"
start = "6_final"

# The synthesized netlist is that of the patched RTL, synthesized again for
# the equivalence proof. The layout is the ECO's own database.
[files]
synth = "build/flow/results/asap7/rosefinch_ha/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/rosefinch_ha/eco1/$stage.odb"
gds   = "build/flow/results/asap7/rosefinch_ha/eco1/6_final.gds"

# ============================================================================
# ECO limits
# ============================================================================

[frozen]
start  = "build/flow/results/asap7/rosefinch_ha/fix/$start.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a functional ECO on the routed database: macros, pins, the power grid and the clock tree stay, new cells are placed around locked ones"

[[goal]]
figure = "cells_moved"
max    = 300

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

# ============================================================================
# Constant outputs and unread inputs that the interface defines so
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp", "cfg_rresp"]
reason = "every register response is OKAY (interface, sections 1.4 and 6)"

[[allow]]
what   = "constant_output"
names  = ["cl_acaddr[0]", "cl_acaddr[1]", "cl_acaddr[2]", "cl_acaddr[3]", "cl_acaddr[4]", "cl_acaddr[5]",
          "fb_acaddr[0]", "fb_acaddr[1]", "fb_acaddr[2]", "fb_acaddr[3]", "fb_acaddr[4]", "fb_acaddr[5]"]
reason = "ACADDR carries the line address with bits 5:0 zero (interface, section 4)"

[[allow]]
what   = "constant_output"
names  = ["cl_acsnoop[1]", "cl_acsnoop[2]", "fb_acsnoop[1]", "fb_acsnoop[2]"]
reason = "the three snoop types issued are 0000, 0001 and 1001, so bits 1 and 2 are always 0 (interface, section 4)"

[[allow]]
what   = "constant_output"
names  = ["cl_bresp[0]", "fb_bresp[0]", "cl_rresp[0]", "fb_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR (interface, section 3.3)"

[[allow]]
what   = "constant_output"
names  = ["cl_rresp[2]", "fb_rresp[2]"]
reason = "RRESP bit 2 (PassDirty) is always 0: the block never passes dirty ownership (interface, section 3.3)"

[[allow]]
what   = "unread_input"
names  = ["cl_aruser", "fb_aruser"]
reason = "ARUSER bit 0 marks a prefetch and changes nothing in revision A (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["cl_wlast", "fb_wlast", "cl_cdlast", "fb_cdlast"]
reason = "a write takes AWLEN + 1 W beats and a snoop four CD beats, counted by the block, so the last flags carry nothing new (interface, sections 3.4 and 4)"

[[allow]]
what   = "unread_input"
names  = ["cl_crresp[3]", "cl_crresp[4]", "fb_crresp[3]", "fb_crresp[4]"]
reason = "CRRESP IsShared and WasUnique are not used; the directory follows the transaction table (interface, section 4)"

[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "the register port ignores addr[1:0] (interface, section 6)"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]",
          "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
          "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
          "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
          "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable register field lies in bits 2:0 of byte 0, so only cfg_wstrb[0] and cfg_wdata[2:0] are read (interface, section 6)"
