# ============================================================================
# measure.tcl  Standard-cell power of one activity dump
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Pairs of instance path and SPEF file, with - as the path of the top
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics
# A driver without a load (an unused input, a CTS dummy load or a spare
# cell's output) has no net in the SPEF, so it is counted apart, as in the
# flat timing script.
set report $::env(POWER_REPORT)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report/parasitics.txt w]
puts -nonewline $handle $annotation
close $handle

set parasitics_missing -1
set parasitics_unloaded 0
if {[regexp {Found \d+ unannotated drivers} $annotation]} {
  set parasitics_missing 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$section eq "unannotated"} {
      set net ""
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
          set net [$driver net]
        }
      }
      set terminals 0
      if {$net ne "" && $net ne "NULL"} {
        set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$terminals < 2} {
        incr parasitics_unloaded
        continue
      }
    }
    incr parasitics_missing
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# A gated or held clock pin differs from the SDC period by design, and
# OpenSTA warns once for each such pin.
suppress_msg 1452 1453

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

report_activity_annotation -report_annotated > $report/annotated.txt

set annotated [dict create]
set handle [open $report/annotated.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*vcd\s+(\S+)$} $line -> pin]} {
    dict set annotated $pin 1
  }
}
close $handle

# A net counts as annotated when its driver is, whether a cell output or a
# top-level input.
set nets 0
set nets_annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
    continue
  }
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    continue
  }
  incr nets
  if {[dict exists $annotated [get_full_name $pin]]} {
    incr nets_annotated
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  incr nets
  if {[dict exists $annotated [get_full_name $port]]} {
    incr nets_annotated
  }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAMs are the only instances of fakeram_256x64, and their power is
# taken off the total by instance.
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total_w [lindex $design 3]
set macro_group_w [lindex $design 19]

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set sram_w 0.0
foreach sram $srams {
  set sram_w [expr {$sram_w + [lindex [sta::instance_power $sram $scene] 3]}]
}

# Split by level, in watts: internal, switching, leakage and total
set split [open $report/levels.txt w]
puts $split "LEVEL design [lrange $design 0 3]"
foreach partition {u_port0 u_port1} {
  puts $split "LEVEL $partition [sta::instance_power [get_cells $partition] $scene]"
}
set sram_split {0.0 0.0 0.0 0.0}
foreach sram $srams {
  set sram_split [lmap sum $sram_split part [sta::instance_power $sram $scene] {expr {$sum + $part}}]
}
puts $split "LEVEL sram $sram_split"
close $split

report_power > $report/power.txt
report_power -instances $srams >> $report/power.txt
report_power -instances [get_cells {u_port0 u_port1}] >> $report/power.txt

puts [format "POWER total_w %.6e sram_w %.6e macro_group_w %.6e srams %d nets %d nets_annotated %d parasitics_missing %d parasitics_unloaded %d" \
        $total_w $sram_w $macro_group_w [llength $srams] $nets $nets_annotated $parasitics_missing $parasitics_unloaded]
