# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Clock port to scan port indices, such as "clk_dsp:6,7 pclk:8"
if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  utl::error FLW 944 "scan stitch: SCAN_CHAINS is not set"
}
set plan {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):([0-9,]+)$} $entry -> clock indices]} {
    utl::error FLW 945 "scan stitch: SCAN_CHAINS entry '$entry' is not clock:index,index"
  }
  dict set plan $clock [split $indices ,]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 946 "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input port behind a pin, through buffers, inverters and clock gates
proc scan_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_module_name {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return ""
  }
  return [lindex [split [$module getName] \$] 0]
}

# Flop whose QN drives a net through buffers and inverters only
proc scan_shift_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return ""
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFH)} $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of four rows, x reversed on every other band
proc scan_serpentine {entries band upward} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set reverse 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set reverse [expr {!$reverse}]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------
# The swap left a plain flop wherever its D is a buffered or inverted copy
# of one flop's QN. Such a follower rides behind that leader, so a chain
# unit is a scan flop and the plain flops that follow it.
set keep_modules {rcx_reset_sync rcx_sync}
if {[info exists ::env(SCAN_KEEP_MODULES)]} {
  set keep_modules $::env(SCAN_KEEP_MODULES)
}
set follower_of [dict create]
set followers   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] || [scan_module_name $inst] in $keep_modules} {
    continue
  }
  set leader [scan_shift_source [[$inst findITerm D] getNet]]
  if {$leader eq "" || $leader eq $inst} {
    continue
  }
  if {[dict exists $follower_of [$leader getName]]} {
    utl::error FLW 951 "scan stitch: [$leader getName] leads both [dict get $follower_of [$leader getName]] and [$inst getName]"
  }
  dict set follower_of [$leader getName] $inst
  incr followers
}

