# ============================================================================
# cones.tcl  Fan-in cones of the ECO registers from the new netlist
# ============================================================================

read_db $::env(ECO_SYNTH_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers and gates that the patch adds or changes
# ----------------------------------------------------------------------------
# apb_prdata[16:0] and apb_pslverr read the new decode of 0x010 and the new ID
# revision. Every other register keeps its logic from release 1.0.
set patterns {
  u_sequencer/frame_hold*
  u_sequencer/frame_acknowledge*
  u_sequencer/u_frame_request_sync/*
  u_sequencer/u_frame_hold_clock_gate/*
  u_regs/frame_request*
  u_regs/frame_value*
  u_regs/frame_valid*
  u_regs/u_frame_acknowledge_sync/*
  u_regs/u_frame_clock_gate/*
  u_regs/apb_pslverr*
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

set targets {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {[regexp {^u_regs/apb_prdata\[([0-9]+)\]} $name -> bit] && $bit <= 16} {
    lappend targets $inst
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend targets $inst
      break
    }
  }
}
puts "ECO targets: [llength $targets]"

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# Each cone runs back from the target's data and enable pins through
# combinational cells to registers, macros and ports. Clock pins are taken
# as they are: a gate output stays a new net, a clock port becomes a leaf
# that the ECO hangs on the tree.
set cone_cells [dict create]
set leaves     [dict create]
set queue      {}
foreach inst $targets {
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

set seen [dict create]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name  [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1

  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      utl::error FLW 951 "cones: net $name has no driver"
    }
    dict set leaves $name [list port $port ""]
    continue
  }

  set inst [$driver getInst]
  if {[dict exists $cone_cells [$inst getName]]} {
    continue
  }
  if {[is_register $inst]} {
    dict set leaves $name [list instance [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Data file
# ----------------------------------------------------------------------------
set out [open $::env(ECO_CONES) w]
puts $out "# Written by flow/eco1/cones.tcl from [file tail $::env(ECO_SYNTH_ODB)]"

puts $out "set eco_targets {"
foreach inst $targets {
  puts $out "  [list [$inst getName]]"
}
puts $out "}"

puts $out "set eco_cells {"
foreach name [lsort [dict keys $cone_cells]] {
  set inst [dict get $cone_cells $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set sig [[$iterm getNet] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  set module [$inst getModule]
  set module_name ""
  if {$module ne "NULL" && ![$module isTop]} {
    set module_name [$module getName]
  }
  puts $out "  [list [list $name [[$inst getMaster] getName] $module_name $pins]]"
}
puts $out "}"

puts $out "set eco_leaves {"
foreach name [lsort [dict keys $leaves]] {
  puts $out "  [list [list $name {*}[dict get $leaves $name]]]"
}
puts $out "}"

# Modules of the new cells, with the instance that holds each one
puts $out "set eco_modules {"
foreach module [$block getModules] {
  if {[$module isTop]} {
    continue
  }
  set modinst [$module getModInst]
  if {$modinst eq "NULL"} {
    continue
  }
  puts $out "  [list [list [$module getName] [[$modinst getParent] getName] [$modinst getName]]]"
}
puts $out "}"
close $out

puts "ECO cone cells: [dict size $cone_cells], leaves: [dict size $leaves]"
