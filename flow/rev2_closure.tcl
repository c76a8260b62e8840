# ============================================================================
# rev2_closure.tcl
# Revision 2.0 closure settings over the 2.0 ones
# ============================================================================

# ----------------------------------------------------------------------------
# Clock source
# ----------------------------------------------------------------------------

# The clock source (mux gates, mux output buffers and leg clock buffers)
# sits where revision 1.2 has it, by the clock pins. Left to placement in
# R17, the hr leg's gate lay 100 um east of the pins, behind 118 um of
# clk_hr wire and 57 um to the output gate, and the port registers' latency
# rose from 1.407 to 1.546 ns in mode hr.
#   cell                          x (um)  y (um)  orientation
set clock_source_places {
  u_clock_mux.u_output            17.02   19.04   FS
  u_clock_mux.u_hr_leg.u_gate     25.30   21.76   FN
  u_clock_mux.u_lr_leg.u_gate     12.88   19.04   FS
  u_clock_mux.u_test_gate         15.64   21.76   FN
  clock_trunk_root                26.68   19.04   FS
  clock_trunk_riser_west          24.38   16.32   N
  clock_trunk_riser_mid_first     24.84   13.60   FS
  clock_trunk_riser_mid           26.68   10.88   N
  clock_trunk_riser_east_first    23.46   19.04   FS
  clock_trunk_riser_east          33.58   16.32   N
  clock_leg_clk_hr                35.88   27.20   N
  clock_leg_clk_hr_drive          38.18   29.92   FS
  clock_leg_clk_lr                26.22   38.08   N
  clock_leg_clk_lr_drive          28.06   38.08   N
}

# ----------------------------------------------------------------------------
# FIFO storage
# ----------------------------------------------------------------------------

# The FIFO entries, their gates and the read multiplexer are held to the
# rows east of the P block's south-east corner, below the sys fence, and
# served from tap fifo alone. Left free in R17, the entries spread over
# 1.5 mm by the stream read side, each entry's gate was copied to three
# taps, and the copies at p_mid set the body target at 3.70 ns. In one box
# of 235 by 370 um the storage filled 50% of the area and global routing
# overflowed 3,500 tracks there, so the region steps down the fence's edge.
set placement_regions {
  fifo_storage {u_stream_fifo.entries* u_stream_fifo.g_entry*} {
    {2140.0 560.0 2250.0 1150.0}
    {2250.0 560.0 2370.0 1000.0}
    {2370.0 560.0 2450.0  900.0}
  }
}
set region_cones {fifo_storage u_stream_fifo.entries*}
set gate_taps    {u_stream_fifo.* fifo}

# The placer widens cells where its own routing estimate is crowded
set place_options {-routability_driven}

# The FIFO's shift chain runs entry by entry, so that a shift path leaves
# one gated group only where the entry changes
set scan_gate_groups {u_stream_fifo.*}

# The gates that the revision adds, whose groups are judged by arrival
set revision_gates {u_stream_fifo.* u_phase_unit.*}

if {[info exists clock_taps]} {
  set fifo_tap [lsearch -exact $clock_taps fifo]
  lset clock_taps [expr {$fifo_tap + 2}] 2250.0
  lset clock_taps [expr {$fifo_tap + 3}] 825.0
}

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# The clock-slew mend runs on the first extraction, so that the trim
# balances what it splits, and each net that feeds a new copy is held to the
# slew limit at ss. After the trim only stronger cells are allowed. In R17
# the mend split the FIFO leaves after the trim and left 89 copy inputs
# over 0.5 ns at ss.
set clock_slew_before_trim 1
set parent_slew_limit      0.5

# The trim stops after a round that costs more setup than this (ns)
set trim_setup_loss 0.02

# Routed cells stay locked in the repair, and a repair buffer that
# legalization moves over this many um is taken out. In R17 a freed slew
# driver was resized and moved 71 um in the full rows under R0, its nets
# gained chains of repair buffers, and setup fell from -0.44 to -1.88 ns.
set repair_displacement 10.0
