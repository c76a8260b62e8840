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

# No gated register is held to a region. The FIFO entries stay beside the
# stream read side, east of the P block up to x + y = 3,700 um, where their
# read multiplexer is short; held to the middle band below the line, their
# read wires overflowed global routing (204% at the P block's south-east
# corner). The vector stages stay where the placer puts them, x 1,500 to
# 2,252 um and y 495 to 990 um, about (2,047, 748): held to a region east
# of G1, their adders packed to 70 to 84% of the area, global routing
# overflowed 736 tracks, and their routed paths missed setup by 0.86 ns at
# ss against +0.63 ns at global route. The phase unit's history and output
# banks stay where the placer puts them too: held to the P block's channel
# west of x = 1,450 um, they crowded the channel where the P memories' read
# data runs to its capture registers, and a routed read path of P2 took
# 6.2 ns through 15 buffers, 1.7 ns short at ss.
set placement_regions {}

# The new gates drive one level of leaf buffers of up to 45 registers, as
# a small free group does. Below the tree builder's levels, and with the
# registers spread, the FIFO groups came out at 4.7 to 5.3 ns at
# placement. A shared buffer at each tap, tried to keep the gate pins off
# the trunk, cost 0.45 ns and set the body target at 3.84 ns.
set leaf_gates      {u_stream_fifo.* u_phase_unit.*}
set gated_leaf_size 45

# Each FIFO entry's bits lie across the whole FIFO, since its read
# multiplexer is built bit by bit, so a gated FIFO leaf spans the FIFO
# and the p_block trunk net carries the entries' copies at p_mid. Both were
# 0.28 to 0.30 ns of slew at tt before the routed clock-slew mend, and
# 0.17 to 0.23 ns after its first round of splits.
set clock_slew_round_limit 4

# A balance pad that legalization put far from the gate it drives left
# 0.20 ns of slew on the gate's clock pin at tt, which no split mends. The
# routed clock-slew mend moves such a pad next to the gate.
set clock_slew_move_pads 1

# The new gates hang on a trunk inverter of their own beside the east one,
# on the east repeater's net, since with the gates and their copies on the
# east net (36 loads, 0.44 pF) every tap there came 0.12 ns later. The
# vector stages lie 120 to 360 um south of middle_6, and their gates there
# drove up to 0.42 pF of leaf wire (1.5 ns at ss), so they get a tap at
# the middle of the stages. The FIFO entries get one at the P block's south-east corner,
# nearer to them than middle_6.
if {[info exists clock_trunk]} {
  lappend clock_trunk      east_gates east_repeat 2000.0 760.0
  lappend trunk_inverters  east_gates
  lappend clock_taps       vector east_gates 2040.0 740.0
  lappend clock_taps       fifo   east_gates 2010.0 975.0
}
