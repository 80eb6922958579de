# ============================================================================
# check_floorplan.tcl  Placed levels against floorplan and scan targets
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
set level [setting CHECK_LEVEL top]
set key_prefix [expr {$level eq "top" ? "floorplan_" : "rcx_port_floorplan_"}]

# Rows of signoff/pending whose key names an item of this script, such as
# 'floorplan_utilization <reason>'
set pending [dict create]
set pending_file [setting PENDING_FILE signoff/pending]
if {[file exists $pending_file]} {
  set input [open $pending_file r]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+(.*\S)} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $input
}

proc report {item passed detail} {
  set key $::key_prefix$item
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $detail]
    if {[dict exists $::pending $key]} {
      puts [format "INFO  %-22s passes, so its row in signoff/pending can go" $item]
    }
  } elseif {[dict exists $::pending $key]} {
    puts [format "OPEN  %-22s %s (pending: %s)" $item $detail [dict get $::pending $key]]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

# An item that cannot run fails, whether or not it is pending.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    puts [format "FAIL  %-22s could not be checked: %s" $item $message]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Standard cells without taps, fillers and decaps
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# Spare cells come after global placement, so they are read from the
# placed database.
proc spare_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc flow_setting {config name} {
  set output [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] print-$name]
  if {![regexp "$name: (\\S+)" $output -> value]} {
    error "make did not print $name"
  }
  return $value
}

proc verdict {} {
  if {$::failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $::failures item(s)"
    exit 1
  }
  puts "FLOORPLAN CHECK PASSED"
  exit 0
}

# Pins on each die edge of the block, by the pattern rules given in order.
# Each rule is a pattern, an edge and a test on the pin centre (x, y). A pin
# that no rule lists fails.
proc misplaced_pins {block rules} {
  set die [$block getDieArea]
  set wrong {}
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge none
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    }
    foreach rule $rules {
      lassign $rule pattern side test
      if {[string match $pattern $name]} {
        break
      }
    }
    dict incr counts $side
    if {$edge ne [lindex [split $side _] 0] || ($test ne "" && ![expr $test])} {
      lappend wrong [format "%s at (%.2f, %.2f)" $name [microns $x] [microns $y]]
    }
  }
  return [list $counts $wrong]
}

proc side_counts {counts sides} {
  set summary {}
  foreach side $sides {
    lappend summary "[expr {[dict exists $counts $side] ? [dict get $counts $side] : 0}] [string map {_ " "} $side]"
  }
  return [join $summary {, }]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_results  [setting TOP_RESULTS build/weyburn_rcx/results/asap7/weyburn_rcx/base]
set port_results [setting PORT_RESULTS build/rcx_port/results/asap7/rcx_port/base]
set placed_odb   [setting PLACED_ODB [expr {$level eq "top" ? "$top_results/3_place.odb" : "$port_results/3_place.odb"}]]

if {[catch {read_db $placed_odb} message]} {
  report database 0 "cannot read $placed_odb: $message"
  verdict
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
report database 1 $placed_odb
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from scan_in[n] through buffers and inverters, SI to QN
# of each scan flop, D to QN of each plain flop that shifts behind one, and
# scan_in[k] to scan_out[k] of a partition, until it reaches a scan_out
# port. A flop's QN may also feed logic through repair buffers, so every
# branch is searched, depth first, and the first branch that reaches a
# scan_out port is the chain. Synchronizer flops are never passed.
proc follow_chain {block start_net} {
  set stack [list [list $start_net 0 0 {}]]
  set seen  [dict create]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net flops plain partitions
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        return [list [$bterm getName] $flops $plain $partitions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set next   ""
      set count  $flops
      set shifts $plain
      set passed $partitions
      if {[$master getName] eq "rcx_port" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
        lappend passed "[$inst getName].$bit"
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr count
      } elseif {[string match DFF* [$master getName]] && $pin eq "D" && ![synchronizer $inst]} {
        set next [[$inst findITerm QN] getNet]
        incr count
        incr shifts
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$next ne "" && $next ne "NULL"} {
        lappend stack [list $next $count $shifts $passed]
      }
    }
  }
  return [list "" 0 0 {}]
}

proc synchronizer {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return 0
  }
  return [expr {[lindex [split [$module getName] \$] 0] in {rcx_sync rcx_reset_sync}}]
}

