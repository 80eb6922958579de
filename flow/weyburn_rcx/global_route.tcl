# ============================================================================
# global_route.tcl  Wider legalization window for repair buffers
# ============================================================================

# Scan hops from the crossbar strip to the DAC strip run over u_port0 or
# u_port1, and repair after global routing buffers them where the route
# runs. A partition is 206 rows tall, so a buffer dropped over its middle
# lies more than the detailed placer's stock 100 rows from any free row,
# and placement fails (DPL-0036). The flow's own call is widened here to
# the whole die (3,000 by 400 um), so that such a buffer moves to the
# nearest free row in the channel or a strip.
rename detailed_placement rcx_stock_detailed_placement

proc detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {3000 400}
  }
  rcx_stock_detailed_placement {*}$args
}
