# ============================================================================
# write_netlist.tcl  Verilog netlist of a flow database
# ============================================================================

# openroad -exit tests/scan/write_netlist.tcl with ODB and NETLIST set
if {![info exists ::env(ODB)] || ![info exists ::env(NETLIST)]} {
  puts "write_netlist: ODB and NETLIST must be set"
  exit 1
}
if {![file readable $::env(ODB)]} {
  puts "write_netlist: cannot read $::env(ODB)"
  exit 1
}

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST)"
