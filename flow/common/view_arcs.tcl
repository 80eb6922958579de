# ============================================================================
# view_arcs.tcl  Early output arcs and pin limits for timing views
# ============================================================================

# write_timing_model gives each clocked output one arc, built from the
# latest arrival, so a view alone would report every early arrival as late
# as the latest one. These procs measure the earliest arrival of each output
# and add a second arc with it, which sta takes for hold and the first for
# setup.

# ----------------------------------------------------------------------------
# Earliest against latest arrival
# ----------------------------------------------------------------------------
# Returns a dict of output name to {rise fall} offsets in ps, earliest minus
# latest. The model is written with nominal delays and without the outputs'
# loads, so the offsets are measured the same way. Both clocks rise at time
# zero, so an arrival counts from the launching edge.
proc early_output_offsets {} {
  unset_timing_derate
  set_load 0 [all_outputs]
  set offsets {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pair {}
    foreach edge {rise fall} {
      set arrival {}
      foreach side {max min} {
        set value ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          set time [expr {[$end data_arrival_time] * 1e12}]
          if {$value eq "" || ($side eq "max" && $time > $value)
              || ($side eq "min" && $time < $value)} {
            set value $time
          }
        }
        lappend arrival $value
      }
      lassign $arrival late early
      if {$late eq "" || $early eq ""} {
        set pair {}
        break
      }
      lappend pair [expr {$early - $late}]
    }
    if {$pair ne ""} {
      dict set offsets $name $pair
    }
  }
  return $offsets
}

# ----------------------------------------------------------------------------
# Liberty text edits
# ----------------------------------------------------------------------------
proc shifted_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    return $line
  }
  set shifted {}
  foreach number [split $numbers ,] {
    lappend shifted [format %.5f [expr {[string trim $number] + $offset}]]
  }
  return "$head[join $shifted ,]$tail"
}

# Copies each rising_edge or falling_edge group of an output named in
# offsets, with its cell_rise and cell_fall values moved by the offsets.
# sta ignores min_delay_arc and merges arcs that are equal in pins, type and
# conditions, so the copy also carries an sdf_cond of its own. sta then
# keeps both and takes the earlier for hold, the later for setup.
proc add_early_arcs {text offsets} {
  set lines  {}
  set pin    ""
  set group  {}
  set depth  0
  set added  0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    }
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth > 0} {
        continue
      }
      lappend lines {*}$group
      set edge_arc [regexp {timing_type : (rising|falling)_edge;} [join $group "\n"]]
      if {$edge_arc && [dict exists $offsets $pin]} {
        lassign [dict get $offsets $pin] rise fall
        set table ""
        foreach copy $group {
          if {[regexp {^(\s*)timing_type : } $copy -> indent]} {
            lappend lines $copy "${indent}min_delay_arc : true;" "${indent}sdf_cond : \"early\";"
            continue
          }
          if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $copy -> table]} {
          } elseif {$table eq "cell_rise"} {
            set copy [shifted_values $copy $rise]
          } elseif {$table eq "cell_fall"} {
            set copy [shifted_values $copy $fall]
          }
          lappend lines $copy
        }
        incr added
      }
      continue
    }
    lappend lines $line
  }
  return [list [join $lines "\n"] $added]
}

# Puts a limit after the direction line of every pin or bus with that
# direction whose name matches, for example max_transition on inputs.
proc add_pin_limit {text direction attribute value {match *} {skip {}}} {
  set lines {}
  set pin   ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)\s*\{} $line -> kind name]} {
      set pin $name
    }
    lappend lines $line
    if {[string match $match $pin] && $pin ni $skip
        && [regexp "^(\\s*)direction : $direction;" $line -> indent]} {
      lappend lines [format "%s%s : %.4f;" $indent $attribute $value]
    }
  }
  return [join $lines "\n"]
}

# Puts max_capacitance on every output pin: its own capacitance, which is
# the net inside the block, plus what may be added outside.
proc add_output_load_limit {text outside} {
  set own {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)\s*\{} $line -> kind name]} {
      set pin $name
    } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value]} {
      dict set own $pin $value
    }
  }
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)\s*\{} $line -> kind name]} {
      set pin $name
    }
    lappend lines $line
    if {[regexp {^(\s*)direction : output;} $line -> indent] && [dict exists $own $pin]} {
      lappend lines [format "%smax_capacitance : %.4f;" $indent [expr {[dict get $own $pin] + $outside}]]
    }
  }
  return [join $lines "\n"]
}
