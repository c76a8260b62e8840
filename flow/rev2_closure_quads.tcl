# ============================================================================
# rev2_closure_quads.tcl
# FIFO storage held in quarters, one for four entries
# ============================================================================

# Held to one region, the placer laid each bit's 16 registers side by side
# by their read multiplexer, so every entry's leaves spanned the region,
# and the gates, leaf buffers and pads of all 16 entries piled up by the
# tap, where global routing overflowed 840 tracks with 30% of the region
# filled. Each group of four entries gets a quarter of the area, with its
# gates amid their leaves, and the later stages of the read multiplexer
# are placed freely.
set placement_regions {
  fifo_q0 {u_stream_fifo.g_entry?0?.* u_stream_fifo.g_entry?1?.*
           u_stream_fifo.g_entry?2?.* u_stream_fifo.g_entry?3?.*}
    {{2140.0 500.0 2300.0 800.0}}
  fifo_q1 {u_stream_fifo.g_entry?4?.* u_stream_fifo.g_entry?5?.*
           u_stream_fifo.g_entry?6?.* u_stream_fifo.g_entry?7?.*}
    {{2300.0 500.0 2480.0 800.0}}
  fifo_q2 {u_stream_fifo.g_entry?8?.* u_stream_fifo.g_entry?9?.*
           u_stream_fifo.g_entry?10?.* u_stream_fifo.g_entry?11?.*}
    {{2140.0 800.0 2300.0 1105.0}}
  fifo_q3 {u_stream_fifo.g_entry?12?.* u_stream_fifo.g_entry?13?.*
           u_stream_fifo.g_entry?14?.* u_stream_fifo.g_entry?15?.*}
    {{2300.0 800.0 2440.0 935.0} {2300.0 935.0 2360.0 1035.0}}
}
set region_cones {
  fifo_q0 u_stream_fifo.entries*
  fifo_q1 u_stream_fifo.entries*
  fifo_q2 u_stream_fifo.entries*
  fifo_q3 u_stream_fifo.entries*
}
set gates_at_leaves {u_stream_fifo.*}

# With leaves of up to 45, vector stages of 84 registers got two leaves
# each over 124 by 476 um and three of them missed their budget by up to
# 0.11 ns
set gated_leaf_size 35

if {[info exists clock_taps]} {
  set fifo_tap [lsearch -exact $clock_taps fifo]
  lset clock_taps [expr {$fifo_tap + 2}] 2300.0
  lset clock_taps [expr {$fifo_tap + 3}] 800.0
}
