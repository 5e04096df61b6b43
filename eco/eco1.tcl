# ============================================================================
# eco1.tcl  Cluster reads leave four general entries free
# ============================================================================

set eco_name eco1
source [file join [file dirname [info script]] eco_steps.tcl]

set before [snapshot]
remove_fillers

# ----------------------------------------------------------------------------
# Cluster read term of the hazard check
# ----------------------------------------------------------------------------

# can_alloc_read enters the cluster and fabric read terms of the intake
# once each. The cluster's gate is the load whose other inputs come from
# the cluster port's AR registers and from none of the fabric port's.
set can_read_n [inverted u_tracker.can_alloc_read]
set cluster_pins {}
foreach sink [sinks_of $can_read_n] {
  set cluster 0
  set fabric 0
  foreach input [[$sink getInst] getITerms] {
    if {![$input isInputSignal] || $input eq $sink} {
      continue
    }
    foreach register [registers_behind $input 16] {
      if {[string match u_cl_port.ar_* $register]} {
        set cluster 1
      }
      if {[string match u_fb_port.ar_* $register]} {
        set fabric 1
      }
    }
  }
  puts "eco1: [[$sink getInst] getName] ([[[$sink getInst] getMaster] getName]) pin [[$sink getMTerm] getName]:\
        cluster $cluster, fabric $fabric"
  if {$cluster && $fabric} {
    error "eco1: can_alloc_read reaches a gate shared by both ports"
  }
  if {$cluster} {
    lappend cluster_pins $sink
  }
}
if {[llength $cluster_pins] == 0} {
  error "eco1: no cluster read term found behind can_alloc_read"
}

# ----------------------------------------------------------------------------
# Free count of the general pool
# ----------------------------------------------------------------------------

# Four or fewer free: bits 6 to 3 clear, and bit 2 clear or bits 1 and 0
# both clear
set free_n {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend free_n [inverted "u_tracker.free_count\[$bit\]"]
}
set upper_clear [gate AND4x2_ASAP7_75t_R free_upper_clear [dict create A [lindex $free_n 6] B [lindex $free_n 5] \
                                                              C [lindex $free_n 4] D [lindex $free_n 3]]]
set lower_four  [gate AO21x2_ASAP7_75t_R free_lower_four [dict create A1 [lindex $free_n 1] A2 [lindex $free_n 0] \
                                                             B [lindex $free_n 2]]]

# The term reads can_alloc_read inverted, so the stall is ORed in
set stall [gate AO21x1_ASAP7_75t_R cluster_read_stall [dict create A1 $upper_clear A2 $lower_four B $can_read_n]]
foreach pin $cluster_pins {
  reconnect $pin $stall
}

puts "eco1: [llength $new_cells] cells added, [llength $cluster_pins] cluster read pins moved"

# ----------------------------------------------------------------------------
# Placement, routing and output
# ----------------------------------------------------------------------------

place_new_cells
puts "eco1: [count_moved $before] existing cells moved or resized"
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_placed.odb

route_touched
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_eco_grt.sdc

report_new_paths
