# ============================================================================
# floorplan_broken_run.tcl  Placed level with a shift run cut midway
# ============================================================================

read_db $::env(PLACED_ODB)

# Flop whose QN drives a net through buffers and inverters only
proc shift_source {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFH)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Plain flops and the plain flop each one follows
set block  [ord::get_db_block]
set leader [dict create]
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  set source [shift_source [[$inst findITerm D] getNet]]
  if {$source ne "" && $source ne $inst && [string match DFF* [[$source getMaster] getName]]} {
    dict set leader [$inst getName] $source
  }
}

# A follower with a plain flop ahead of it and one behind it
set leads [dict create]
foreach inst [dict values $leader] {
  dict set leads [$inst getName] 1
}
set cut ""
foreach name [lsort -dictionary [dict keys $leader]] {
  if {[dict exists $leader [[dict get $leader $name] getName]] && [dict exists $leads $name]} {
    set cut [$block findInst $name]
    break
  }
}
if {$cut eq ""} {
  puts "no run of three plain flops found"
  exit 1
}
puts "cut run at [$cut getName]/D, behind [[dict get $leader [$cut getName]] getName]"
[$cut findITerm D] disconnect

write_db $::env(FAULT_ODB)
