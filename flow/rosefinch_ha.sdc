# ============================================================================
# rosefinch_ha.sdc  Constraints of rosefinch_ha by mode (ps, fF)
# ============================================================================

# SIGNOFF_MODE selects func or shift. Without it (the implementation flow)
# the func clocks apply and scan_en is left free, so that shift paths get
# hold repair too.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "rosefinch_ha.sdc: unknown mode $mode"
}

# A pattern that matches nothing is an error, never an empty constraint.
proc ports_of {direction patterns {except {}}} {
  set found {}
  foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
    if {[get_name $port] ni $except} {
      lappend found $port
    }
  }
  if {[llength $found] == 0} {
    error "rosefinch_ha.sdc: no $direction port matches $patterns"
  }
  return $found
}

proc lib_cells_of {pattern} {
  set found [get_lib_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "rosefinch_ha.sdc: no library cell matches $pattern"
  }
  return $found
}

# ============================================================================
# Clocks
# ============================================================================

# Every clock comes from one source. cfg_clk is clk divided by two with
# rising edges aligned, so every crossing is a synchronous single-cycle path.
if {$mode eq "shift"} {
  set period(clk)     10000
  set period(mem_clk) 10000
  set period(cfg_clk) 10000
} else {
  set period(clk)     1111
  set period(mem_clk) 1111
  set period(cfg_clk) 2222
}

foreach clock {clk mem_clk cfg_clk} {
  create_clock -name $clock -period $period($clock) \
    -waveform [list 0 [expr {$period($clock) / 2.0}]] [ports_of input $clock]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# func holds the scan flops and clock gates in their functional state,
# shift holds them in scan shift
if {$mode eq "func"} {
  set_case_analysis 0 [ports_of input scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [ports_of input scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [ports_of output cl_*]
set_load 15 [ports_of output fb_*]
set_load 5  [ports_of output {mc_* cfg_* irq scan_out*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [lib_cells_of */$macro]
  set_timing_derate -late  1.10 -cell_delay [lib_cells_of */$macro]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Delays count from the mean clock arrival at the port registers once the
# tree is built.
foreach clock {clk mem_clk cfg_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

proc port_budget {outside input_max output_max inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Scan chains by clock domain; flow/config.mk gives the stitcher the same
# split (SCAN_CHAIN_DOMAINS).
set scan_chains(clk)     {0 1 2 3 4 5 6 7 8 9 10 11 12}
set scan_chains(mem_clk) {13 14}
set scan_chains(cfg_clk) {15}

# Budgets as {input output} in ps. Resets and scan ports take half their
# clock's period in func, and every port takes 3 ns in shift.
if {$mode eq "shift"} {
  foreach interface {cl fb mc cfg} {
    set budget($interface) {3000 3000}
  }
  foreach clock {clk mem_clk cfg_clk} {
    set half($clock) 3000
  }
} else {
  set budget(cl)  {500 450}
  set budget(fb)  {610 580}
  set budget(mc)  {390 420}
  set budget(cfg) {1000 1000}
  foreach clock {clk mem_clk cfg_clk} {
    set half($clock) [expr {int(ceil($period($clock) / 2.0))}]
  }
}

# Cluster ACE
port_budget $outside(clk) {*}$budget(cl) [ports_of input cl_*] [ports_of output cl_*]

# Fabric ACE
port_budget $outside(clk) {*}$budget(fb) [ports_of input fb_*] [ports_of output fb_*]

# DRAM controller
port_budget $outside(mem_clk) {*}$budget(mc) [ports_of input mc_*] [ports_of output mc_*]

# AXI4-Lite and interrupt
port_budget $outside(cfg_clk) {*}$budget(cfg) \
  [ports_of input cfg_* {cfg_clk cfg_rst_n}] [ports_of output {cfg_* irq}]

# Resets, each in its own domain
port_budget $outside(clk)     $half(clk)     0 [ports_of input rst_n]     {}
port_budget $outside(mem_clk) $half(mem_clk) 0 [ports_of input mem_rst_n] {}
port_budget $outside(cfg_clk) $half(cfg_clk) 0 [ports_of input cfg_rst_n] {}

# Scan enable, counted in the core domain
port_budget $outside(clk) $half(clk) 0 [ports_of input scan_en] {}

# The flow leaves scan_en free only so that shift paths get hold repair.
# Both modes hold it constant, and it changes only between shift and
# capture cycles of the 100 MHz tester clock, so its setup at 900 MHz
# binds nothing. Its tree to 17,700 flops took 330 ps after the clock tree.
if {$mode eq "flow"} {
  set_false_path -setup -from [ports_of input scan_en]
}

# Scan data, each chain in its own domain
foreach clock {clk mem_clk cfg_clk} {
  set inputs {}
  set outputs {}
  foreach chain $scan_chains($clock) {
    lappend inputs  {*}[ports_of input  "scan_in\[$chain\]"]
    lappend outputs {*}[ports_of output "scan_out\[$chain\]"]
  }
  port_budget $outside($clock) $half($clock) $half($clock) $inputs $outputs
}
