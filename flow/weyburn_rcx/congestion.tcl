# ============================================================================
# congestion.tcl  Global-route usage by floorplan region
# ============================================================================

# Runs in the GUI (offscreen), because the routing heat map is filled only
# there. Usage is the heat map's per-gcell figure, in percent.
read_db $::env(CONGESTION_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion

set csv $::env(CONGESTION_OUT).csv
gui::dump_heatmap Routing $csv

# ----------------------------------------------------------------------------
# Regions from the placed macros
# ----------------------------------------------------------------------------
set field_east     0
set partition_west ""
set srams          {}
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set field_east [expr {max($field_east, [$box xMax])}]
    lappend srams $box
  }
  if {$master eq "rcx_port" && ($partition_west eq "" || [$box xMin] < $partition_west)} {
    set partition_west [$box xMin]
  }
}
set north [[$block findInst u_port0] getBBox]
set south [[$block findInst u_port1] getBBox]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set regions [list \
  crossbar_strip [list [um $field_east] [um [$die yMin]] [um $partition_west] [um [$die yMax]]] \
  port_channel   [list [um [$south xMin]] [um [$south yMax]] [um [$north xMax]] [um [$north yMin]]] \
  sram_field     [list [um [$die xMin]] [um [$die yMin]] [um $field_east] [um [$die yMax]]] \
  whole_die      [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]]

# ----------------------------------------------------------------------------
# Usage by region
# ----------------------------------------------------------------------------
set stats [dict create]
set input [open $csv r]
gets $input header
while {[gets $input line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict lappend stats $name $value
    }
  }
}
close $input

set output [open $::env(CONGESTION_OUT).txt w]
foreach {name box} $regions {
  if {![dict exists $stats $name]} {
    utl::error FLW 970 "congestion: no gcell in region $name"
  }
  set values [lsort -real [dict get $stats $name]]
  set count  [llength $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
  set high   0
  foreach value $values {
    if {$value > 80.0} {
      incr high
    }
  }
  set line [format "%-15s %6.1f x %5.1f um  gcells %6d  mean %5.1f%%  p95 %5.1f%%  max %5.1f%%  over 80%% %5.1f%%" \
    $name [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] \
    $count $mean [lindex $values [expr {int(0.95 * ($count - 1))}]] [lindex $values end] \
    [expr {100.0 * $high / $count}]]
  puts $line
  puts $output $line
}
close $output
exit
