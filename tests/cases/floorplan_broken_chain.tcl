# ============================================================================
# floorplan_broken_chain.tcl  Placed top with chain 7 cut at one flop
# ============================================================================

read_db $::env(PLACED_ODB)

# The flop whose SI is fed by chain 7's port net, or by the buffers behind it
set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[7\]"] getNet]
set cut   ""
for {set step 0} {$step < 20 && $cut eq ""} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set cut $iterm
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$cut eq ""} {
  puts "no flop found behind scan_in\[7\]"
  exit 1
}
puts "cut chain 7 at [[$cut getInst] getName]/SI"
$cut disconnect

write_db $::env(FAULT_ODB)
