# ============================================================================
# scan_swap.tcl  Plain flops swapped for ASAP7 scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizers stay plain flops and off the chains. Modules are matched
# by the name that synthesis gave them (rcx_sync$weyburn_rcx.u_regs...).
set keep_modules {rcx_reset_sync rcx_sync}
if {[info exists ::env(SCAN_KEEP_MODULES)]} {
  set keep_modules $::env(SCAN_KEEP_MODULES)
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 941 "scan swap: no scan_en port net"
}
set scan_enable [$scan_enable_port getNet]

# SDC exceptions name the flops, and OpenSTA drops a deleted cell from
# them. They are written out here and read again once the new cells carry
# the old names.
set scratch /tmp
if {[info exists ::env(OBJECTS_DIR)] && [file isdirectory $::env(OBJECTS_DIR)]} {
  set scratch $::env(OBJECTS_DIR)
}
set constraints [file join $scratch [format "scan_swap_%d.sdc" [pid]]]
if {[llength [all_clocks]] > 0} {
  write_sdc -no_timestamp $constraints
}

proc swap_module_name {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return ""
  }
  return [lindex [split [$module getName] \$] 0]
}

# Flop whose QN drives a net through buffers and inverters only
proc swap_shift_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return ""
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [lindex $drivers 0]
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

# ----------------------------------------------------------------------------
# Shift followers
# ----------------------------------------------------------------------------
# A flop whose D is a buffered or inverted copy of another chain flop's QN,
# on the same clock net, shifts in scan exactly as in function. It stays a
# plain flop and is stitched right behind that leader. A leader keeps one
# such follower, and any further one is swapped.
set candidates [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} $master_name] && [swap_module_name $inst] ni $keep_modules} {
    dict set candidates [$inst getName] $inst
  }
}

set leader_of [dict create]
set led       [dict create]
foreach name [lsort -dictionary [dict keys $candidates]] {
  set inst   [dict get $candidates $name]
  set leader [swap_shift_source [[$inst findITerm D] getNet]]
  if {$leader eq "" || $leader eq $inst || ![dict exists $candidates [$leader getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne [[$leader findITerm CLK] getNet]} {
    continue
  }
  set leader_name [$leader getName]
  if {[dict exists $led $leader_name]} {
    continue
  }
  dict set leader_of $name $leader_name
  dict set led $leader_name 1
}

# A ring of followers has no scan flop to enter by, so one flop of each ring
# is swapped.
set rings 0
foreach name [lsort -dictionary [dict keys $leader_of]] {
  set visited [list $name]
  set current $name
  while {[dict exists $leader_of $current]} {
    set current [dict get $leader_of $current]
    if {$current eq $name} {
      dict unset leader_of $name
      incr rings
      break
    }
    if {$current in $visited} {
      break
    }
    lappend visited $current
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped   0
set followers 0
set saved     0.0
set kept      {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[string match SDFH* $master_name]} {
    continue
  }

  set module [$inst getModule]
  if {[swap_module_name $inst] in $keep_modules} {
    lappend kept "[$inst getName] $master_name"
    continue
  }
  if {[dict exists $leader_of [$inst getName]]} {
    set twin [$db findMaster [regsub {^DFFHQN} $master_name SDFH]]
    if {$twin ne "NULL"} {
      set saved [expr {$saved + ([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight]}]
    }
    incr followers
    continue
  }

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    utl::error FLW 942 "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 943 "scan swap: SDFHx${size}_ASAP7_75t_$vt is not loaded"
  }

  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets     {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  if {$module ne "NULL"} {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------
if {[file exists $constraints]} {
  if {$swapped > 0} {
    sta::clear_sta
    read_sdc $constraints
  }
  file delete $constraints
}

puts "scan swap: $swapped flops swapped to SDFH, [llength $kept] kept off the chains"
set dbu [$block getDbUnitsPerMicron]
puts [format "scan swap: %d flops kept plain behind the flop they follow, %.2f um2 saved, %d rings opened" \
  $followers [expr {$saved / ($dbu * $dbu)}] $rings]
foreach line $kept {
  puts "  kept $line"
}
