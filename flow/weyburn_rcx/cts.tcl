# ============================================================================
# cts.tcl  weyburn_rcx gates sized, macro clock pins held back
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# ICGx1 drives a long gated net with a slow edge, as in the partition, so
# every gate takes ICGx5, which loads its clock input alike, in SLVT like
# the tree.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "weyburn_rcx clock gates sized to ICGx5: $gates"

# ----------------------------------------------------------------------------
# Clock pins kept out of the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers, and it feeds clock gates from the centroid of their
# sinks, which for a port gate lies inside the partitions. The SRAM clock
# pins and the two port gates are therefore taken off the root net here, and
# post_cts.tcl hangs them on the finished tree.
#
# The two DAC gates are held back as well. Their registers line the east
# edge, 370 um of wire from the clock pin, and the tree builder brought every
# other register of the top to their latency. post_cts.tcl gives them a
# branch of their own through the channel between the partitions.
set clock_net [[$block findBTerm clk_dsp] getNet]
set ::rcx_held_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" ||
      ([regexp {^u_(port|dac)[01]_clock_gate/} [$inst getName]] && [string match ICG* $master])} {
    lappend ::rcx_held_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::rcx_held_clock_pins] != 12} {
  utl::error FLW 930 "expected 8 SRAM, 2 port gate and 2 DAC gate clock pins, found [llength $::rcx_held_clock_pins]"
}

detailed_placement
