# ============================================================================
# pdn.tcl  Power grid from the M1 rails to the M9 feeds
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 to M7 straps are kept sparse because those layers carry signals; M8 and
# M9 carry power only. The SoC's redistribution layer lands on the M9 straps
# every 40 um for each rail, so the M9 pitch is 40 um with the two rails
# 20 um apart. The landing points are put on the crossings of each rail's M8
# and M9 straps (power_sources.tcl), so the M8 pitch must divide 40 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 3.000 -pitch 10.00 -offset 2.000

# Each M9 landing column is two straps of the layer's 2 um maximum width,
# 3 um apart, and a landing point is written on each. pdngen leaves out a
# second strap that stands 1.5 um or less from the first.
foreach offset {7.500 12.500} {
  add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 18.000 -pitch 40.00 -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. M5 straps cross
# them and join the core grid's M6.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid $macro -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
  add_pdn_connect -grid $macro -layers {M4 M5}
  add_pdn_connect -grid $macro -layers {M5 M6}
}