# Every chain must reach its own scan_out, and the chains of one clock that
# are listed as balanced must lie within 20% of the longest.
proc scan_chain_report {block chains balanced_chains} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops == 0} {
    puts [format "SKIP  %-22s %s" scan_chains "no scan flops in this level yet"]
    return
  }
  set complete 0
  set detail {}
  set lengths [dict create]
  set plain_total 0
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend detail "scan_in\[$chain\] missing"
      continue
    }
    lassign [follow_chain $block [$bterm getNet]] end flops plain partitions
    if {$end eq "scan_out\[$chain\]"} {
      incr complete
      dict set lengths $chain $flops
      incr plain_total $plain
    } else {
      lappend detail "chain $chain ends at '$end'"
    }
  }
  set balanced 1
  set measured {}
  foreach chain $balanced_chains {
    if {[dict exists $lengths $chain]} {
      lappend measured [dict get $lengths $chain]
    }
  }
  if {[llength $measured] == [llength $balanced_chains]} {
    set long  [tcl::mathfunc::max {*}$measured]
    set short [tcl::mathfunc::min {*}$measured]
    set balanced [expr {$long > 0 && ($long - $short) <= 0.2 * $long}]
    lappend detail "clk_dsp chains [join $measured {, }] flops"
  }
  lappend detail "$plain_total plain followers"
  report scan_chains [expr {$complete == [llength $chains] && $balanced}] \
    "$complete of [llength $chains] chains complete; [join $detail {; }]"
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# rcx_port on its own: utilization after scan, pin edges and routing layers.
# The top items below need the SRAM field and both partitions.
if {$level eq "partition"} {
  check utilization {
    set limit  [flow_setting flow/rcx_port/config.mk RCX_PORT_MAX_UTILIZATION]
    set growth [flow_setting flow/rcx_port/config.mk RCX_PORT_SCAN_GROWTH]
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    # Once the flops are swapped the placed area already holds the scan cells.
    if {$scan_flops > 0} {
      set growth 1.0
    }
    set cells [cell_area $block]
    set utilization [expr {$cells * $growth / $core_area}]
    report utilization [expr {$utilization <= $limit}] \
      [format "%.1f%% after scan (%.0f um2 x %.2f over core %.2f x %.2f um; at most %.0f%%)" \
        [expr {100.0 * $utilization}] $cells $growth [microns [$core dx]] [microns [$core dy]] [expr {100.0 * $limit}]]
  }

  # Data and configuration enter on the west edge and samples leave on the
  # east edge. The clock and the controls sit on the south edge, which faces
  # the channel between the partitions in both orientations.
  check pin_sides {
    set rules {
      {clk_dsp     south {}}
      {rst_dsp_n   south {}}
      {test_mode   south {}}
      {scan_*      south {}}
      {busy        south {}}
      {frame_*     west  {}}
      {slot_*      west  {}}
      {gain*       west  {}}
      {out_*       east  {}}
      {*           unlisted {}}
    }
    lassign [misplaced_pins $block $rules] counts wrong
    set clock_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
    report pin_sides [expr {[llength $wrong] == 0}] \
      [format "%s; clk_dsp at x = %.2f of %.2f um%s" [side_counts $counts {west east south}] \
        [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] [microns [$die dx]] \
        [expr {[llength $wrong] ? "; wrong: [lrange $wrong 0 9]" : ""}]]
  }

  check routing_layers {
    set port [list [flow_setting flow/rcx_port/config.mk MIN_ROUTING_LAYER] \
                   [flow_setting flow/rcx_port/config.mk MAX_ROUTING_LAYER]]
    set stored [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
    report routing_layers [expr {$port eq {M2 M6} && $stored eq {2 6}}] \
      "partition [join $port ..] (database levels [join $stored ..])"
  }

  check scan_chains {
    scan_chain_report $block {0 1 2} {0 1 2}
  }

  verdict
}

set srams {}
set ports {}
set sram_area 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lappend srams $inst
      set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}]
    }
    rcx_port {
      lappend ports $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
check aspect {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  report aspect [expr {abs($aspect - 2.0) <= 0.002}] \
    [format "die %.3f x %.3f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# Cells of both levels as they enter placement (synthesized, scan flops
# swapped in, before taps and before any buffer of placement, the tree or
# repair), the SRAMs at their footprint, over the core of the placed top.
check utilization {
  set port_placed [lindex [lsort -decreasing [glob -nocomplain $port_results/3_place.odb $port_results/3_3_place_gp.odb]] 0]
  if {$port_placed eq ""} {
    error "no placed partition database in $port_results"
  }
  set top_spares  [spare_area $block]
  set port_spares [spare_area [open_block $port_placed]]
  set top_cells  [expr {[cell_area [open_block $top_results/2_1_floorplan.odb]] + $top_spares}]
  set port_cells [expr {[cell_area [open_block $port_results/2_1_floorplan.odb]] + $port_spares}]
  set flat [expr {100.0 * ($top_cells + 2 * $port_cells + $sram_area) / $core_area}]
  report utilization [expr {abs($flat - 54.0) <= 2.0}] \
    [format "%.1f%% (top %.0f, partitions 2 x %.0f, spares included, SRAMs %.0f um2 over core %.0f um2; 54 +/- 2)" \
      $flat $top_cells $port_cells $sram_area $core_area]
  # The bound can be tightened, never loosened, which the self-test uses.
  set area_limit [expr {min(9394.0, [setting CELL_AREA_LIMIT_UM2 9394.0])}]
  report cell_area [expr {$top_spares > 0 && $port_spares > 0 && $top_cells + 2 * $port_cells <= $area_limit}] \
    [format "%.0f um2 of both levels entering placement, spares %.1f + 2 x %.1f um2 (at most %.0f)" \
      [expr {$top_cells + 2 * $port_cells}] $top_spares $port_spares $area_limit]

  # After placement, for information only
  if {[file exists $port_results/3_place.odb]} {
    set placed_port [cell_area [open_block $port_results/3_place.odb]]
    set placed [expr {100.0 * ([cell_area $block] + 2 * $placed_port + $sram_area) / $core_area}]
    puts [format "INFO  %-22s %.1f%% with the placed cells of both levels" utilization $placed]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
check sram_count {
  report sram_count [expr {[llength $srams] == 8}] "[llength $srams] fakeram_256x64"
}

# Each row, west to east, reads MY R0 MY R0 with a channel of at least 15 um
# between the pin edges of each MY and R0 pair.
check sram_orientation {
  set rows [dict create]
  foreach inst $srams {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set detail {}
  set passed [expr {[dict size $rows] == 2}]
  dict for {y members} $rows {
    set members [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set orients [lmap inst $members {$inst getOrient}]
    lappend detail [format "row y=%.2f: %s" [microns $y] $orients]
    if {$orients ne {MY R0 MY R0}} {
      set passed 0
    }
    foreach pair {{0 1} {2 3}} {
      lassign $pair west east
      if {[llength $members] < 4} {
        break
      }
      set east_box [[lindex $members $east] getBBox]
      set west_box [[lindex $members $west] getBBox]
      set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {$gap < 15.0} {
        set passed 0
        lappend detail [format "channel %.2f um" $gap]
      }
    }
  }
  foreach inst $srams {
    if {[string match *R90* [$inst getOrient]] || [string match R270 [$inst getOrient]]} {
      set passed 0
      lappend detail "[$inst getName] [$inst getOrient]"
    }
  }
  report sram_orientation $passed [join $detail "; "]
}

check partitions {
  set north [$block findInst u_port0]
  set south [$block findInst u_port1]
  if {$north eq "NULL" || $south eq "NULL"} {
    error "u_port0 or u_port1 missing"
  }
  set channel [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
  set passed [expr {[$north getOrient] eq "R0" && [$south getOrient] eq "MX" && $channel >= 5.0}]
  report partitions $passed [format "u_port0 %s at (%.2f, %.2f), u_port1 %s at (%.2f, %.2f), channel %.2f um" \
    [$north getOrient] [microns [[$north getBBox] xMin]] [microns [[$north getBBox] yMin]] \
    [$south getOrient] [microns [[$south getBBox] xMin]] [microns [[$south getBBox] yMin]] $channel]
}

check macros_fixed {
  set loose {}
  foreach inst [concat $srams $ports] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend loose [$inst getName]
    }
  }
  report macros_fixed [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "not fixed inside the core: $loose" : "[llength [concat $srams $ports]] macros fixed inside the core"}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop short of every keep-out, and no cell lies inside one. Up to
# global placement most cells lie between the rows, and then only the rows
# and the fixed cells are judged.
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

check halos {
  set missing {}
  set keepouts {}
  foreach inst [concat $srams $ports] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < 1000 || [$halo yMin] < 1000 || [$halo xMax] < 1000 || [$halo yMax] < 1000} {
      lappend missing [$inst getName]
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }

  set row_bottoms [dict create]
  set row_hits 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_bottoms [$box yMin] 1
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        incr row_hits
      }
    }
  }

  set movable 0
  set movable_on_rows 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr movable
      if {[dict exists $row_bottoms [[$inst getBBox] yMin]]} {
        incr movable_on_rows
      }
    }
  }
  set legalized [expr {2 * $movable_on_rows > $movable}]

  set judged 0
  set off_rows 0
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || (!$legalized && [$inst getPlacementStatus] ni {FIRM LOCKED})} {
      continue
    }
    incr judged
    set box [$inst getBBox]
    if {![dict exists $row_bottoms [$box yMin]]} {
      incr off_rows
    }
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        incr intruders
        break
      }
    }
  }
  report halos [expr {[llength $missing] == 0 && $row_hits == 0 && $off_rows == 0 && $intruders == 0}] \
    "[llength $keepouts] keep-outs of at least 1 um, [llength $missing] missing; $row_hits rows inside; of $judged [expr {$legalized ? "" : "fixed "}]cells $off_rows off the rows and $intruders inside"
}

