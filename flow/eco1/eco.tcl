# ============================================================================
# eco.tcl  ECO 1 on the routed release 1.0 top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# Routing state
# ----------------------------------------------------------------------------
# Fillers come out before anything moves and go back in at the end. The
# incremental global route starts from the routed database as it is.
if {![info exists ::env(ECO_PLAN_ONLY)]} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# Released cells, their places and states, as they stand before any change
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
proc base_master {name} {
  if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name -> base]} {
    return $base
  }
  return $name
}

proc is_register_master {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]]
}

proc is_buffer_master {name} {
  return [regexp {^(BUF|HB)} [base_master $name]]
}

proc is_tie_master {name} {
  return [regexp {^TIE} $name]
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Register names match between the two netlists, while gate and net names
# do not. A net is named by what drives it: a port, a register pin, or a
# gate function over the signatures of its inputs, with buffers passed
# through and drive strength and Vt left out. Resizing and buffering by the
# flow therefore keep a released net's signature, and a net of the new
# netlist whose signature exists in the database is taken from there.
set intern [dict create]

proc intern_key {key} {
  global intern
  if {![dict exists $intern $key]} {
    dict set intern $key "#[dict size $intern]"
  }
  return [dict get $intern $key]
}

set old_signature [dict create]

proc old_net_signature {net} {
  global old_signature
  set name [$net getName]
  if {[dict exists $old_signature $name]} {
    return [dict get $old_signature $name]
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set signature "U:$name"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set signature "P:[$bterm getName]"
      }
    }
  } else {
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[is_register_master $master]} {
      set signature "R:[$inst getName]:[[$driver getMTerm] getName]"
    } elseif {[is_tie_master [$master getName]]} {
      set signature "T:[$inst getName]"
    } elseif {[is_buffer_master [$master getName]]} {
      set signature [old_net_signature [[$inst findITerm A] getNet]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs "[[$iterm getMTerm] getName]=[old_net_signature [$iterm getNet]]"
        }
      }
      set signature [intern_key "[base_master [$master getName]]([join [lsort $inputs] ,])"]
    }
  }
  dict set old_signature $name $signature
  return $signature
}

# Index of released nets by signature, with every buffered copy. A register
# signal is first taken from the register's own net, and moved to its
# nearest copy once the new cells have places.
set by_signature [dict create]
set copies       [dict create]
foreach net [$block getNets] {
  set sig [$net getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND" || $sig eq "CLOCK"} {
    continue
  }
  set signature [old_net_signature $net]
  dict lappend copies $signature $net
  if {![dict exists $by_signature $signature]} {
    dict set by_signature $signature $net
  }
  if {[regexp {^R:(.*):[A-Z]+$} $signature -> register]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $register} {
        dict set by_signature $signature $net
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  # A port is read through its input buffer, as every released load does.
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [is_buffer_master $master_name]} {
      set buffered [[[$iterm getInst] findITerm Y] getNet]
      dict set by_signature "P:[$bterm getName]" $buffered
    }
  }
}
puts "ECO signatures: [dict size $old_signature] released nets, [dict size $intern] gate functions"

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------
set new_cells   [dict create]
set new_driver  [dict create]
set leaf_of     [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name module_name pins
  dict set new_cells $name [list $master_name $module_name $pins]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "eco: master $master_name of $name is not loaded"
  }
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set new_driver $net [list $name $pin]
    }
  }
}
foreach leaf $eco_leaves {
  lassign $leaf net kind ref pin
  dict set leaf_of $net [list $kind $ref $pin]
}

set new_signature [dict create]

