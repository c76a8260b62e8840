# ============================================================================
# rev2_settings.tcl
# Revision 2.0 settings over the release ones
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline of release 1.0 stays, whatever area the gated netlist has
#   width     height (um)
set fixed_core_size {3059.92 2040.0}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gated leaf adds 0.45 to 0.7 ns at ss, so no gate may sit at a tap
# beyond this line (x + y in um), and gated registers further out hang on
# the nearest tap within it
set gate_reach_limit 3000.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every wire and via keeps its layer's minimum spacing from the die edge
set edge_clearance 1
