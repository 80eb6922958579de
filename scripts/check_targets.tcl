# ============================================================================
# check_targets.tcl  Clock-gating and SLVT targets of both levels
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $item $detail]
  } else {
    puts [format "FAIL  %-18s %s" $item $detail]
    incr ::failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# ASAP7 names its edge-triggered flops DFF* and its scan flops SDF*.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Follows a clock pin back through buffers and inverters to the first cell
# or port that is neither. Returns {gate NAME}, {port NAME} or {other TEXT}.
proc clock_root {iterm} {
  if {$iterm eq "NULL"} {
    return {other "no CLK pin"}
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 256} {incr step} {
    if {$net eq "NULL"} {
      return {other unconnected}
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list other "undriven net [$net getName]"]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list other "[$inst getName] ($master)"]
    }
    set next "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return {other "loop of buffers"}
}

# Flops of a block sorted by where their clock comes from
# Spare flops have their clock on a tie cell and are counted apart.
proc flop_roots {block} {
  set roots [dict create gate 0 port 0 other 0 spare 0]
  set strays {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr roots spare
      continue
    }
    lassign [clock_root [$inst findITerm CLK]] kind name
    dict incr roots $kind
    if {$kind eq "other" && [llength $strays] < 5} {
      lappend strays "[$inst getName] from $name"
    }
  }
  dict set roots strays $strays
  return $roots
}

# Taps, fillers and decaps are not counted as cells.
proc vt_count {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_db  [setting TOP_DB  build/weyburn_rcx/results/asap7/weyburn_rcx/base/1_synth.odb]
set port_db [setting PORT_DB build/rcx_port/results/asap7/rcx_port/base/1_synth.odb]

foreach {level path} [list top $top_db port $port_db] {
  if {[catch {open_block $path} block]} {
    report database 0 "cannot read $level database: $block"
    exit 1
  }
  set blocks($level) $block
  report database 1 "$level [$block getName] from $path"
}

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$blocks(top) getInsts] {
  if {[[$inst getMaster] getName] eq [$blocks(port) getName]} {
    lappend partitions $inst
  }
}
set copies [llength $partitions]

set gated_copies 0
set detail {}
foreach inst $partitions {
  set pin [$inst findITerm clk_dsp]
  if {$pin eq "NULL"} {
    lappend detail "[$inst getName] has no clk_dsp pin"
    continue
  }
  lassign [clock_root $pin] kind name
  if {$kind eq "gate"} {
    incr gated_copies
  }
  lappend detail "[$inst getName]/clk_dsp from $kind $name"
}
report port_clock_gates [expr {$copies == 2 && $gated_copies == 2}] \
  "$copies partitions: [join $detail {, }]"

set top_roots  [flop_roots $blocks(top)]
set port_roots [flop_roots $blocks(port)]
set top_flops  [expr {[dict get $top_roots gate] + [dict get $top_roots port] + [dict get $top_roots other]}]
set port_flops [expr {[dict get $port_roots gate] + [dict get $port_roots port] + [dict get $port_roots other]}]

# A partition flop clocked straight from its clk_dsp pin is behind the top's
# port gate only in a copy whose pin is gated.
set port_gated [expr {$copies * [dict get $port_roots gate] + $gated_copies * [dict get $port_roots port]}]
set all_flops  [expr {$top_flops + $copies * $port_flops}]
set all_gated  [expr {[dict get $top_roots gate] + $port_gated}]

if {$top_flops == 0 || $port_flops == 0} {
  report flops_gated 0 "no flops found (top $top_flops, partition $port_flops)"
} else {
  set share [percent $all_gated $all_flops]
  report flops_gated [expr {$share >= 90.0}] [format \
    "%.1f%% of %d flops (top %d of %d, partitions %d of %d x %d with %d behind their own gates; at least 90; spare flops not counted: top %d, partition %d x %d)" \
    $share $all_flops [dict get $top_roots gate] $top_flops $port_gated $copies $port_flops \
    [dict get $port_roots gate] [dict get $top_roots spare] [dict get $port_roots spare] $copies]
  set strays [concat [dict get $top_roots strays] [dict get $port_roots strays]]
  if {[llength $strays] > 0} {
    puts "INFO  clocks not traced to a gate or port: [join $strays {; }]"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
lassign [vt_count $blocks(top)]  top_cells  top_slvt
lassign [vt_count $blocks(port)] port_cells port_slvt
set all_cells [expr {$top_cells + $copies * $port_cells}]
set all_slvt  [expr {$top_slvt + $copies * $port_slvt}]

foreach {item slvt cells} [list slvt_top $top_slvt $top_cells slvt_port $port_slvt $port_cells \
                                slvt_all $all_slvt $all_cells] {
  if {$cells == 0} {
    report $item 0 "no standard cells found"
    continue
  }
  set share [percent $slvt $cells]
  report $item [expr {$share <= 35.0}] [format "%.1f%% (%d of %d cells; at most 35)" $share $slvt $cells]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "TARGET CHECK FAILED: $failures item(s)"
  exit 1
}
puts "TARGET CHECK PASSED"
exit 0