proc new_net_signature {net} {
  global new_signature new_driver new_cells leaf_of db
  if {[dict exists $new_signature $net]} {
    return [dict get $new_signature $net]
  }
  if {[dict exists $leaf_of $net]} {
    lassign [dict get $leaf_of $net] kind ref pin
    if {$kind eq "port"} {
      set signature "P:$ref"
    } else {
      set signature "R:$ref:$pin"
    }
  } elseif {[dict exists $new_driver $net]} {
    lassign [dict get $new_driver $net] name pin
    lassign [dict get $new_cells $name] master_name module_name pins
    set master [$db findMaster $master_name]
    if {[is_register_master $master]} {
      set signature "R:$name:$pin"
    } elseif {[is_tie_master $master_name]} {
      set signature "T:$name"
    } elseif {[is_buffer_master $master_name]} {
      set signature [new_net_signature [dict get $pins A]]
    } else {
      set inputs {}
      foreach {input input_net} $pins {
        if {[[$master findMTerm $input] getIoType] eq "INPUT"} {
          lappend inputs "$input=[new_net_signature $input_net]"
        }
      }
      set signature [intern_key "[base_master $master_name]([join [lsort $inputs] ,])"]
    }
  } else {
    utl::error FLW 962 "eco: net $net of the new netlist has no driver"
  }
  dict set new_signature $net $signature
  return $signature
}

# ----------------------------------------------------------------------------
# What the patch changes
# ----------------------------------------------------------------------------
# A target that the database lacks is new. One that it has is changed where
# the signature of an input differs, and only those pins are rewired.
set to_create [dict create]
set rewire    {}
set queue     {}
foreach name $eco_targets {
  lassign [dict get $new_cells $name] master_name module_name pins
  set master [$db findMaster $master_name]
  set inst   [$block findInst $name]
  if {$inst eq "NULL"} {
    dict set to_create $name 1
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        lappend queue $net
      }
    }
    continue
  }
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "INPUT" || $pin eq "CLK"} {
      continue
    }
    set old_net [[$inst findITerm $pin] getNet]
    if {[new_net_signature $net] ne [old_net_signature $old_net]} {
      lappend rewire [list $inst $pin $net]
      lappend queue $net
    }
  }
}

# Cones, cut where the database already has the signal
set clock_ports {clk_dsp pclk}
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $new_driver $net]} {
    set driver [lindex [dict get $new_driver $net] 0]
    if {[dict exists $to_create $driver]} {
      continue
    }
  }
  set signature [new_net_signature $net]
  if {[regexp {^P:(.*)$} $signature -> port] && $port in $clock_ports} {
    continue
  }
  if {[dict exists $by_signature $signature]} {
    continue
  }
  if {![dict exists $new_driver $net] || [dict exists $leaf_of $net]} {
    utl::error FLW 963 "eco: $net ($signature) has no counterpart in the database"
  }
  dict set to_create $driver 1
  lassign [dict get $new_cells $driver] master_name module_name pins
  set master [$db findMaster $master_name]
  foreach {pin input} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
      lappend queue $input
    }
  }
}
puts "ECO plan: [dict size $to_create] cells to add, [llength $rewire] register pins to rewire"
set by_module [dict create]
foreach name [dict keys $to_create] {
  lassign [dict get $new_cells $name] master_name module_name pins
  dict incr by_module [lindex [split $module_name \$] 0]
}
dict for {key count} $by_module {
  puts "  $count in $key"
}
foreach item $rewire {
  lassign $item inst pin net
  puts "  rewire [$inst getName]/$pin"
}

# ECO_PLAN_ONLY stops here, to see what a patch changes without a layout.
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
set module_parent [dict create]
foreach entry $eco_modules {
  lassign $entry module_name parent_name modinst_name
  dict set module_parent $module_name [list $parent_name $modinst_name]
}

proc find_module {module_name} {
  global block module_parent
  if {$module_name eq ""} {
    return [$block getTopModule]
  }
  set module [$block findModule $module_name]
  if {$module ne "NULL"} {
    return $module
  }
  lassign [dict get $module_parent $module_name] parent_name modinst_name
  set parent [find_module $parent_name]
  set module [odb::dbModule_create $block $module_name]
  odb::dbModInst_create $parent $module $modinst_name
  puts "  module $module_name under [$parent getName]"
  return $module
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
# New registers keep their names, because equivalence matches them by name.
# Flops outside rcx_sync take the scan flop, as the flow's scan swap does,
# and new gates take the gate that the tree builder gave the released ones.
set gate_master [[[$block findInst u_regs/u_response_clock_gate/u_icg] getMaster] getName]
set created     [dict create]
set serial      0
foreach name [lsort [dict keys $to_create]] {
  lassign [dict get $new_cells $name] master_name module_name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]
      && ![string match rcx_sync* $module_name]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  if {[string match ICG* $master_name]} {
    set master_name $gate_master
  }
  set master [$db findMaster $master_name]
  set cell_name $name
  if {[lsearch -exact $eco_targets $name] < 0} {
    set prefix [file dirname [string map {"\\/" "\x01"} $name]]
    set cell_name "eco1_[incr serial]"
    if {$prefix ne "."} {
      set cell_name "[string map {"\x01" "\\/"} $prefix]/$cell_name"
    }
  }
  set inst [odb::dbInst_create $block $master $cell_name 0 [find_module $module_name]]
  dict set created $name $inst
}