check channel_blockage {
  set north [[$block findInst u_port0] getBBox]
  set south [[$block findInst u_port1] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$south xMin] && [$box xMax] >= [$south xMax] &&
        [$box yMin] <= [$south yMax] && [$box yMax] >= [$north yMin]} {
      set covered 1
    }
  }
  report channel_blockage $covered "soft blockage over the channel between the partitions"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South pins lie between x = 5 um and the west edge of the crossbar strip,
# which is the east edge of the SRAM field.
check pin_sides {
  set field_east 0
  foreach inst $srams {
    set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
  }
  set south_west [expr {round(4.9 * $dbu)}]
  set clock_west [expr {round(6.0 * $dbu)}]
  set middle     [expr {([$die yMin] + [$die yMax]) / 2}]
  set south_span "\$x >= $south_west && \$x <= $field_east"
  set rules [list \
    [list clk_dsp          south      "$south_span && \$x <= $clock_west"] \
    [list rst_dsp_n        south      $south_span] \
    [list s_axis_*         west       {}] \
    [list fifo_below_half* west       {}] \
    [list dac0_*           east_north "\$y >= $middle"] \
    [list dac1_*           east_south "\$y < $middle"] \
    [list apb_*            south      $south_span] \
    [list play_start       south      $south_span] \
    [list pclk             south      $south_span] \
    [list presetn          south      $south_span] \
    [list scan_*           south      $south_span] \
    [list test_mode        south      $south_span] \
    [list *                unlisted   {}]]
  lassign [misplaced_pins $block $rules] counts wrong
  report pin_sides [expr {[llength $wrong] == 0}] \
    "[side_counts $counts {west east_north east_south south}][expr {[llength $wrong] ? "; wrong: [lrange $wrong 0 9]" : ""}]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check routing_layers {
  set top  [list [flow_setting flow/weyburn_rcx/config.mk MIN_ROUTING_LAYER] \
                 [flow_setting flow/weyburn_rcx/config.mk MAX_ROUTING_LAYER]]
  set port [list [flow_setting flow/rcx_port/config.mk MIN_ROUTING_LAYER] \
                 [flow_setting flow/rcx_port/config.mk MAX_ROUTING_LAYER]]
  set stored [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  report routing_layers [expr {$top eq {M2 M7} && $port eq {M2 M6} && $stored eq {2 7}}] \
    "top [join $top ..] (database levels [join $stored ..]), partition [join $port ..]"
}

# ----------------------------------------------------------------------------
# Top scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 5 pass the partitions as one hop each, so only the top's own
# clk_dsp chains are balanced here.
check scan_chains {
  scan_chain_report $block {0 1 2 3 4 5 6 7 8} {6 7}
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict
