# ============================================================================
# post_cts.tcl  weyburn_rcx port branches, balance, then repair
# ============================================================================

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_dsp] getNet]

# The net takes its own name, because an instance and a net of one name
# leave the net without parasitics in the extracted SPEF.
proc add_clock_buffer {name x y {master BUFx12f_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Every load of a net that is a clock tree buffer, then the same below it
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $inst
      lappend found {*}[tree_buffers $output]
    }
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Port gates on the root net
# ----------------------------------------------------------------------------
# Both gates sit beside the clock pin, so they take the clock straight from
# the pin net, ahead of the register tree.
set port_gates {}
set dac_gates  {}
foreach held $::rcx_held_clock_pins {
  lassign $held name pin
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_port* $name]} {
    [$inst findITerm $pin] connect $clock_net
    lappend port_gates $inst
  } else {
    lappend dac_gates $inst
  }
}

# ----------------------------------------------------------------------------
# Port branches
# ----------------------------------------------------------------------------
# Each port gate drives its partition's clock pin, which faces the channel
# between the partitions. The branch runs east along the south strip, north
# through the crossbar strip and east along the channel, with a BUFx12f at
# most every 60 um. Both branches follow the same route, so they match.
# The last buffer sits in the channel beside the clock pin, because the
# partition's view is read at a sharp clock edge and limits the pin's slew
# to 30 ps.
set field_east     0
set partition_west ""
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [$box xMax] > $field_east} {
    set field_east [$box xMax]
  }
  if {$master eq "rcx_port" && ($partition_west eq "" || [$box xMin] < $partition_west)} {
    set partition_west [$box xMin]
  }
}
set strip_x   [expr {($field_east + $partition_west) / 2.0}]
set channel_y [expr {([[[$block findInst u_port1] getBBox] yMax] + [[[$block findInst u_port0] getBBox] yMin]) / 2.0}]
set spacing   [expr {60.0 * $dbu}]

proc point_along {route distance} {
  foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set f [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lrange $route end-1 end]
}

set ::rcx_port_branches {}
foreach gate $port_gates {
  set port  [lindex [split [$gate getName] _] 1]
  set gated [[$gate findITerm GCLK] getNet]
  set sink  [[$block findInst u_$port] findITerm clk_dsp]
  if {[$sink getNet] ne $gated} {
    utl::error FLW 932 "[$gate getName] does not drive u_$port/clk_dsp"
  }
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  lassign [pin_xy $sink] pin_x pin_y
  set route  [list $gate_x $gate_y $strip_x $gate_y $strip_x $channel_y $pin_x $channel_y]
  set length [expr {abs($strip_x - $gate_x) + abs($channel_y - $gate_y) + abs($pin_x - $strip_x)}]
  set stages [expr {int(ceil($length / $spacing))}]

  $sink disconnect
  set net $gated
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $route [expr {$length * $stage / $stages}]] x y
    set inst [add_clock_buffer "clkbranch_${port}_$stage" $x $y]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm Y] getNet]
  }
  $sink connect $net
  dict set ::rcx_port_branches $port $stages
  puts [format "weyburn_rcx %s branch: %.0f um, %d buffers" $port [expr {$length / $dbu}] $stages]
}

# ----------------------------------------------------------------------------
# DAC branch
# ----------------------------------------------------------------------------
# Both DAC gates move to the east end of the channel, in the DAC strip, with
# dac0 on the north side and dac1 on the south, so each gated net spreads
# over its own half of the east edge. One ungated branch feeds both, from
# the clock pin along the route of the port branches and on through the
# channel, with a BUFx12f at most every 60 um.
set core       [$block getCoreArea]
set clock_box  [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set root_x     [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set root_y     [$clock_box yMax]
set dac_x      [expr {[$core xMax] - round(3.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate $dac_gates {
  set side [expr {[string match u_dac0* [$gate getName]] ? 1 : -1}]
  set y [expr {$channel_y + $side * 2 * $row_height - ($side < 0 ? $row_height : 0)}]
  $gate setLocation [expr {int($dac_x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
}

set route  [list $root_x $root_y $strip_x $root_y $strip_x $channel_y $dac_x $channel_y]
set length [expr {abs($strip_x - $root_x) + abs($channel_y - $root_y) + abs($dac_x - $strip_x)}]
set stages [expr {int(ceil($length / $spacing)) - 1}]
set net $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  lassign [point_along $route [expr {$length * $stage / ($stages + 1)}]] x y
  set inst [add_clock_buffer "clkbranch_dac_$stage" $x $y]
  [$inst findITerm A] connect $net
  set net [[$inst findITerm Y] getNet]
}
foreach gate $dac_gates {
  [$gate findITerm CLK] connect $net
}
puts [format "weyburn_rcx DAC branch: %.0f um, %d buffers" [expr {$length / $dbu}] $stages]

# Each gate's 29 registers span 60 um of the east edge. Driven from the
# gate at the channel, their clock slew reached 75 ps at TT against the
# 60 ps limit, so a buffer at the registers' centroid drives them.
foreach gate $dac_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set count [llength $loads]
  set name  [lindex [split [$gate getName] /] 0]
  set inst  [add_clock_buffer "clkleaf_$name" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
  }
  [$inst findITerm A] connect $gated
  puts [format "weyburn_rcx %s: %d registers on a buffer at their centroid" [$gate getName] $count]
}

# ----------------------------------------------------------------------------
# Timing of the tree
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf buffers for far registers
# ----------------------------------------------------------------------------
# The pclk tree has few leaves over the whole die, and the synchronizers in
# the SRAM channels sat 60 to 70 um from theirs, with a clock-pin slew of
# 62.5 ps at TT against the 60 ps limit (N05). Every register clock pin more
# than 40 um from its driver therefore moves to a new BUFx4f beside it,
# shared with the other far pins of that net within 20 um.
set far_limit  [expr {40.0 * $dbu}]
set group_span [expr {20.0 * $dbu}]
set far_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest  {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_span} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $group]
    set inst [add_clock_buffer "clkfar_[incr far_leaves]" [expr {$sum_x / $count}] [expr {$sum_y / $count}] BUFx4f_ASAP7_75t_SL]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect [[$inst findITerm Y] getNet]
    }
    [$inst findITerm A] connect $net
    puts [format "weyburn_rcx far leaf %s: %d registers of %s, first %s" \
            [$inst getName] $count [$net getName] [[$first getInst] getName]]
  }
}
puts "weyburn_rcx far leaf buffers: $far_leaves"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers and arrivals
# ----------------------------------------------------------------------------
set tree [tree_buffers $clock_net]
if {[llength $tree] == 0} {
  utl::error FLW 931 "no clock tree buffer found below clk_dsp"
}

# Paths are searched only after a timing update, which the worst slack forces.
proc arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found  [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk_dsp slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $found clk_dsp slow]}]
}

