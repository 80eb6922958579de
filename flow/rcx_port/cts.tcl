# ============================================================================
# cts.tcl  rcx_port clock gates sized before the tree
# ============================================================================

# The RTL instantiates ICGx1, which takes about 150 ps at SS to drive the
# wire from the clock pin to its slot mixer. ICGx5 loads the clock pin
# alike and drives that wire in about 50 ps, and SLVT like the tree below.
set block       [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "rcx_port clock gates sized to ICGx5: $gates"

detailed_placement