set net_map [dict create]
set touched [dict create]
set serial  0

proc eco_net {net} {
  global net_map new_driver created by_signature block serial
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {[dict exists $new_driver $net] && [dict exists $created [lindex [dict get $new_driver $net] 0]]} {
    set db_net [odb::dbNet_create $block "eco1_n[incr serial]"]
  } else {
    set db_net [dict get $by_signature [new_net_signature $net]]
  }
  dict set net_map $net $db_net
  return $db_net
}

proc touch {db_net} {
  global touched released_nets
  if {[dict exists $released_nets [$db_net getName]]} {
    dict set touched [$db_net getName] $db_net
  }
}

# Clock pins that the new netlist ties to a clock port wait for the tree.
set clock_sinks {}
dict for {name inst} $created {
  lassign [dict get $new_cells $name] master_name module_name pins
  foreach {pin net} $pins {
    set signature [new_net_signature $net]
    if {[regexp {^P:(.*)$} $signature -> port] && $port in $clock_ports} {
      lappend clock_sinks [list $inst $pin $port]
      continue
    }
    set db_net [eco_net $net]
    [$inst findITerm $pin] connect $db_net
    touch $db_net
  }
}

foreach item $rewire {
  lassign $item inst pin net
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  set old_nets([$inst getName]/$pin) [$iterm getNet]
  $iterm disconnect
  set db_net [eco_net $net]
  $iterm connect $db_net
  touch $db_net
}
puts "ECO cells added: [dict size $created], nets added: $serial"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Only the old cones of rewired pins are swept, one level at a time, and a
# gate goes only once nothing reads it.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set sweep   [array names old_nets]
set frontier {}
foreach key $sweep {
  lappend frontier $old_nets($key)
}
while {[llength $frontier] > 0} {
  set net      [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[net_has_loads $net]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [is_register_master [$driver getMaster]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      if {[$input getSigType] ne "POWER" && [$input getSigType] ne "GROUND"} {
        lappend frontier $input
        touch $input
      }
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO cells removed: [llength $removed]"
set listing [open $::env(RESULTS_DIR)/eco1_removed.txt w]
foreach name [lsort $removed] {
  puts $listing $name
}
close $listing

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the released cells that share a net
# with it. Port signals such as scan_en and the resets, and wide nets, say
# nothing about a place and are skipped. Ten rounds then move every new
# cell to the mean of all its neighbours, so chains of new cells settle
# between their released ends.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc anchor_net {net} {
  global copies
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  if {[llength [$net getITerms]] > 24} {
    return 0
  }
  set signature [old_net_signature $net]
  if {[string match P:* $signature]} {
    return 0
  }
  if {[dict exists $copies $signature] && [llength [dict get $copies $signature]] > 1} {
    return 0
  }
  return 1
}

set created_name [dict create]
dict for {name inst} $created {
  dict set created_name $inst $name
}

set neighbours [dict create]
set fixed      [dict create]
dict for {name inst} $created {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![anchor_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $created_name $other_inst]} {
        lappend others [dict get $created_name $other_inst]
      } elseif {[$other_inst isPlaced]} {
        lappend points [center $other_inst]
      }
    }
  }
  dict set fixed $name $points
  dict set neighbours $name $others
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set place [dict create]
dict for {name points} $fixed {
  if {[llength $points] > 0} {
    dict set place $name [mean $points]
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  set next [dict create]
  dict for {name points} $fixed {
    foreach other [dict get $neighbours $name] {
      if {[dict exists $place $other]} {
        lappend points [dict get $place $other]
      }
    }
    if {[llength $points] > 0} {
      dict set next $name [mean $points]
    }
  }
  set place $next
}

dict for {name inst} $created {
  if {![dict exists $place $name]} {
    utl::error FLW 964 "eco: no place for $name"
  }
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A signal with buffered copies comes from the copy whose driver is nearest.
set repicked 0
dict for {name inst} $created {
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $released_nets [$net getName]]} {
      continue
    }
    set signature [old_net_signature $net]
    if {![dict exists $copies $signature] || [llength [dict get $copies $signature]] < 2} {
      continue
    }
    set best     $net
    set best_far -1
    foreach copy [dict get $copies $signature] {
      foreach driver [$copy getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [center [$driver getInst]] driver_x driver_y
          set far [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best_far < 0 || $far < $best_far} {
            set best     $copy
            set best_far $far
          }
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr repicked
    }
  }
}
puts "ECO inputs moved to a nearer buffered copy: $repicked"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Released cells are locked, so only new cells move, and get their state
# back afterwards.
proc legalize {} {
  global block released
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus [dict get $released [$inst getName]]
    }
  }
}

