# ============================================================================
# rev2_closure_leaves.tcl
# Single leaf level below the small groups of the 1.0 gates
# ============================================================================

# Below a 1.0 gate at g_channel the tree builder left 58 registers on the
# gate alone (0.82 ns under 0.12 pF), which set the body target at 4.04 ns
# at placement. Groups of several hundred registers keep the tree builder's
# levels, since one gate would drive 15 leaves over up to 0.9 mm.
set leaf_gates       [concat $revision_gates u_ref_tracker.* u_gauge_diff.*]
set gated_leaf_limit 120

# The quarters on the east side overflowed 22 tracks, so they take 20 um
# from the west ones
set placement_regions {
  fifo_q0 {u_stream_fifo.g_entry?0?.* u_stream_fifo.g_entry?1?.*
           u_stream_fifo.g_entry?2?.* u_stream_fifo.g_entry?3?.*}
    {{2140.0 500.0 2280.0 800.0}}
  fifo_q1 {u_stream_fifo.g_entry?4?.* u_stream_fifo.g_entry?5?.*
           u_stream_fifo.g_entry?6?.* u_stream_fifo.g_entry?7?.*}
    {{2280.0 500.0 2480.0 800.0}}
  fifo_q2 {u_stream_fifo.g_entry?8?.* u_stream_fifo.g_entry?9?.*
           u_stream_fifo.g_entry?10?.* u_stream_fifo.g_entry?11?.*}
    {{2140.0 800.0 2280.0 1130.0}}
  fifo_q3 {u_stream_fifo.g_entry?12?.* u_stream_fifo.g_entry?13?.*
           u_stream_fifo.g_entry?14?.* u_stream_fifo.g_entry?15?.*}
    {{2280.0 800.0 2440.0 935.0} {2280.0 935.0 2360.0 1035.0}}
}
