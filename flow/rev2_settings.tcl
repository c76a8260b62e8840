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

# ----------------------------------------------------------------------------
# Gated registers
# ----------------------------------------------------------------------------

# The vector stages and the phase unit's history and output banks are held
# to regions below x + y = 3,000 um, as steps of 100 um, beside the taps
# that serve them. The FIFO entries stay beside the stream read side, east
# of the P block up to x + y = 3,700 um, where their read multiplexer is
# short. Held to the middle band below the line, the entries' read wires
# overflowed global routing (204% at the P block's south-east corner).
#   region        registers                                 boxes (um)
set placement_regions {
  vector_stages {u_phase_unit.u_vector.*}                 {{1650.0 430.0 2250.0 740.0} {2250.0 430.0 2350.0 650.0}}
  phase_banks   {u_phase_unit.out_* u_phase_unit.history*} {{1100.0 1420.0 1450.0 1512.0}}
}

# The new gates drive one level of leaf buffers of up to 45 registers, as
# a small free group does. Below the tree builder's levels, and with the
# registers spread, the FIFO groups came out at 4.7 to 5.3 ns at
# placement. A shared buffer at each tap, tried to keep the gate pins off
# the trunk, cost 0.45 ns and set the body target at 3.84 ns.
set leaf_gates      {u_stream_fifo.* u_phase_unit.*}
set gated_leaf_size 45

# The new gates hang on a trunk inverter of their own beside the east one,
# on the east repeater's net, since with the gates and their copies on the
# east net (36 loads, 0.44 pF) every tap there came 0.12 ns later. The
# vector stages lie 120 to 360 um south of middle_6, and their gates there
# drove up to 0.42 pF of leaf wire (1.5 ns at ss), so they get a tap amid
# the stages. The FIFO entries get one at the P block's south-east corner,
# nearer to them than middle_6.
if {[info exists clock_trunk]} {
  lappend clock_trunk      east_gates east_repeat 2000.0 760.0
  lappend trunk_inverters  east_gates
  lappend clock_taps       vector east_gates 1975.0 590.0
  lappend clock_taps       fifo   east_gates 2010.0 975.0
}