if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize

set moved 0
dict for {name inst} $created {
  lassign [dict get $place $name] x y
  lassign [center $inst] cx cy
  set far [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
  if {$far > $moved} {
    set moved $far
  }
}
puts "ECO placement: largest move from the first place $moved um"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc sta_pin {iterm} {
  set cell [get_cells [[$iterm getInst] getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A clock net's root is the port that it reaches through buffers and
# inverters only, or "gated" when a clock gate lies on the way.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set base [base_master [[$inst getMaster] getName]]
      if {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
        return [clock_root [[$inst findITerm A] getNet]]
      }
      return gated
    }
  }
  return none
}

# Registers, gates and macros below a clock net
proc clock_subtree {net} {
  set cells {}
  if {$net eq "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set base   [base_master [$master getName]]
    if {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
      lappend cells {*}[clock_subtree [[$inst findITerm Y] getNet]]
    } elseif {[is_register_master $master]} {
      lappend cells $inst
      if {[string match ICG* $base]} {
        lappend cells {*}[clock_subtree [[$inst findITerm GCLK] getNet]]
      }
    }
  }
  return $cells
}

# Released slack of each register, worst over both corners and both modes
set base_slack [dict create]
foreach file $::env(ECO_SLACK_FILES) {
  set input [open $file r]
  foreach line [split [read $input] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line " "] name hold setup
    if {[dict exists $base_slack $name]} {
      lassign [dict get $base_slack $name] hold_before setup_before
      set hold  [expr {min($hold, $hold_before)}]
      set setup [expr {min($setup, $setup_before)}]
    }
    dict set base_slack $name [list $hold $setup]
  }
  close $input
}
if {[dict size $base_slack] == 0} {
  utl::error FLW 966 "eco: no released slack in $::env(ECO_SLACK_FILES)"
}

# A new sink on a released leaf net adds load and wire to it, which delays
# every released flop there by a few ps (E03: hold -4.0 ps at FF on a
# released scan hop). A leaf buffer of their own, driven from the net of the
# nearest released leaf buffer, kept the leaf nets but loaded the tree's
# first level and delayed all its registers by 4 ps (E07: a released scan
# hop from +8.3 to +4.6 ps at FF). The new buffer therefore goes beside a
# released leaf buffer whose parent net feeds only registers with released
# hold and setup slack to spare, as the released database's own timing
# gives them, so the tree keeps its depth and no released path that the
# extra load slows is short of its goal.
set spare_hold  15.0
set spare_setup 215.0

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    continue
  }
  set base [base_master [[$inst getMaster] getName]]
  if {![regexp {^(BUF|INV|CKINV)} $base] || [$inst findITerm A] eq "NULL"} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_registers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [is_register_master [[$iterm getInst] getMaster]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaf_buffers [list $inst $input [clock_root $input]]
  }
}