# ----------------------------------------------------------------------------
# Gated groups brought to the common arrival
# ----------------------------------------------------------------------------
# The tree builder balances each gate's own tree but not the gates against
# each other, so a small group near its gate (the DAC registers) arrives
# 50 ps before the rest and breaks the port registers' skew. Each gate whose
# registers arrive more than 10 ps before the mean of all top registers gets
# buffers ahead of its clock pin, one for each 25 ps or part of it. The
# estimate reads long gated nets slower than extraction does, so the count
# rounds up.
proc group_mean_ps {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  foreach buffer [tree_buffers [lindex $nets 0]] {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match *DF* [$master getName]]} {
        lappend sinks [arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set sinks [lsearch -all -inline -not -exact $sinks ""]
  if {[llength $sinks] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
}

proc top_mean_ps {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp] {
    lappend times [dict get $corners slow]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

set top_ps [top_mean_ps]
set delayed_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $port_gates $gate] >= 0} {
    continue
  }
  set group_ps [group_mean_ps $gate]
  if {$group_ps eq "" || $group_ps >= $top_ps - 10.0} {
    continue
  }
  set count [expr {int(ceil(($top_ps - $group_ps) / 25.0))}]
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  lassign [$gate getLocation] x y
  for {set stage 1} {$stage <= $count} {incr stage} {
    set inst [add_clock_buffer "clkdelay_[incr delayed_gates]" $x $y]
    [$inst findITerm A] connect $feed
    set feed [[$inst findITerm Y] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $feed
  puts [format "weyburn_rcx gate %s: group %.1f ps against %.1f ps, %d buffers" \
          [$gate getName] $group_ps $top_ps $count]
}

# A gate whose registers arrive more than 12 ps after the mean is moved to
# the net of the ungated tree, within 40 um, whose arrival at SS is nearest
# its own less that excess.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $port_gates $gate] >= 0} {
    continue
  }
  set group_ps [group_mean_ps $gate]
  if {$group_ps eq "" || $group_ps <= $top_ps + 12.0} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set now_ps    [arrival_ps "[$gate getName]/CLK"]
  set target    [expr {$now_ps - ($group_ps - $top_ps)}]
  lassign [$gate getLocation] x y
  set best ""
  foreach buffer $tree {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance > 40 * $dbu} {
      continue
    }
    set time [arrival_ps [$buffer getName]/Y]
    if {$time eq ""} {
      continue
    }
    set error [expr {abs($time + 0.2 * $distance / $dbu - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best       $buffer
      set best_error $error
      set best_time  [expr {$time + 0.2 * $distance / $dbu}]
    }
  }
  if {$best eq "" || $now_ps - $best_time < 10.0} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm Y] getNet]
  puts [format "weyburn_rcx gate %s: group %.1f ps against %.1f ps, moved from %.1f to %s at about %.1f ps" \
          [$gate getName] $group_ps $top_ps $now_ps [$best getName] $best_time]
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, since the pin loads
# like 50 flops. The buffer sits 2 um from the pin, so its output stands in
# for the pin. It hangs on the net of the ungated tree, within 50 um, that
# brings the pin 15 ps ahead of the mean arrival of its own
# FIFO's registers, once those are balanced above. The SRAM inputs need
# about 50 ps of hold, which the early clock shortens, and its read data
# still meets the read buffer as register data would. The buffer stage is
# taken as 40 ps at first and then as measured, and a pin more than 8 ps off
# its target is hung again.
proc sram_target_ps {fifo} {
  set times {}
  dict for {register corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_dsp] {
    if {[string match $fifo/* [get_full_name $register]]} {
      lappend times [expr {1e12 * [dict get $corners slow]}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - 15.0}]
}

proc sram_feed {tree x y target stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach buffer $tree {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance > 50 * $dbu} {
      continue
    }
    set time [arrival_ps [$buffer getName]/Y]
    if {$time eq ""} {
      continue
    }
    set error [expr {abs($time + $stage - $target) + 0.2 * $distance / $dbu}]
    if {$best eq "" || $error < $best_error} {
      set best       $buffer
      set best_error $error
    }
  }
  return $best
}

set sram_pins {}
foreach held $::rcx_held_clock_pins {
  lassign $held name pin
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set fifo   [lindex [split $name /] 0]
  set target [sram_target_ps $fifo]
  set iterm  [$inst findITerm $pin]
  lassign [pin_xy $iterm] x y
  set best [sram_feed $tree $x $y $target 40.0]
  if {$best eq ""} {
    utl::error FLW 933 "no clock tree buffer within 50 um of $name"
  }
  set sram_buffer [add_clock_buffer "clksram_$fifo" [expr {$x + ($x > [lindex [$inst getLocation] 0] ? -2 : 2) * $dbu}] $y]
  $iterm connect [[$sram_buffer findITerm Y] getNet]
  [$sram_buffer findITerm A] connect [[$best findITerm Y] getNet]
  lappend sram_pins [list $name $pin $fifo $target $sram_buffer $best $x $y]
}
global_connect
detailed_placement
estimate_parasitics -placement

set rehung 0
foreach entry $sram_pins {
  lassign $entry name pin fifo target sram_buffer best x y
  set now  [arrival_ps [$sram_buffer getName]/Y]
  set feed [arrival_ps [$best getName]/Y]
  if {$now eq "" || $feed eq ""} {
    utl::error FLW 936 "no clock arrival at [$sram_buffer getName] or [$best getName]"
  }
  set stage [expr {$now - $feed}]
  if {abs($now - $target) > 8.0} {
    set better [sram_feed $tree $x $y $target $stage]
    if {$better ne "" && $better ne $best} {
      set input [$sram_buffer findITerm A]
      $input disconnect
      $input connect [[$better findITerm Y] getNet]
      set best $better
      incr rehung
    }
  }
  puts [format "weyburn_rcx SRAM clock %s from %s, %.1f ps against a target of %.1f ps, stage %.1f ps" \
          $name [$best getName] $now $target $stage]
}
if {$rehung > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Reset input delays
# ----------------------------------------------------------------------------
# In mode shift the tester drives both resets like scan inputs, from 0 ps
# after the mean register clock, while the flow repairs hold in mode func
# only, where the resets have no hold check. Without delay the removal check
# at the synchronizers missed by 110 ps (rst_dsp_n) and 33 ps (presetn) at SS,
# and 6 and 4 buffers left rst_dsp_n 7 ps short, so a chain of 8 and 5 BUFx2
# goes between each port buffer and its synchronizer, kept from later repair.
set reset_delays {}
foreach {reset stages} {rst_dsp_n 8 presetn 5} {
  set port_buffer ""
  foreach iterm [[[$block findBTerm $reset] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 934 "$reset has no port buffer"
  }
  set feed  [[$port_buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name "${reset}_delay_$stage"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    lappend reset_delays $name
    set feed $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
}

# Supplies first, since global_connect passes over cells set dont_touch
global_connect
set_dont_touch [get_cells $reset_delays]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against the partition's own insertion
# ----------------------------------------------------------------------------
# The partition's registers see its clock pin plus its own insertion delay
# (RCX_PORT_INSERTION_PS at SS, from its routed database). The top's
# registers are brought to RCX_TOP_LEAD_PS ahead of them by buffers between
# the clock pin and the register tree. The top's own registers spread wider
# than a partition's, so the lead puts the latest register of either level
# at about the same arrival.
#
# The port branches are never lengthened here, because every register of
# both partitions would follow. Where the top comes out late, a root delay
# buffer is taken out again, and with none left the top stays late.
set partition_ps $::env(RCX_PORT_INSERTION_PS)
set lead_ps      $::env(RCX_TOP_LEAD_PS)
if {![string is double -strict $partition_ps]} {
  utl::error FLW 935 "the partition's insertion at SS is missing from its views (RCX_PORT_INSERTION_PS '$partition_ps')"
}

proc partition_pin_ps {} {
  set times {}
  foreach port {port0 port1} {
    set vertex [lindex [[sta::find_pin u_$port/clk_dsp] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] clk_dsp slow]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One fixed root buffer takes every load of the pin net but the port gates,
# so that the pin net's load, and with it the port branches, stays the same
# while delay buffers are added or taken out below the root buffer. Without
# it, the first root delay sped the partition pins up by 33 ps, a larger step
# than the balance window.
set bterm_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set root_x [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}]
set root_y [expr {[$bterm_box yMax] + round(1.08 * $dbu)}]
set root   [add_clock_buffer clkroot $root_x $root_y]
set root_net [[$root findITerm Y] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $port_gates [$iterm getInst]] < 0} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $clock_net
global_connect
detailed_placement
estimate_parasitics -placement

set root_delays 0
for {set round 0} {$round < 12} {incr round} {
  set top_ps [top_mean_ps]
  set pin_ps [partition_pin_ps]
  set offset [expr {$top_ps - ($pin_ps + $partition_ps) + $lead_ps}]
  puts [format "weyburn_rcx balance %d: top registers %.1f ps, partition pins %.1f ps, partition registers %.1f ps, off the lead by %+.1f ps" \
          $round $top_ps $pin_ps [expr {$pin_ps + $partition_ps}] $offset]

  if {$offset > 8.0 && $root_delays > 0} {
    # Top late: the newest root delay buffer out again
    set inst  [$block findInst "clkdelay_root_$root_delays"]
    set net   [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach iterm $loads {
      $iterm connect $root_net
    }
    incr root_delays -1
  } elseif {$offset < -14.0} {
    # Top early: one more buffer below the root buffer
    incr root_delays
    set inst [add_clock_buffer "clkdelay_root_$root_delays" $root_x [expr {$root_y + $root_delays * round(0.27 * $dbu)}]]
    set delayed [[$inst findITerm Y] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$inst findITerm A] connect $root_net
  } else {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "weyburn_rcx balance: $root_delays root delay buffers, port branches $::rcx_port_branches"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Partition outputs
# ----------------------------------------------------------------------------
# The partition's view gives each output's delay at the pin from a lumped
# load. Behind a long top net part of the delay lies in the wire, which the
# view cannot follow, so an output with a load more than 10 um from its pin
# gets a buffer beside the pin.
set pin_buffers {}
foreach partition {u_port0 u_port1} {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [pin_xy $iterm] pin_x pin_y
    set far [expr {[llength [$net getBTerms]] > 0}]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_xy $load] load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > 10 * $dbu} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]+} "${partition}_[[$iterm getMTerm] getName]" _ name
    set name [string trimright $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "pinbuf_$name"]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block "pinnet_$name"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    lappend pin_buffers [$buffer getName]
  }
}
global_connect
puts "weyburn_rcx partition output buffers: [llength $pin_buffers]"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Port delays count from the mean register clock arrival, which exists only
# once the tree is built, so the constraints are read again here. The test
# controls are then lifted again, as in the resize step, so that shift paths
# get hold repair too.
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# The shift paths and the SRAM inputs take more hold buffers than the
# default cap of 20% of the cells allows.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
