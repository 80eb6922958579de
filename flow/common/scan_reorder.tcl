# ============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains were stitched by location before the tree, so neighbours in a
# chain often hang on different leaf buffers, and the skew between those
# leaves eats the hold margin of a bare QN to SI hop. Here each clock's
# runs (a scan flop and the plain flops that shift behind it) are taken
# leaf by leaf of their scan flop, the leaves in a nearest-neighbour tour
# from the scan pins, and cut again into chains of equal flop count. The
# chains keep their ports, their head nets (behind any port buffer) and
# their tail pins.

set block [ord::get_db_block]

if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  utl::error FLW 960 "scan reorder: SCAN_CHAINS is not set"
}
set plan {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):([0-9,]+)$} $entry -> clock indices]} {
    utl::error FLW 961 "scan reorder: SCAN_CHAINS entry '$entry' is not clock:index,index"
  }
  dict set plan $clock [split $indices ,]
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reorder_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reorder_module_name {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return ""
  }
  return [lindex [split [$module getName] \$] 0]
}

# Greedy tour over items {key x y} or {key x y exit_x exit_y}, from a start
# point
proc reorder_tour {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [reorder_distance [lrange $item 1 2] $here]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lrange $item end-1 end]
    set items [lreplace $items $best $best]
  }
  return $order
}

# A cut between runs index-1 and index that touches a run beyond the
# partitions
proc reorder_beside_far {order far_runs index} {
  return [expr {[dict exists $far_runs [lindex $order [expr {$index - 1}] 0]] ||
                [dict exists $far_runs [lindex $order $index 0]]}]
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------
# Each chain is followed back from its scan_out port, through SI of scan
# flops and through D of the plain flops that follow them. The tail pin is
# the load on the last flop's output that leads to the port, and the head
# net is the net on the first flop's SI pin.
set keep_modules {rcx_reset_sync rcx_sync}
if {[info exists ::env(SCAN_KEEP_MODULES)]} {
  set keep_modules $::env(SCAN_KEEP_MODULES)
}
set heads   [dict create]
set tails   [dict create]
set members [dict create]
foreach index [lsort -integer [concat {*}[dict values $plan]]] {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 962 "scan reorder: scan_out\[$index\] has no net"
  }
  set net   [$bterm getNet]
  set sink  ""
  set tail  ""
  set chain {}
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[llength $chain] == 0} {
        set tail $sink
      }
      lappend chain $inst
      set sink [$inst findITerm SI]
    } elseif {[string match DFF* $master] && [reorder_module_name $inst] ni $keep_modules} {
      if {[llength $chain] == 0} {
        set tail $sink
      }
      lappend chain $inst
      set sink [$inst findITerm D]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set sink [$inst findITerm A]
    } else {
      utl::error FLW 963 "scan reorder: chain $index passes through [$inst getName] ($master)"
    }
    set net [$sink getNet]
    if {$net eq "NULL"} {
      utl::error FLW 964 "scan reorder: chain $index is open at [$inst getName]"
    }
  }
  if {[llength $chain] == 0 || $tail eq ""} {
    utl::error FLW 965 "scan reorder: chain $index holds no scan flop"
  }
  if {![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
    utl::error FLW 967 "scan reorder: chain $index starts on plain flop [[lindex $chain end] getName]"
  }
  dict set heads $index [[[lindex $chain end] findITerm SI] getNet]
  dict set tails $index $tail

  # Runs, head to tail
  set runs {}
  foreach inst [lreverse $chain] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend runs [list $inst]
    } else {
      lset runs end [concat [lindex $runs end] [list $inst]]
    }
  }
  dict set members $index $runs
}

# ----------------------------------------------------------------------------
# New order by clock leaf
# ----------------------------------------------------------------------------
# West edge of the partitions, where a top holds them
set far_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcx_port"} {
    set west [[$inst getBBox] xMin]
    set far_x [expr {$far_x eq "" ? $west : min($far_x, $west)}]
  }
}