proc scan_run {head follower_of} {
  set run [list $head]
  set inst $head
  while {[dict exists $follower_of [$inst getName]] && [llength $run] <= [dict size $follower_of]} {
    set inst [dict get $follower_of [$inst getName]]
    lappend run $inst
  }
  return $run
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# Each entry is a run with its centroid: head, x, y, tail and flop count.
set flops    [dict create]
set total    0
set in_runs  0
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_source_port [$inst findITerm CLK]]
  if {![dict exists $plan $clock]} {
    utl::error FLW 947 "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set run [scan_run $inst $follower_of]
  set x 0
  set y 0
  foreach member $run {
    if {![$member isPlaced]} {
      incr unplaced
    }
    if {$member ne $inst && [scan_source_port [$member findITerm CLK]] ne $clock} {
      utl::error FLW 952 "scan stitch: [$member getName] follows [$inst getName] on another clock"
    }
    lassign [scan_centre $member] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $run]
  dict lappend flops $clock [list $inst [expr {$x / $count}] [expr {$y / $count}] [lindex $run end] $count]
  incr total $count
  incr in_runs [expr {$count - 1}]
}
if {$in_runs != $followers} {
  utl::error FLW 953 "scan stitch: [expr {$followers - $in_runs}] plain followers sit behind no scan flop"
}
if {$unplaced > 0} {
  utl::warn FLW 948 "scan stitch: $unplaced of $total chain flops are not placed, chain order is arbitrary there"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each clock's runs are cut by x into groups of equal flop count, west to
# east in the order of its scan ports. A chain runs up the west half of its
# group and down the east half, so both ends lie on the south side by the
# scan pins.
# A later database is only traced, when SCAN_CHECK_ONLY is 1.
set check_only  [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY) == 1}]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band        [expr {4 * $site_height}]
set chains      [dict create]
dict for {clock indices} [expr {$check_only ? {} : $plan}] {
  if {![dict exists $flops $clock]} {
    utl::error FLW 949 "scan stitch: no scan flop is clocked from $clock"
  }
  set entries [lsort -integer -index 1 [dict get $flops $clock]]
  set count   0
  foreach entry $entries {
    incr count [lindex $entry 4]
  }
  set groups  [llength $indices]
  set first   0
  set sum     0
  for {set g 0} {$g < $groups} {incr g} {
    set last $first
    while {$last < [llength $entries] && ($g == $groups - 1 || 2 * $sum + [lindex $entries $last 4] <= 2 * ($g + 1) * $count / $groups)} {
      incr sum [lindex $entries $last 4]
      incr last
    }
    set group [lrange $entries $first [expr {$last - 1}]]
    set first $last
    set half  [expr {[llength $group] / 2}]
    set order [concat \
      [scan_serpentine [lrange $group 0 [expr {$half - 1}]] $band 1] \
      [scan_serpentine [lrange $group $half end] $band 0]]
    dict set chains [lindex $indices $g] [list $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set scan_enable [scan_port_net $block scan_en]
set tail_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {index chain} $chains {
  lassign $chain clock order

  # Head to tail
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach entry $order {
    lassign $entry inst x y tail
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set output [$tail findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${index}_[$tail getId]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. The tie goes and a buffer from the last flop
  # drives the port, so no flop output net carries a port.
  set out_net [scan_port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] || [$other isOutputSignal]} {
        if {[$other getNet] ne "NULL"} {
          incr connected
        }
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $driver
    }
  }

  # Tail buffer
  set buffer_name "scan_out${index}_buffer"
  if {[set old [$block findInst $buffer_name]] ne "NULL"} {
    odb::dbInst_destroy $old
  }
  set buffer [odb::dbInst_create $block $tail_master $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set tail [lindex $order end 3]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus [expr {[$tail isPlaced] ? "PLACED" : "NONE"}]
}

# ----------------------------------------------------------------------------
# Trace from each scan_out
# ----------------------------------------------------------------------------
# Scan flops are passed from QN to SI, plain followers from QN to D.
set seen          [dict create]
set lengths       [dict create]
set loose_enables {}
set failures      0
puts [format "%-6s %-8s %7s %7s  %s" chain clock length plain "head ... tail"]
foreach index [lsort -integer [concat {*}[dict values $plan]]] {
  set clocks  {}
  set members {}
  set plain   0
  set net     [scan_port_net $block "scan_out\[$index\]"]
  set start   ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      set start "undriven net [$net getName]"
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $seen [$inst getName]]} {
        set start "[$inst getName], met twice"
        break
      }
      dict set seen [$inst getName] $index
      lappend members $inst
      if {[scan_source_port [$inst findITerm SE]] ne "scan_en"} {
        lappend loose_enables [$inst getName]
      }
      set clock [scan_source_port [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DFF* $master] && [scan_module_name $inst] ni $keep_modules} {
      if {[dict exists $seen [$inst getName]]} {
        set start "[$inst getName], met twice"
        break
      }
      dict set seen [$inst getName] $index
      lappend members $inst
      incr plain
      set clock [scan_source_port [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[$inst getName] ($master)"
      break
    }
  }

  if {$start ne "scan_in\[$index\]"} {
    puts "FAIL chain $index does not reach scan_in\[$index\], it stops at '$start'"
    incr failures
  }
  if {[llength $clocks] > 1} {
    puts "FAIL chain $index mixes clocks: $clocks"
    incr failures
  }
  set length [llength $members]
  if {$length == 0} {
    puts "FAIL chain $index holds no scan flop"
    incr failures
    continue
  }
  puts [format "%-6s %-8s %7d %7d  %s ... %s" $index [join $clocks ,] $length $plain \
    [[lindex $members end] getName] [[lindex $members 0] getName]]
  dict lappend lengths [lindex $clocks 0] $length
}

if {[llength $loose_enables] > 0} {
  puts "FAIL [llength $loose_enables] scan flops have SE off scan_en, first [lindex $loose_enables 0]"
  incr failures
}
set stitched [dict size $seen]
if {$stitched != $total} {
  puts "FAIL $stitched of $total chain flops ($followers plain followers) are on a chain"
  incr failures
}
dict for {clock list} $lengths {
  set shortest [tcl::mathfunc::min {*}$list]
  set longest  [tcl::mathfunc::max {*}$list]
  puts [format "scan stitch: %s chains %s, spread %.1f%%" $clock [join $list " "] \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
}
if {$failures > 0} {
  utl::error FLW 950 "scan stitch: $failures chain faults"
}
puts "scan stitch: $stitched flops on [llength [concat {*}[dict values $plan]]] chains, $followers of them plain followers"
