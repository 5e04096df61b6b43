# ============================================================================
# time_ports.tcl  Port timing of the block, flat or modelled
# ============================================================================

set view   $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set work   $::env(CHECK_WORK)
set views  $::env(VIEWS_DIR)
set start  [clock milliseconds]

# Libraries, design and constraints

suppress_msg 1212
switch $view {
  flat {
    foreach lib $::env([dict get {ss SLOW ff FAST} $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $views/rosefinch_ha.v
    link_design rosefinch_ha
    read_spef $views/rosefinch_ha.spef
    read_sdc $work/func_undriven.sdc
    set latency_options {}
  }
  model {
    read_liberty $::env(CHECK_MODEL)
    read_verilog $work/wrapper.v
    link_design rosefinch_ha_model_top
    read_sdc $work/wrapper.sdc
    set latency_options -include_internal_latency
  }
}
set_propagated_clock [all_clocks]

# Sampled ports

# The func SDC gives port delays from internal reference pins, which the
# wrapper lacks. Both views time the sample from the clock edge at the port.
set samples {}
set file [open $work/samples.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} {
    lappend samples {*}$line
  }
}
close $file

foreach {direction port clock load} $samples {
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    puts "Error: no single port $port"
    exit 1
  }
  if {$direction eq "input"} {
    unset_input_delay $object
    set_input_delay 0 -clock $clock $object
  } elseif {$view eq "model"} {
    set_output_delay 0 -clock $clock $object
  }
}

# Arrivals and checks

set min_max [dict get {ss max ff min} $corner]
set check   [dict get {ss setup ff hold} $corner]
set result  $::env(CHECK_RESULT)
set output  [open $result.txt w]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

foreach {direction port clock load} $samples {
  foreach edge {rise fall} {
    if {$direction eq "output"} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $min_max]
      foreach end $ends {
        set launch [get_name [get_property $end startpoint_clock]]
        puts $output "output $port $edge $launch [ps [$end data_arrival_time]]"
      }
    } else {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max]
      foreach end $ends {
        set capture [get_name [get_property $end endpoint_clock]]
        set first [lindex [get_property $end points] 0]
        puts $output "$check $port $edge $capture [ps [$end data_arrival_time]]\
          [ps [$first arrival]] [ps [$end target_clk_delay]] [ps [$end margin]]"
      }
    }
    if {[llength $ends] == 0} {
      puts $output "none $port $edge"
    }
  }
}
close $output

report_clock_latency {*}$latency_options -digits 3 > $result.latency

puts [format "time_ports: %s %s %.0f s" $view $corner \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