set parent_slack [dict create]
proc parent_slack {net} {
  global parent_slack base_slack
  set name [$net getName]
  if {![dict exists $parent_slack $name]} {
    set hold  1e9
    set setup 1e9
    foreach inst [clock_subtree $net] {
      if {[dict exists $base_slack [$inst getName]]} {
        lassign [dict get $base_slack [$inst getName]] cell_hold cell_setup
        set hold  [expr {min($hold, $cell_hold)}]
        set setup [expr {min($setup, $cell_setup)}]
      }
    }
    dict set parent_slack $name [list $hold $setup]
  }
  return [dict get $parent_slack $name]
}

foreach port $clock_ports {
  set sinks {}
  foreach sink $clock_sinks {
    lassign $sink inst pin sink_port
    if {$sink_port eq $port} {
      lappend sinks [list $inst $pin]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set points {}
  foreach sink $sinks {
    lappend points [center [lindex $sink 0]]
  }
  lassign [mean $points] x y

  set choices {}
  foreach entry $leaf_buffers {
    lassign $entry inst parent root
    if {$root ne $port} {
      continue
    }
    lassign [center $inst] buffer_x buffer_y
    set far [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    lappend choices [list $inst $parent $far {*}[parent_slack $parent]]
  }
  set nearest "NULL"
  foreach choice [lsort -integer -index 2 $choices] {
    lassign $choice inst parent far hold setup
    if {$hold >= $spare_hold && $setup >= $spare_setup} {
      set nearest $inst
      break
    }
    puts [format "  clock %s: %s on %s passed over, %.1f um away, released hold %.2f ps, setup %.2f ps" \
      $port [$inst getName] [$parent getName] [expr {$far / 1000.0}] $hold $setup]
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 965 "eco: no leaf buffer of $port with released slack to spare"
  }

  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "eco1_clkbuf_$port"]
  set leaf   [odb::dbNet_create $block "eco1_clknet_$port"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  lassign [$nearest getLocation] buffer_x buffer_y
  $buffer setLocation [expr {$buffer_x + [[$nearest getMaster] getWidth]}] $buffer_y
  $buffer setOrient [$nearest getOrient]
  $buffer setPlacementStatus PLACED
  dict set created "eco1_clkbuf_$port" $buffer
  touch $parent
  foreach sink $sinks {
    lassign $sink inst pin
    [$inst findITerm $pin] connect $leaf
  }
  lassign [parent_slack $parent] hold setup
  lassign [center $nearest] buffer_x buffer_y
  puts [format "  clock %d sinks of %s on eco1_clkbuf_%s, beside %s on %s, %.1f um from the sinks, released hold %.2f ps, setup %.2f ps" \
    [llength $sinks] $port $port [$nearest getName] [$parent getName] \
    [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / 1000.0}] $hold $setup]
}
legalize

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new scan flops of each clock go into one released chain link of that
# clock, between the two flops nearest to them, in nearest-neighbour order.
# Scan enable comes from the flop that follows the link.
proc chain_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[is_buffer_master [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        return [chain_source [[$inst findITerm A] getNet]]
      }
    }
  }
  return "NULL"
}

# The clock port of a flop, through gates too
set source_of [dict create]
proc clock_source {net} {
  global source_of
  set name [$net getName]
  if {[dict exists $source_of $name]} {
    return [dict get $source_of $name]
  }
  set source none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set base [base_master [[$inst getMaster] getName]]
      if {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      } elseif {[string match ICG* $base]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      }
    }
  }
  dict set source_of $name $source
  return $source
}

