# ============================================================================
# scan_place.tcl  Chains and spares after global placement
# ============================================================================

# The chains follow the placed flops. The spare cells come after the chains,
# so their flops stay off them, and the scan_out buffers and the spares
# need their supply pins joined afterwards.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] supply.tcl]
