# ============================================================================
# eco2.tcl  Sticky parity status and bank in the register block
# ============================================================================

set eco_name eco2
source [file join [file dirname [info script]] eco_steps.tcl]

set before [snapshot]
remove_fillers

# ----------------------------------------------------------------------------
# Existing registers
# ----------------------------------------------------------------------------

set clk_neighbour [find_flop {u_csr.w1c_seen[0]}]
set cfg_neighbour [find_flop {u_csr.w1c_toggle[0]}]

# Resets as the register block sees them, active high on the QN pins, taken
# from the buffer of each tree nearest to the block
set core_reset [nearest_copy [inverted {u_core_reset.reset_n_out[6]}] $clk_neighbour]
set cfg_reset  [nearest_copy [inverted u_cfg_reset.reset_n_out] $clk_neighbour]

set event_n {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend event_n [inverted "g_bank\[$bank\].u_bank.parity_error"]
}

# ----------------------------------------------------------------------------
# Address 0x014 on the write and read heads
# ----------------------------------------------------------------------------

# Word address 0x005: bits 0 and 2 set, the other eight clear
proc address_five {head} {
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [inverted "u_csr.$head\[$bit\]"]
  }
  set low  [gate AND4x1_ASAP7_75t_R ${head}_five_low  [dict create A [lindex $bits 1] B [lindex $bits 3] \
                                                          C [lindex $bits 4] D [lindex $bits 5]]]
  set high [gate AND4x1_ASAP7_75t_R ${head}_five_high [dict create A [lindex $bits 6] B [lindex $bits 7] \
                                                          C [lindex $bits 8] D [lindex $bits 9]]]
  set set  [gate NOR2x1_ASAP7_75t_R ${head}_five_set  [dict create A [lindex $bits 0] B [lindex $bits 2]]]
  return [gate AND3x1_ASAP7_75t_R ${head}_five [dict create A $low B $high C $set]]
}

# ----------------------------------------------------------------------------
# Clear toggle (cfg_clk)
# ----------------------------------------------------------------------------

# write_fire, byte 0 strobe and data bit 0 at address 0x014
set write_five  [address_five aw_head]
set aw_pending  [gate NAND2x1_ASAP7_75t_R aw_pending [dict create A [inverted {u_csr.aw_count[0]}] \
                                                         B [inverted {u_csr.aw_count[1]}]]]
set w_pending   [gate NAND2x1_ASAP7_75t_R w_pending  [dict create A [inverted {u_csr.w_count[0]}] \
                                                         B [inverted {u_csr.w_count[1]}]]]
set w_one       [gate NOR2x1_ASAP7_75t_R w_one [dict create A [inverted {u_csr.w_head[3]}] \
                                                   B [inverted {u_csr.w_head[0]}]]]
set clear_write [gate AND5x1_ASAP7_75t_R clear_write [dict create A $aw_pending B $w_pending \
                                                         C [inverted u_csr.bvalid] D $w_one E $write_five]]

set toggle_n    [inverted_net parity_toggle]
set toggle_flip [gate XOR2x1_ASAP7_75t_R toggle_flip [dict create A $toggle_n B $clear_write]]
set toggle_next [gate NOR2x1_ASAP7_75t_R toggle_next [dict create A $cfg_reset B $toggle_flip]]
scan_flop {u_csr.parity_toggle$_SDFFE_PN0P_} $toggle_next $cfg_neighbour $toggle_n

# ----------------------------------------------------------------------------
# Toggle into clk
# ----------------------------------------------------------------------------

# The toggle is launched on cfg_clk and caught on clk without a delay
# cell, which missed hold at FF by 18 ps at global route. Revision A's
# toggles pass one delay cell, so this one passes two to reach the margin.
set toggle     [gate INVx1_ASAP7_75t_R toggle [dict create A $toggle_n]]
foreach stage {a b} {
  set toggle [gate HB4xp67_ASAP7_75t_R toggle_hold_$stage [dict create A $toggle]]
}
set seen_n     [scan_flop {u_csr.parity_seen$_DFF_P_} $toggle $clk_neighbour]
set same       [gate XNOR2x1_ASAP7_75t_R toggle_same [dict create A $toggle_n B $seen_n]]
set clear      [gate NOR3x2_ASAP7_75t_R parity_clear [dict create A $same B $core_reset C $cfg_reset]]

# ----------------------------------------------------------------------------
# Status and bank (clk)
# ----------------------------------------------------------------------------

# Each bank's flop drives one wire to the register block, through an
# inverter placed beside it, and the priority below reads only the inverted
# events. The flop's output also drives its scan chain's next input, which
# saw 323 ps at SS against 320 with an INVx5 (2.70 fF) on bank 2's output
# (run eco-7). An INVx2 (1.11 fF) takes 1.6 fF off that net. INVx1 was too
# weak for the 146 um from banks 2 and 3 (374 ps at global route).
set events {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend events [gate INVx2_ASAP7_75t_R event_$bank [dict create A [lindex $event_n $bank]]]
}
set any [gate OR4x1_ASAP7_75t_R any_event [dict create A [lindex $events 0] B [lindex $events 1] \
                                              C [lindex $events 2] D [lindex $events 3]]]
