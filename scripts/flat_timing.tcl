# ============================================================================
# flat_timing.tcl  Flat timing and clock arrival over both levels
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode   [setting FLAT_MODE   func]
set corner [setting FLAT_CORNER slow]
set out    [setting FLAT_OUT    build/flat_timing/${mode}_$corner]
file mkdir $out

set failures 0

proc verdict {passed item detail} {
  if {$passed} {
    set word PASS
  } else {
    set word FAIL
    incr ::failures
  }
  puts "$word $item $::mode $::corner $detail"
}

proc figure {name value} {
  puts "FIGURE $name $::mode $::corner $value"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# A missing input ends the run at once.
proc input_file {path} {
  if {![file readable $path]} {
    verdict 0 input "$path not found"
    exit 2
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
  verdict 0 input "FLOW_HOME is not set"
  exit 2
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for LVT, RVT and SLVT
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  verdict 0 input "unknown corner $corner"
  exit 2
}
set process [dict get $processes $corner]
set families {
  AO     211120 .lib.gz
  INVBUF 220122 .lib.gz
  OA     211120 .lib.gz
  SEQ    220123 .lib
  SIMPLE 211120 .lib.gz
}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp suffix} $families {
    read_liberty [input_file $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$stamp$suffix]
  }
}

# The SRAM has a typical view only, so it stands in at both corners.
read_liberty [input_file $lib_dir/fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set top_results  [setting TOP_RESULTS build/weyburn_rcx/results/asap7/weyburn_rcx/base]
set port_results build/rcx_port/results/asap7/rcx_port/base
set top_netlist  [input_file [setting FLAT_TOP_NETLIST  $top_results/6_final.v]]
set port_netlist [input_file [setting FLAT_PORT_NETLIST $port_results/6_final.v]]
set port_spef    [input_file [setting FLAT_PORT_SPEF    $port_results/6_final.spef]]
set top_spef     [setting FLAT_TOP_SPEF $top_results/6_final.spef]

read_verilog $port_netlist
read_verilog $top_netlist
link_design weyburn_rcx

# The top SPEF must be read first. Read after the partition's, it replaces
# the partition's share of every net that crosses a partition pin. Without
# it the run goes on to give its figures, and the annotation check fails.
if {[file readable $top_spef]} {
  read_spef $top_spef
} else {
  verdict 0 input "$top_spef not found, top nets stay unannotated"
}
foreach partition {u_port0 u_port1} {
  read_spef -path $partition $port_spef
}

# Annotation check
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts -nonewline $report $annotation
close $report

# Drivers without a load (unused inputs, the outputs of CTS dummy loads)
# have no parasitics to read, so they are listed apart and do not count.
set section     ""
set unannotated {}
set partial     {}
set unloaded    {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set net ""
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
    set net    [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [$driver net]
    }
  }
  set terminals 0
  if {$net ne "" && $net ne "NULL"} {
    set pins      [get_pins -quiet -of_objects $net]
    set ports     [get_ports -quiet -of_objects $net]
    set terminals [expr {[llength $pins] + [llength $ports]}]
  }
  if {$driver ne "" && $terminals < 2} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
if {![string match "Found * unannotated drivers*Found * partially unannotated drivers*" $annotation]} {
  verdict 0 annotation "unreadable report_parasitic_annotation output"
  exit 2
}

set listing [open $out/unannotated.rpt w]
foreach {title names} [list "Unannotated" $unannotated "Partially unannotated" $partial "Unloaded" $unloaded] {
  puts $listing "$title drivers: [llength $names]"
  foreach name $names {
    puts $listing "  $name"
  }
}
close $listing

figure unannotated_drivers [llength $unannotated]
figure partially_unannotated_drivers [llength $partial]
figure unloaded_drivers [llength $unloaded]
verdict [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] annotation \
  "[llength $unannotated] unannotated and [llength $partial] partially unannotated drivers"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC sets its port delays against the mean register arrival of the
# built tree, which needs the parasitics read first.
set ::clock_tree_built 1
read_sdc [input_file [setting FLAT_SDC [setting CONSTRAINTS_DIR constraints]/weyburn_rcx.$mode.sdc]]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a gate whose SE pin is held at 1, so
# in mode shift nearly every register would go unclocked. The test controls
# are freed instead, which times the shift and the capture paths together at
# the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Port paths are judged by the top level's sign-off, whose port delays count
# from the mean arrival of the top's registers alone. Flat, that mean also
# takes in the partitions' registers and the budgets move, so only paths
# between registers and macros are held here.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_dsp pclk}} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    verdict 0 $check "no constrained path"
    continue
  }
  set violators [sta::endpoint_violation_count $side]
  figure flat_${check}_wns_ps [ps $worst]
  figure flat_${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure flat_${check}_violators $violators
  verdict [expr {$worst >= 0}] $check "[ps $worst] ps worst, $violators violating endpoints"
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
# The limits can be tightened, never loosened, which the self-test uses.
set insertion_limit [expr {min(350, [setting FLAT_INSERTION_LIMIT_PS 350])}]
set skew_limit      [expr {min(80,  [setting FLAT_SKEW_LIMIT_PS      80])}]

# A register that no clock reaches has no insertion to measure.
set arrivals [::clock_arrival::latencies]
set clocked 0
dict for {clock pins} $arrivals {
  incr clocked [dict size $pins]
}
# Spare flops have their clock on a tie cell until a fix uses them, so they
# are counted apart.
set spare_pins [llength [get_pins -quiet -hierarchical spare_*/CLK]]
set unclocked [expr {[llength [all_registers -clock_pins]] - $clocked - $spare_pins}]
figure unclocked_register_pins $unclocked
verdict [expr {$unclocked == 0}] clocking "$unclocked register clock pins without a clock arrival, $spare_pins spare flops apart"
if {![dict exists $arrivals clk_dsp]} {
  verdict 0 insertion "clk_dsp reaches no register"
  exit 2
}

# Register clock pins of both levels. The SRAM clock pins are listed apart
# and are not held to the limits, which the specification sets for registers.
set groups {top {} u_port0 {} u_port1 {} sram {}}
set listing [open $out/clock_arrival.rpt w]
dict for {pin corners} [dict get $arrivals clk_dsp] {
  if {[dict size $corners] != 1} {
    verdict 0 insertion "[get_full_name $pin] has [dict size $corners] corners"
    exit 2
  }
  set arrival [ps [lindex [dict values $corners] 0]]
  set name [get_full_name $pin]
  if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] eq "fakeram_256x64"} {
    set group sram
  } elseif {[regexp {^(u_port[01])/} $name -> partition]} {
    set group $partition
  } else {
    set group top
  }
  dict lappend groups $group $arrival
  puts $listing [format "%-8s %8.1f  %s" $group $arrival $name]
}
close $listing

set registers {}
foreach group {top u_port0 u_port1 sram} {
  set values [dict get $groups $group]
  if {![llength $values]} {
    verdict 0 insertion "no clk_dsp register clock pin in $group"
    continue
  }
  if {$group ne "sram"} {
    lappend registers {*}$values
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure clock_pins_$group [llength $values]
  figure insertion_${group}_mean_ps [format %.1f $mean]
  figure insertion_${group}_min_ps [tcl::mathfunc::min {*}$values]
  figure insertion_${group}_max_ps [tcl::mathfunc::max {*}$values]
}

if {[llength $registers]} {
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest   [tcl::mathfunc::max {*}$registers]
  set skew     [format %.1f [expr {$latest - $earliest}]]
  figure insertion_all_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  figure insertion_all_min_ps $earliest
  figure insertion_all_max_ps $latest
  figure skew_ps $skew
  verdict [expr {$latest <= $insertion_limit}] insertion "$latest ps (at most $insertion_limit)"
  verdict [expr {$skew <= $skew_limit}] skew "$skew ps (at most $skew_limit)"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL flat_timing $mode $corner: $failures failed"
  exit 1
}
puts "PASS flat_timing $mode $corner"
exit 0
