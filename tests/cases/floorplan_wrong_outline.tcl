# ============================================================================
# floorplan_wrong_outline.tcl  Placed top on the outline of run T08
# ============================================================================

# The die and core of the first full pass, 259.20 x 129.60 um, which put the
# starting utilization at 50.9% on the present basis.
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(259.20 * $dbu)}] [expr {round(129.60 * $dbu)}]]
$block setCoreArea [odb::new_Rect [expr {round(1.08 * $dbu)}] [expr {round(1.08 * $dbu)}] \
  [expr {round(258.12 * $dbu)}] [expr {round(128.52 * $dbu)}]]
puts "outline set to 259.20 x 129.60 um"

write_db $::env(FAULT_ODB)