set any_n [gate INVx1_ASAP7_75t_R any_event_n [dict create A $any]]

# lowest failing bank
set event_2_n   [gate INVx1_ASAP7_75t_R event_2_n [dict create A [lindex $events 2]]]
set odd_first_n [gate AOI21x1_ASAP7_75t_R odd_first [dict create A1 $event_2_n A2 [lindex $events 3] \
                                                        B [lindex $events 1]]]
set first_0     [gate NOR2x1_ASAP7_75t_R first_0 [dict create A [lindex $events 0] B $odd_first_n]]
set upper_none  [gate NOR2x1_ASAP7_75t_R upper_none [dict create A [lindex $events 2] B [lindex $events 3]]]
set first_1     [gate NOR3x1_ASAP7_75t_R first_1 [dict create A [lindex $events 0] B [lindex $events 1] \
                                                    C $upper_none]]

# failed: set by any event, kept until a clear; reopened by a clear
set failed_n    [inverted_net parity_failed]
set reopen      [gate OR2x2_ASAP7_75t_R failed_reopen [dict create A $failed_n B $clear]]
set failed_next [gate AOI21x1_ASAP7_75t_R failed_next [dict create A1 $any_n A2 $reopen B $core_reset]]
set load        [gate AND2x2_ASAP7_75t_R bank_load [dict create A $any B $reopen]]
scan_flop {u_csr.parity_failed$_SDFF_PN0_} $failed_next $clk_neighbour $failed_n

set bank_n {}
foreach bit {0 1} first [list $first_0 $first_1] {
  set held_n [inverted_net parity_bank_$bit]
  set take   [gate AND2x2_ASAP7_75t_R bank_${bit}_take [dict create A $load B $first]]
  set keep   [gate NOR3x1_ASAP7_75t_R bank_${bit}_keep [dict create A $load B $clear C $held_n]]
  set either [gate NOR2x1_ASAP7_75t_R bank_${bit}_either [dict create A $take B $keep]]
  set next   [gate NOR2x1_ASAP7_75t_R bank_${bit}_next [dict create A $core_reset B $either]]
  # Revision A's database keeps the netlist's escapes in its names
  # (u_csr.w1c_seen\[0\]$_DFF_P_), and so must a new flop: without them
  # the parasitics' pin names of run eco-7 matched no cell
  scan_flop "u_csr.parity_bank\\\[$bit\\\]\$_SDFFE_PN0P_" $next $clk_neighbour $held_n
  lappend bank_n $held_n
}

# ----------------------------------------------------------------------------
# Read data and interrupt (cfg_clk)
# ----------------------------------------------------------------------------

# Offset 0x014 read 0 in revision A, so its fields are ORed into the
# existing read data.
set read_five [address_five ar_head]
set failed    [gate INVx1_ASAP7_75t_R failed [dict create A $failed_n]]
set fields    [list $failed [gate INVx1_ASAP7_75t_R bank_0 [dict create A [lindex $bank_n 0]]] \
                            [gate INVx1_ASAP7_75t_R bank_1 [dict create A [lindex $bank_n 1]]]]

# The read data flops sit behind the gated read clock, up to 170 ps after
# the status flops' leaf, so each field passes two delay cells for hold,
# and the interrupt path one.
for {set bit 0} {$bit < 3} {incr bit} {
  set delayed [lindex $fields $bit]
  foreach stage {a b} {
    set delayed [gate HB4xp67_ASAP7_75t_R read_${bit}_hold_$stage [dict create A $delayed]]
  }
  set data [[find_flop "u_csr.rdata\[$bit\]"] findITerm D]
  set merged [gate AO21x1_ASAP7_75t_R read_$bit [dict create A1 $read_five A2 $delayed B [$data getNet]]]
  reconnect $data $merged
}

set irq_data [[find_flop u_csr.irq] findITerm D]
set parity_irq [gate NOR2x1_ASAP7_75t_R parity_irq [dict create A $failed_n B $cfg_reset]]
set irq_hold   [gate HB4xp67_ASAP7_75t_R parity_irq_hold [dict create A $parity_irq]]
set irq_next   [gate OR2x2_ASAP7_75t_R irq_next [dict create A [$irq_data getNet] B $irq_hold]]
reconnect $irq_data $irq_next

puts "eco2: [llength $new_cells] cells added"

# ----------------------------------------------------------------------------
# Placement, routing and output
# ----------------------------------------------------------------------------

place_new_cells $clk_neighbour
puts "eco2: [count_moved $before] existing cells moved or resized"
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_placed.odb

route_touched
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_eco_grt.sdc

report_new_paths
