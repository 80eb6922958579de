# ============================================================================
# route_eco.tcl  Routed cells nudged and their nets routed again
# ============================================================================

# ROUTE_ECO_CELLS names cells whose pin access broke a rule that the router
# did not see and the sign-off DRC did. Each moves to the nearest free site
# in its row, and every net on it is routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round(0.054 * $dbu)}]

# Fillers come out before anything moves, and the incremental global route
# starts from the routed database as it is.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells moved
# ----------------------------------------------------------------------------
proc eco_overlaps {block inst x} {
  set box    [$inst getBBox]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set y0     [$box yMin]
  set y1     [$box yMax]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x + $width && [$obox xMax] > $x && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set nets {}
foreach name $::env(ROUTE_ECO_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "route eco: no cell $name"
  }
  lassign [$inst getLocation] x y
  set moved 0
  foreach step {1 -1 2 -2 3 -3 4 -4} {
    set target [expr {$x + $step * $site}]
    if {![eco_overlaps $block $inst $target]} {
      $inst setPlacementStatus PLACED
      $inst setLocation $target $y
      $inst setPlacementStatus FIRM
      set moved 1
      puts [format "route eco: %s moved %+d sites" $name $step]
      break
    }
  }
  if {!$moved} {
    utl::error FLW 971 "route eco: no free site within four of $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route eco: [$net getName] routed again"
}

global_route -end_incremental

set route_args [list -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ROUTE_ECO_OUT)
