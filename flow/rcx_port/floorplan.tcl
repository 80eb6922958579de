# ============================================================================
# floorplan.tcl  rcx_port scan flops and core utilization after scan
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# ----------------------------------------------------------------------------
# Utilization after scan
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$cell_area / $core_area}]

puts [format "rcx_port core %.2f x %.2f um, %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "rcx_port cells after scan %.1f um2, utilization %.1f%%" \
  $cell_area [expr {100.0 * $utilization}]]

if {$utilization > $::env(RCX_PORT_MAX_UTILIZATION)} {
  utl::error FLW 901 [format "rcx_port post-scan utilization %.1f%% is over %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $::env(RCX_PORT_MAX_UTILIZATION)}]]
}
