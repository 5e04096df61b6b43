# ============================================================================
# pins.tcl  Port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Ports of a prefix, channel by channel in the order given, each bus in bit
# order. A port belongs to a channel if the rest of its name is a signal of it.
set ::pin_signals {valid ready id addr len size burst snoop domain bar user data strb last resp tag write}

proc ports_in_order {prefix channels} {
  set by_channel [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match "${prefix}*" $name]} {
      continue
    }
    regsub {\[[0-9]+\]$} [string range $name [string length $prefix] end] {} rest
    foreach channel $channels {
      set signal [string range $rest [string length $channel] end]
      if {[string match "${channel}*" $rest] && ($signal eq "" || $signal in $::pin_signals)} {
        dict lappend by_channel $channel $name
      }
    }
  }
  set ordered {}
  foreach channel $channels {
    if {[dict exists $by_channel $channel]} {
      lappend ordered {*}[lsort -dictionary [dict get $by_channel $channel]]
    }
  }
  return $ordered
}

# Spread pins evenly over one edge interval, alternating between the layers.
# Each pin sits on a track of its layer.
proc place_edge {edge names layers low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing to place on the $edge edge"
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set position [expr {$low + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set track [expr {round(($position * $dbu - $origin) / double($pitch))}]
    set best [expr {$origin + max(0, min($lines - 1, $track)) * $pitch}]
    set coordinate [expr {double($best) / $dbu}]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    switch $edge {
      west  { set location [list 0.25 $coordinate];                    set size [list 0.5 $width] }
      east  { set location [list [expr {$die_x - 0.25}] $coordinate]; set size [list 0.5 $width] }
      north { set location [list $coordinate [expr {$die_y - 0.25}]]; set size [list $width 0.5] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

set ace_channels {ar aw w cr cd r b ac rack wack}
set middle [expr {($core_ly + $core_uy) / 2.0}]

# West edge: cluster ACE on the north half, fabric ACE on the south half
place_edge west [ports_in_order cl_ $ace_channels] {M4 M6} [expr {$middle + 1.0}] [expr {$core_uy - 1.0}]
place_edge west [ports_in_order fb_ $ace_channels] {M4 M6} [expr {$core_ly + 1.0}] [expr {$middle - 1.0}]

# East edge: DRAM controller below the directory row
place_edge east [ports_in_order mc_ {req_ wd_ rd_}] {M4 M6} [expr {$core_ly + 1.0}] [expr {$row_y - 2.0}]

# North edge: AXI4-Lite, interrupt, scan, clocks and resets over the clear area
set north [concat \
  [ports_in_order cfg_ {aw w b ar r}] \
  irq scan_en \
  [ports_in_order scan_ {in out}] \
  clk rst_n mem_clk mem_rst_n cfg_clk cfg_rst_n]
place_edge north $north {M5 M7} [expr {$core_lx + 2.0}] [expr {$row_x - 4.0}]

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
