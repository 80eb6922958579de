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
# Names reach the script through make without their escapes, so a name is
# also matched against each instance name with its backslashes taken out.
proc eco_find {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach candidate [$block getInsts] {
    if {[string map {\\ ""} [$candidate getName]] eq $name} {
      return $candidate
    }
  }
  return "NULL"
}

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

set supplies {}
foreach name {VDD VSS} {
  dict set supplies $name [$block findNet $name]
}

set nets {}
set cells {}
if {[info exists ::env(ROUTE_ECO_CELLS)]} {
  set cells $::env(ROUTE_ECO_CELLS)
}
foreach name $cells {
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
# Cells sized up
# ----------------------------------------------------------------------------
# ROUTE_ECO_RESIZE pairs a cell with its new master, such as
# "u_regs/_1878_:AOI221x1_ASAP7_75t_R". A wider cell keeps its left edge
# and moves along its row until it overlaps nothing.
set db [ord::get_db]
if {[info exists ::env(ROUTE_ECO_RESIZE)]} {
  foreach entry $::env(ROUTE_ECO_RESIZE) {
    lassign [split $entry :] name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 972 "route eco: cannot size $name to $master_name"
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster $master
    lassign [$inst getLocation] x y
    set placed 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
      set target [expr {$x + $step * $site}]
      if {![eco_overlaps $block $inst $target]} {
        $inst setLocation $target $y
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 973 "route eco: no room for $name as $master_name"
    }
    $inst setPlacementStatus FIRM
    puts "route eco: $name sized to $master_name"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock leaves split
# ----------------------------------------------------------------------------
# ROUTE_ECO_CLOCK_LEAVES lists groups of clock sinks, such as
# "u_a/flop1,u_b/flop2", that move from their leaf net onto a new buffer
# placed at their centre, for sinks far from their leaf buffer.
if {[info exists ::env(ROUTE_ECO_CLOCK_LEAVES)]} {
  set buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
  set index 0
  foreach group $::env(ROUTE_ECO_CLOCK_LEAVES) {
    set sinks {}
    foreach name [split $group ,] {
      set inst [eco_find $block $name]
      if {$inst eq "NULL"} {
        utl::error FLW 974 "route eco: no clock sink $name"
      }
      lappend sinks $inst
    }
    set leaf [[[lindex $sinks 0] findITerm CLK] getNet]
    set xs [lmap inst $sinks {lindex [$inst getLocation] 0}]
    set ys [lmap inst $sinks {lindex [$inst getLocation] 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $site) * $site}]
    set y [lindex [lsort -integer $ys] 0]

    set buffer [odb::dbInst_create $block $buffer_master route_eco_clock_buffer_$index]
    set net    [odb::dbNet_create $block route_eco_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach inst $sinks {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    dict for {name supply} $supplies {
      [$buffer findITerm $name] connect $supply
    }
    # Rows two apart keep the orientation of the first sink's row.
    $buffer setOrient [[lindex $sinks 0] getOrient]
    set row [expr {round(0.27 * $dbu)}]
    set placed 0
    foreach rows {0 2 -2 4 -4 6 -6 8 -8} {
      $buffer setLocation $x [expr {$y + $rows * $row}]
      foreach step {0 2 -2 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32} {
        set target [expr {$x + $step * $site}]
        if {![eco_overlaps $block $buffer $target]} {
          $buffer setLocation $target [expr {$y + $rows * $row}]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 975 "route eco: no room for clock buffer $index"
    }
    $buffer setPlacementStatus FIRM
    puts "route eco: [llength $sinks] sinks of [$leaf getName] on route_eco_clock_buffer_$index"
    foreach changed [list $leaf $net] {
      if {$changed ni $nets} {
        lappend nets $changed
      }
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# With ROUTE_ECO_PORT_BUFFERS set, every signal port that meets a cell other
# than a buffer gets a BUFx2 beside its pin, because sign-off wants a buffer
# at each port that switches. A scan input whose first flop changed when the
# chains were reordered after the tree can lose the hold buffer that stood
# there.
if {[info exists ::env(ROUTE_ECO_PORT_BUFFERS)] && $::env(ROUTE_ECO_PORT_BUFFERS)} {
  set port_master [$db findMaster BUFx2_ASAP7_75t_R]
  set row         [expr {round(0.27 * $dbu)}]
  set core        [$block getCoreArea]
  set added       0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {($input || [$iterm isOutputSignal])
          && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name   [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master route_eco_port_buffer_$name]
    set inner  [odb::dbNet_create $block route_eco_port_net_$name]
    if {$input} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    dict for {supply_name supply} $supplies {
      [$buffer findITerm $supply_name] connect $supply
    }

    # The nearest free site to the pin, inside the core, in the orientation
    # of its row
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    set y [expr {[$core yMin] + $row * int(($y - [$core yMin]) / $row)}]
    set placed 0
    foreach rows {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
      set target_y [expr {$y + $rows * $row}]
      set spans {}
      foreach candidate [$block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $target_y} {
          set box [$candidate getBBox]
          lappend spans [list [$box xMin] [$box xMax] [$candidate getOrient]]
        }
      }
      foreach step {0 1 -1 2 -2 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32} {
        set target_x [expr {$x + $step * $site}]
        set orient ""
        foreach span $spans {
          lassign $span span_min span_max span_orient
          if {$target_x >= $span_min && $target_x + [$port_master getWidth] <= $span_max} {
            set orient $span_orient
          }
        }
        if {$orient eq ""} {
          continue
        }
        $buffer setOrient $orient
        $buffer setLocation $target_x $target_y
        if {![eco_overlaps $block $buffer $target_x]} {
          $buffer setLocation $target_x $target_y
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 976 "route eco: no room for the buffer of [$bterm getName]"
    }
    $buffer setPlacementStatus FIRM
    foreach changed [list $net $inner] {
      if {$changed ni $nets} {
        lappend nets $changed
      }
    }
    puts "route eco: [$bterm getName] buffered by [$buffer getName]"
    incr added
  }
  puts "route eco: $added port buffers"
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