set scan_groups [dict create]
dict for {name inst} $created {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend scan_groups [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}

dict for {root flops} $scan_groups {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]

  # nearest released link of this clock
  set best "NULL"
  set best_far 0
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $root} {
      continue
    }
    set source [chain_source [[$inst findITerm SI] getNet]]
    if {$source eq "NULL"} {
      continue
    }
    lassign [center $inst] cx cy
    set far [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 966 "eco: no chain link of $root"
  }

  set link_in  [$best findITerm SI]
  set feed     [$link_in getNet]
  set enable   [[$best findITerm SE] getNet]
  lassign [center [chain_source $feed]] px py
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set next_index 0
    set next_far -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [center [lindex $left $i]] cx cy
      set far [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$next_far < 0 || $far < $next_far} {
        set next_index $i
        set next_far $far
      }
    }
    set next [lindex $left $next_index]
    lappend order $next
    set left [lreplace $left $next_index $next_index]
    lassign [center $next] px py
  }

  touch $feed
  $link_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect $enable
    set feed [[$inst findITerm QN] getNet]
  }
  $link_in connect $feed
  touch $enable
  puts "  scan: [llength $order] $root flops before [$best getName]"
}

# ----------------------------------------------------------------------------
# Hold and slew on new paths
# ----------------------------------------------------------------------------
# Released nets are marked dont_touch, so repair works on the new nets
# only. Each new endpoint that hangs on a released net first gets a buffer
# of its own on that branch, so that its hold can be repaired there.
# New paths are repaired to twice the flow's hold margin, because they are
# timed on estimated wires.
set hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
set hold_buffer HB1xp67_ASAP7_75t_L

# The constraints are read once the new cells exist, because the crossing
# bounds find their registers by name, with the built tree, because the
# port budgets count from the mean register arrival, and only after the new
# clock branches, because a timer started before them kept the old clock
# network and read a new scan hop at FF 21 ps more hopeful than a fresh
# session of the same database (E05, E06: -3.4 ps at sign-off).
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan enable is a constant in both modes and needs no branch of its own.
set endpoints {}
dict for {name inst} $created {
  if {[is_register_master [$inst getMaster]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE} && [$iterm getNet] ne "NULL"} {
        lappend endpoints $iterm
      }
    }
  }
}
foreach item $rewire {
  lassign $item inst pin net
  lappend endpoints [$inst findITerm $pin]
}

set branch 0
foreach iterm $endpoints {
  set net [$iterm getNet]
  if {![dict exists $released_nets [$net getName]]} {
    continue
  }
  set pin [sta_pin $iterm]
  lassign [center [$iterm getInst]] x y
  insert_buffer -buffer_cell $hold_buffer -net [get_nets [$net getName]] -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name "eco1_hold[incr branch]" -net_name "eco1_hold_n$branch"
  touch $net
}
puts "ECO branch buffers on released nets: $branch"

foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
puts "ECO repair cells: [expr {[llength [$block getInsts]] - $before}]"
legalize

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. The global route is
# reported before detailed routing, so a congested patch stops here.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]]} {
    incr rerouted
  }
}
puts "ECO nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
estimate_parasitics -global_routing

# Hold again with global-route parasitics, as the flow's own route stage
# does, and the cells it adds are placed and routed in a second round.
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
puts "ECO hold cells at global route: [expr {[llength [$block getInsts]] - $before}]"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_repair.rpt
estimate_parasitics -global_routing
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# New endpoints, and released endpoints on nets whose pins changed
proc endpoint_slacks {iterms} {
  set rows {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    lappend rows [list [get_full_name $pin] $setup $hold]
  }
  return $rows
}
set checked {}
dict for {name inst} $created {
  if {[is_register_master [$inst getMaster]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend checked $iterm
      }
    }
  }
}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_master [[$iterm getInst] getMaster]]
        && [[$iterm getMTerm] getName] ni {CLK} && [$net getSigType] ne "CLOCK"} {
      lappend checked $iterm
    }
  }
}
foreach item $rewire {
  lappend checked [[lindex $item 0] findITerm [lindex $item 1]]
}
set rows [endpoint_slacks $checked]
puts "ECO endpoints checked: [llength $rows]"
foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
  puts [format "  hold  %-60s %9.2f" [lindex $row 0] [lindex $row 2]]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
  puts [format "  setup %-60s %9.2f" [lindex $row 0] [lindex $row 1]]
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The global route is kept, and detailed routing starts from it in a session
# of its own (flow/eco1/route.tcl).
write_db $::env(RESULTS_DIR)/eco1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco1_grt.sdc