set orders [dict create]
dict for {clock indices} $plan {
  set runs {}
  foreach index $indices {
    lappend runs {*}[dict get $members $index]
  }
  if {[llength $runs] == 0} {
    utl::error FLW 966 "scan reorder: no flop on the $clock chains"
  }

  # Leaves of the scan flops, each with its runs and their centroid
  set leaves [dict create]
  foreach run $runs {
    dict lappend leaves [[[[lindex $run 0] findITerm CLK] getNet] getName] $run
  }
  set items {}
  dict for {leaf leaf_runs} $leaves {
    set x 0.0
    set y 0.0
    foreach run $leaf_runs {
      lassign [reorder_centre [lindex $run 0]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set count [llength $leaf_runs]
    lappend items [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
  }

  set first_pin [lindex [[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getBPins] 0]
  set pin_box   [$first_pin getBBox]
  set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]

  # Leaves beyond the west edge of the partitions (the DAC registers at the
  # top) are reached through the channel between them. They join the tour
  # where they add the least wire, and no chain ends among them, so no
  # chain end runs past a partition to the scan pins.
  set near {}
  set far  {}
  foreach item $items {
    if {$far_x ne "" && [lindex $item 1] > $far_x} {
      lappend far $item
    } else {
      lappend near $item
    }
  }
  set route [reorder_tour $near $here]
  foreach item $far {
    set best 0
    set best_cost Inf
    for {set index 0} {$index < [llength $route] - 1} {incr index} {
      set a [lrange [lindex $route $index] 1 2]
      set b [lrange [lindex $route [expr {$index + 1}]] 1 2]
      set f [lrange $item 1 2]
      set cost [expr {[reorder_distance $a $f] + [reorder_distance $f $b] - [reorder_distance $a $b]}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set route [linsert $route [expr {$best + 1}] $item]
  }

  # A run enters at its scan flop and leaves at its last flop.
  set order {}
  set far_runs [dict create]
  foreach item $route {
    set run_items {}
    foreach run [dict get $leaves [lindex $item 0]] {
      lappend run_items [list $run {*}[reorder_centre [lindex $run 0]] {*}[reorder_centre [lindex $run end]]]
      if {[lsearch -exact $far $item] >= 0} {
        dict set far_runs [lindex $run 0] 1
      }
    }
    foreach run_item [reorder_tour $run_items $here] {
      lappend order [lindex $run_item 0]
      set here [lrange $run_item 3 4]
    }
  }

  # Cuts by flop count, never next to a run beyond the partitions
  set ends {}
  set count 0
  foreach run $order {
    incr count [llength $run]
    lappend ends $count
  }
  set runs_total [llength $order]
  set groups [llength $indices]
  set cuts   [list 0]
  for {set g 1} {$g < $groups} {incr g} {
    set target [expr {$g * $count / $groups}]
    set cut 0
    while {$cut < $runs_total - 1 && [lindex $ends $cut] <= $target} {
      incr cut
    }

    # A cut beside the far runs moves to the nearer legal cut on either side,
    # because a move past the whole far group unbalances the chains.
    set best ""
    set best_distance Inf
    foreach step {1 -1} {
      set candidate $cut
      while {$candidate > [lindex $cuts end] && $candidate < $runs_total - 1 &&
             [reorder_beside_far $order $far_runs $candidate]} {
        incr candidate $step
      }
      if {$candidate <= [lindex $cuts end] || [reorder_beside_far $order $far_runs $candidate]} {
        continue
      }
      set distance [expr {abs([lindex $ends [expr {$candidate - 1}]] - $target)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 968 "scan reorder: no cut of the $clock chains lies clear of the far runs"
    }
    lappend cuts $best
  }
  lappend cuts $runs_total
  for {set g 0} {$g < $groups} {incr g} {
    dict set orders [lindex $indices $g] [lrange $order [lindex $cuts $g] [expr {[lindex $cuts [expr {$g + 1}]] - 1}]]
  }
  set lengths {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [lindex $cuts $g]
    set last  [expr {[lindex $cuts [expr {$g + 1}]] - 1}]
    lappend lengths [expr {[lindex $ends $last] - ($first > 0 ? [lindex $ends [expr {$first - 1}]] : 0)}]
  }
  puts [format "scan reorder: %s %d flops in %d runs on %d leaves, %d beyond the partitions, chains of %s flops" \
    $clock $count $runs_total [dict size $leaves] [llength $far] [join $lengths /]]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------
set shared 0
set hops   0
dict for {index order} $orders {
  set previous [dict get $heads $index]
  set previous_leaf ""
  foreach run $order {
    set inst [lindex $run 0]
    set last [lindex $run end]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set output [$last findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[$last getId]"]
    }
    set previous [$output getNet]
    if {$previous_leaf ne ""} {
      incr hops
      if {[[$inst findITerm CLK] getNet] eq $previous_leaf} {
        incr shared
      }
    }
    set previous_leaf [[$last findITerm CLK] getNet]
  }
  set tail [dict get $tails $index]
  $tail disconnect
  $tail connect $previous
  set tail_inst [$tail getInst]
  if {[info exists ::env(RCX_SCAN_TAIL_AT_PORT)] && $::env(RCX_SCAN_TAIL_AT_PORT)
      && [$tail_inst findITerm Y] ne "NULL"
      && [[$tail_inst findITerm Y] getNet] eq [[$block findBTerm "scan_out\[$index\]"] getNet]} {
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$tail_inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$tail_inst getMaster] getHeight])}]
    $tail_inst setLocation $x $y
  } else {
    $tail_inst setLocation {*}[[lindex $order end end] getLocation]
  }
}
puts [format "scan reorder: %d of %d hops join runs of one leaf" $shared $hops]

# ----------------------------------------------------------------------------
# Buffers and nets left without loads
# ----------------------------------------------------------------------------
# Buffers that the placement repair put between two old neighbours now
# drive nothing. Spare buffers drive nothing either, and are dont_touch.
set removed_buffers 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [reorder_loads $net] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    set removed 1
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[string match scan_chain* [$net getName]] && [reorder_loads $net] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "scan reorder: $removed_buffers buffers and $removed_nets nets without loads removed"

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set ::env(SCAN_CHECK_ONLY) 1
source [file join [file dirname [info script]] scan_stitch.tcl]
unset ::env(SCAN_CHECK_ONLY)
