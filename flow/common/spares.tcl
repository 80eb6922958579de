# ============================================================================
# spares.tcl  Spare cell clusters for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Groups and cluster counts, such as "u_ifft16:4 u_port_gain:3". A group is
# the module instance whose cells the clusters sit among, and "." is the
# level's own cells outside every module.
if {![info exists ::env(SPARE_CLUSTERS)] || $::env(SPARE_CLUSTERS) eq ""} {
  utl::error FLW 960 "spares: SPARE_CLUSTERS is not set"
}

# Cluster contents
set contents {
  NAND2x1_ASAP7_75t_L  4
  NOR2x1_ASAP7_75t_L   4
  INVx1_ASAP7_75t_L    4
  BUFx2_ASAP7_75t_L    2
  AOI21x1_ASAP7_75t_L  2
  OAI21x1_ASAP7_75t_L  2
  AO22x1_ASAP7_75t_L   1
  DFFHQNx1_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Supplies are joined here, since global_connect in this hook leaves new
# instances open.
set supplies {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 964 "spares: supply net $name is missing"
  }
  dict set supplies $name $net
}

proc spare_supply {inst supplies} {
  dict for {name net} $supplies {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 965 "spares: [$inst getName] has no $name pin"
    }
    $iterm connect $net
  }
}
foreach {master_name count} $contents {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 961 "spares: $master_name is not loaded"
  }
}

# ----------------------------------------------------------------------------
# Cells of each group
# ----------------------------------------------------------------------------
# Module names from hierarchical synthesis carry the instance path after
# the dollar sign (rcx_ifft16$rcx_port.u_ifft16), so a group matches the
# last path element or any element before it.
proc spare_group_of {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return "."
  }
  set name [$module getName]
  set path [lindex [split $name \$] 1]
  if {$path eq ""} {
    return "."
  }
  return [split $path .]
}

set placed {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach element [spare_group_of $inst] {
    dict lappend placed $element $point
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The clusters of a group are spread along the longer side of its cells'
# spread, each at the median of its share of the cells.
set clusters 0
set area 0.0
set report {}
foreach entry $::env(SPARE_CLUSTERS) {
  if {![regexp {^([^:]+):([0-9]+)$} $entry -> group count]} {
    utl::error FLW 962 "spares: entry '$entry' is not group:count"
  }
  if {![dict exists $placed $group]} {
    utl::error FLW 963 "spares: no placed cell belongs to group $group"
  }
  set points [dict get $placed $group]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set total [llength $points]

  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {max($first, ($k + 1) * $total / $count - 1)}]
    set share [lrange $points $first $last]
    set middle [expr {[llength $share] / 2}]
    set x [lindex [lsort -integer [lmap point $share {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $share {lindex $point 1}]] $middle]

    set prefix [format "spare_%s_%d" [string map {. top [ _ ] _} $group] $k]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    [$tie findITerm L] connect $tie_net
    spare_supply $tie $supplies
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]

    set index 0
    foreach {master_name number} $contents {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $block $master ${prefix}_cell$index]
        incr index
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
        spare_supply $inst $supplies
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED

        # A dont_touch flop stops the tree builder, so only gates get it.
        if {![string match DFF* $master_name]} {
          $inst setDoNotTouch 1
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    incr clusters
    lappend report [format "  %-28s at %8.2f %8.2f um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

puts [format "spares: %d clusters, %.2f um2" $clusters $area]
foreach line $report {
  puts $line
}
