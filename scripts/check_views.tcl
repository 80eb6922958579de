# ============================================================================
# check_views.tcl  Liberty view against flat timing at the ports
# ============================================================================

proc view_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set side      [view_setting VIEW_SIDE   flat]
set corner    [view_setting VIEW_CORNER slow]
set out       [view_setting VIEW_OUT    build/check_views]

# A view's delay tables are read between their points, which moves a figure
# by a few ps. 5 ps is about 0.5% of the clk_dsp period.
set tolerance [view_setting VIEW_TOLERANCE_PS 5.0]
set flat_table $out/flat_$corner.txt
file mkdir $out

proc cannot_run {detail} {
  puts "FAIL check_views $::corner: $detail"
  exit 2
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Each figure counts from the clock edge at the clock port, so both sides
# give the same numbers for the same block. For an input, setup is how long
# before the capturing edge a change must arrive at the port and hold how
# long after the launching edge it must stay. For an output, late and early
# are the latest and earliest arrival at the port.
proc port_figures {port} {
  set name [get_full_name $port]
  set figures {}
  foreach {kind side} {setup max hold min late max early min} {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input != ($kind in {setup hold})} {
      continue
    }
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      if {![$end is_check] && ![$end is_output_delay]} {
        continue
      }
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set path  [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      switch $kind {
        setup { set value [expr {[get_property $clock period] * 1e-12 - ([$end data_required_time] - $delay)}] }
        hold  { set value [expr {[$end data_required_time] - $delay}] }
        late  -
        early { set value [$end data_arrival_time] }
      }
      set key [list $name $kind [get_full_name $clock]]
      if {![dict exists $figures $key]
          || ($kind ne "early" && $value > [dict get $figures $key])
          || ($kind eq "early" && $value < [dict get $figures $key])} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc data_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni {clk_dsp pclk}} {
      lappend ports $port
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Flat side
# ----------------------------------------------------------------------------
# flat_timing.tcl loads both levels, reads the functional SDC without its
# boundary driver, as the views were written, and times the registers. Its
# exit becomes an error here, so that the linked design stays for the ports.
if {$side eq "flat"} {
  set ::weyburn_rcx_views 1
  set ::env(FLAT_MODE)   func
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_OUT)    $out/flat_timing_$corner
  rename exit flat_exit
  proc exit {{status 0}} {
    return -code error -errorcode [list FLAT_TIMING $status] "flat_timing.tcl ended with status $status"
  }
  catch {source scripts/flat_timing.tcl} message options
  rename exit {}
  rename flat_exit exit
  lassign [dict get $options -errorcode] kind status
  if {$kind ne "FLAT_TIMING" || $status ni {0 1}} {
    cannot_run "flat timing did not load the design: $message"
  }

  # flat_timing.tcl cuts every port path (data_inputs is its list of inputs
  # other than the clocks), and those paths are what this check is about.
  # The views hold nominal delays, because write_timing_model leaves out the
  # SDC's derates and clock uncertainty, so both are taken out here as well.
  unset_path_exceptions -from $data_inputs
  unset_path_exceptions -to [all_outputs]
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  set table [open $flat_table w]
  foreach clock [all_clocks] {
    puts $table [list CLOCK [get_full_name $clock] [get_property $clock period]]
  }
  foreach port [data_ports] {
    if {[get_property $port direction] eq "output"} {
      puts $table [list LOAD [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    }
    dict for {key value} [port_figures $port] {
      puts $table [list PORT {*}$key [ps $value]]
    }
  }
  close $table
  puts "check_views $corner: flat figures in $flat_table"
  exit 0
}

# ----------------------------------------------------------------------------
# View side
# ----------------------------------------------------------------------------
set view    [view_setting VIEW_LIBERTY ""]
set netlist [view_setting VIEW_NETLIST [view_setting TOP_RESULTS build/weyburn_rcx/results/asap7/weyburn_rcx/base]/6_final.v]
foreach path [list $view $netlist $flat_table] {
  if {![file readable $path]} {
    cannot_run "$path not found"
  }
}
if {[catch {read_liberty $view} message]} {
  cannot_run "$view unreadable: $message"
}

# A Liberty cell cannot be the top, so a wrapper with the block's ports
# holds one instance of the view.
set handle [open $netlist]
set header [lindex [split [read $handle] ";"] 0]
seek $handle 0
set declarations {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  }
}
close $handle
if {![regexp {^\s*module\s+weyburn_rcx\s*\(} $header] || ![llength $declarations]} {
  cannot_run "no weyburn_rcx ports in $netlist"
}
set wrapper $out/view_$corner.v
set handle [open $wrapper w]
set names [lmap declaration $declarations {lindex $declaration 2}]
puts $handle "module weyburn_rcx_view ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  $direction $range $name;"
}
puts $handle "  weyburn_rcx u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
if {[catch {link_design weyburn_rcx_view} message]} {
  cannot_run "the view does not link: $message"
}

# The flat clocks and loads, and every port at the edge of its own clock
set expected {}
set handle [open $flat_table]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    CLOCK { create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]] }
    LOAD  { set_load [lindex $line 2] [get_ports [lindex $line 1]] }
    PORT  { dict set expected [lrange $line 1 3] [lindex $line 4] }
  }
}
close $handle
if {![dict size $expected]} {
  cannot_run "no port figures in $flat_table"
}
set_propagated_clock [all_clocks]
dict for {key value} $expected {
  lassign $key name kind clock
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $name]
  }
}

set found {}
foreach port [data_ports] {
  dict for {key value} [port_figures $port] {
    dict set found $key [ps $value]
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set listing [open $out/compare_$corner.txt w]
puts $listing [format "%-22s %-6s %-8s %9s %9s %10s  %s" port figure clock flat view difference verdict]
set failed 0
set by_kind {}
set worst 0.0
dict for {key flat} $expected {
  lassign $key name kind clock
  if {![dict exists $found $key]} {
    puts $listing [format "%-22s %-6s %-8s %9.1f %9s %10s  %s" $name $kind $clock $flat missing - FAIL]
    puts "FAIL check_views $corner: $name has no $kind figure against $clock in the view"
    dict incr by_kind $kind
    incr failed
    continue
  }
  set difference [expr {[dict get $found $key] - $flat}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
  puts $listing [format "%-22s %-6s %-8s %9.1f %9.1f %10.1f  %s" $name $kind $clock $flat [dict get $found $key] $difference $verdict]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {$verdict eq "FAIL"} {
    dict incr by_kind $kind
    if {$failed < 10} {
      puts [format "FAIL check_views %s: %s %s %s ps in the view, %s ps flat" $corner $name $kind [dict get $found $key] $flat]
    }
    incr failed
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    puts $listing [format "%-22s %-6s %-8s %9s %9.1f %10s  %s" {*}$key - $value - "view only"]
  }
}
close $listing

set compared [dict size $expected]
puts [format "FIGURE view_difference_max_ps %s %.1f" $corner $worst]
if {$failed} {
  set kinds [join [lmap {kind count} $by_kind {format "%s %d" $kind $count}] ", "]
  puts "FAIL check_views $corner: $failed of $compared port figures differ by more than $tolerance ps ($kinds), listing in $out/compare_$corner.txt"
  exit 1
}
puts "PASS check_views $corner: $compared port figures within $tolerance ps, largest [format %.1f $worst] ps ([join $worst_key])"
exit 0
