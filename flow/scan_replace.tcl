# ============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ============================================================================

# The stock scan_replace crashes on ASAP7, so the swap is made here in odb.
# DFFHQNx1-3 become SDFHx1-3 of the same threshold voltage. Each SI is tied
# to the flop's own QN until the chains are stitched after global placement.
# Every SE waits on one undriven net until then: on scan_en itself, the
# timing-driven placer spends its time buffering a net of ten thousand
# loads. The stitch step gives SE a buffer tree by placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [odb::dbNet_create $block scan_enable_pending]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    if {[string match DFF* $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
  }

  # odb swaps only between masters of equal pins, so the flop is rebuilt
  # under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Full scan: a flop without a scan twin stops the flow
if {[llength $unscanned]} {
  error "scan_replace: [llength $unscanned] flops have no scan twin: [lrange $unscanned 0 9]"
}
puts "scan_replace: $swapped flops swapped to scan flops"
