# ============================================================================
# eco.tcl
# Clock trim and timing repair on the routed design
# ============================================================================

set flow_stage eco
source [file join [file dirname [file normalize [info script]]] resume.tcl]

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir
set spef_prefix [file join $::env(FLOW_BUILD) eco]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners $spef_prefix
report_scene_timing

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl

# Routed cells keep their places. Only new and resized cells move, and only
# their nets are routed again. Cells are kept by name, since the trim takes
# some out.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# The padding keeps new cells off the tie cells, and new cells inside the
# fence of the sys and ring registers join it rather than being pushed out.
# Diodes that the router put beside them earlier are left where they are.
proc place_new_cells {locked} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  settle_fence
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

set clock_groups [read_clock_groups [file join $::env(FLOW_BUILD) clock_groups.tcl]]
report_clock_groups $clock_groups
for {set round 0} {$round < $trim_rounds} {incr round} {
  set locked [lock_placed_cells]
  global_route -start_incremental
  set changes [trim_clock_groups $clock_groups]
  place_new_cells $locked
  global_route -end_incremental
  if {!$changes} {
    break
  }
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter $route_end_iteration -verbose 1
  extract_corners $spef_prefix
  report_clock_groups $clock_groups
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Drivers of nets that miss the slew limit are set free, since a locked
# cell can't be resized, and a weak gate with its one load close by then
# stays as it is (RSZ-9430)
proc free_slew_drivers {} {
  set block [ord::get_db_block]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set freed 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set inst [$other getInst]
        }
      }
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "eco: $freed drivers of slew misses free to resize"
}

# Timing is repaired once. Slew is repaired again on the routed result,
# since the router takes some new nets around the macros, up to 2 mm for a
# 0.2 mm connection through the channel between R0 and G0.
for {set round 0} {$round < $slew_rounds} {incr round} {
  set locked [lock_placed_cells]
  if {$round > 0} {
    free_slew_drivers
  }
  global_route -start_incremental
  hold_clock_nets 1
  hold_scan_enable_tree 1
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$round == 0} {
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  hold_clock_nets 0
  hold_scan_enable_tree 0

  place_new_cells $locked
  global_route -end_incremental

  detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
    -droute_end_iter $route_end_iteration -verbose 1
  repair_routed_antennas $report_dir eco

  extract_corners $spef_prefix
  set violations [sta::max_slew_violation_count]
  puts "eco: repair round $round leaves $violations slew violations"
  if {!$violations} {
    break
  }
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins

report_scene_timing
report_clock_figures
report_utilization

stage_end
