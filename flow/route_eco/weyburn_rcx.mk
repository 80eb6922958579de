# ============================================================================
# weyburn_rcx.mk  Top-level routing ECO lists
# ============================================================================

# These lists are read by the routing ECO stage alone, which always runs
# again from the routed database, so a change here does not clear the
# earlier stages. Names are instance names without escapes.

# Cells whose M1 pin access the sign-off DRC faulted and the router did not.
# Each moves to the nearest free site and its nets are routed again.
TOP_ROUTE_ECO_CELLS =

# Cells sized up, as instance:master
TOP_ROUTE_ECO_RESIZE =

# Clock sinks moved onto a new leaf buffer, one comma-separated group each
TOP_ROUTE_ECO_CLOCK_LEAVES =

# A buffer beside every signal port that meets a cell other than a buffer
TOP_ROUTE_ECO_PORT_BUFFERS = 1
