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
# Step record
# ----------------------------------------------------------------------------

# Setup at ss in the first mode, its worst path, and the largest move of a
# cell that was placed before the step
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

set step_places [cell_places]

proc report_eco_step {label} {
  global timing_modes timing_corners step_places
  set scene [lindex $timing_modes 0]_[lindex $timing_corners 0]
  set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e9}]
  set latches [latch_data_pins]
  set setup 0.0
  set start none
  set setup_end none
  foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 50 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {$end ni $latches} {
      set setup [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set setup_end $end
      break
    }
  }

  set block [ord::get_db_block]
  set places [cell_places]
  set farthest 0
  set moved_cell none
  set moved 0
  dict for {name place} $places {
    if {![dict exists $step_places $name]} {
      continue
    }
    lassign $place x y
    lassign [dict get $step_places $name] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance > 0} {
      incr moved
    }
    if {$distance > $farthest} {
      set farthest $distance
      set moved_cell $name
    }
  }
  set step_places $places
  puts [format "eco step %-22s %s setup %7.3f ns (total %9.3f), %d cells moved, farthest %.1f um (%s)" \
    $label $scene $setup $total $moved [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $moved_cell]
  puts "eco step $label worst path $start -> $setup_end"
  foreach {corner pvt rules} $timing_corners {
    lassign [worst_register_slack [lindex $timing_modes 0]_$corner min] hold hold_end
    puts [format "eco step %-22s hold at %s %7.3f ns at %s" $label $corner $hold $hold_end]
  }
  return $setup
}

report_eco_step start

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

# A revision may stop the trim at the first round that costs setup
proc trim_routed_groups {} {
  global trim_rounds clock_groups spef_prefix report_dir route_end_iteration
  set setup [report_eco_step "before trim"]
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
    set previous $setup
    set setup [report_eco_step "trim $round"]
    if {[info exists ::trim_setup_loss] && $previous - $setup > $::trim_setup_loss} {
      puts [format "trim: round %d cost %.3f ns of setup, no further round" $round [expr {$previous - $setup}]]
      break
    }
  }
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

# A revision keeps routed cells where they are and new buffers near the
# place that repair gave them. A buffer that legalization moves farther is
# taken out again (hold buffers stay), since in R17 such moves strung long wires through
# chains of repair buffers and cost 1.4 ns of setup.
proc place_near {locked limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept [dict create]
  foreach name $locked {
    dict set kept $name 1
  }
  set wanted [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
      dict set wanted [$inst getName] [$inst getLocation]
    }
  }
  place_new_cells $locked
  set far {}
  set farthest 0.0
  dict for {name place} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $limit && [is_buffer $inst] && ![string match hold* $name]} {
      lappend far $name
    }
  }
  puts [format "eco: %d new cells, farthest moved %.1f um, %d buffers over %.0f um taken out" \
    [dict size $wanted] $farthest [llength $far] $limit]
  if {[llength $far]} {
    foreach name $locked {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
      }
    }
    remove_buffers {*}$far
    place_new_cells $locked
  }
}

# Timing is repaired once. Slew is repaired again on the routed result,
# since the router takes some new nets around the macros, up to 2 mm for a
# 0.2 mm connection through the channel between R0 and G0.
proc repair_routed {} {
  global slew_rounds slew_margin cap_margin eco_hold_margin spef_prefix report_dir route_end_iteration
  for {set round 0} {$round < $slew_rounds} {incr round} {
    set locked [lock_placed_cells]
    if {$round > 0 && ![info exists ::repair_displacement]} {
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

    if {[info exists ::repair_displacement]} {
      place_near $locked $::repair_displacement
    } else {
      place_new_cells $locked
    }
    global_route -end_incremental

    detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
      -droute_end_iter $route_end_iteration -verbose 1
    repair_routed_antennas $report_dir eco

    extract_corners $spef_prefix
    set violations [sta::max_slew_violation_count]
    puts "eco: repair round $round leaves $violations slew violations"
    report_eco_step "repair $round"
    if {!$violations} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock-pin slew at the typical corner
# ----------------------------------------------------------------------------

# The timer wants a corner for each library once there are several, so the
# typical Liberty is read for the first scene. The typical scenes name their
# own libraries, and the slow and fast scenes keep theirs.
proc define_typical_scenes {} {
  global typical_corner liberty_dir sram_masters timing_modes typical_scenes
  if {[info exists typical_scenes]} {
    return
  }
  lassign $typical_corner typical_name typical_pvt typical_rules
  read_liberty -corner [[lindex [get_scenes] 0] name] $liberty_dir/sky130_fd_sc_hd__$typical_pvt.lib
  set typical_libraries [list sky130_fd_sc_hd__$typical_pvt]
  foreach master $sram_masters {
    lappend typical_libraries ${master}_TT_1p8V_25C_lib
  }
  set typical_scenes {}
  foreach mode $timing_modes {
    define_scene ${mode}_$typical_name -mode $mode -liberty $typical_libraries
    lappend typical_scenes ${mode}_$typical_name
  }
}

proc extract_typical {prefix} {
  global typical_corner typical_scenes rc_rules_dir
  lassign $typical_corner name pvt rules
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $prefix.$name.spef
  foreach scene $typical_scenes {
    read_spef -corner $scene $prefix.$name.spef
  }
}

proc typical_slew {pin} {
  with_output_to_variable report {report_slews -scenes $::typical_scenes -digits 4 $pin}
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $report -> rise fall]} {
    flow_error "no typical slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

# Worst typical slew over the register clock pins of each net, as
# net -> {slew pin pins over_target over_limit}. SRAM clock pins are left
# out, as sign-off counts register clock pins only.
proc clock_pin_slews {} {
  global clock_slew_target clock_slew_limit
  set slews [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over_target 0
    set over_limit 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK" ||
          [[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        flow_error "clock pin $name is unknown to the timer"
      }
      set slew [typical_slew $pin]
      incr pins
      incr over_target [expr {$slew > $clock_slew_target}]
      incr over_limit [expr {$slew > $clock_slew_limit}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [plain_name $name]
      }
    }
    if {$pins} {
      dict set slews [$net getName] [list $worst $worst_pin $pins $over_target $over_limit]
    }
  }
  if {![dict size $slews]} {
    flow_error "no register clock pins found"
  }
  return $slews
}

proc report_clock_pin_slews {slews label} {
  global clock_slew_target clock_slew_limit
  set pins 0
  set over_target 0
  set over_limit 0
  set worst 0.0
  set worst_pin ""
  foreach {net info} [lsort -stride 2 -index {1 0} -real -decreasing $slews] {
    lassign $info slew pin count target limit
    incr pins $count
    incr over_target $target
    incr over_limit $limit
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $clock_slew_target} {
      puts [format "clock slew %s: %-34s %3d pins, %3d over %.3f ns, worst %.4f ns at %s" \
        $label $net $count $target $clock_slew_target $slew $pin]
    }
  }
  puts [format "clock slew %s: %d register clock pins, worst %.4f ns at %s, %d over %.3f ns, %d over %.3f ns" \
    $label $pins $worst $worst_pin $over_target $clock_slew_target $over_limit $clock_slew_limit]
  return $over_limit
}

# The port and ramp leaves lie in rows that are full, where a wider driver
# was legalized up to 142 um away and took the clock root's wire with it.
# Logic cells beside a resized or new driver are therefore set free to make
# room for it, and those that move are routed again. Registers stay, since
# their clock nets would change, and so does the scan enable tree, which is
# placed for slew where it is built.
set neighbour_reach 20.0
set neighbour_rows  2
set freed_neighbours {}

proc free_neighbours {inst} {
  global neighbour_reach neighbour_rows
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set reach [to_dbu $neighbour_reach]
  set height [expr {$neighbour_rows * [[$inst getMaster] getHeight]}]
  set x_min [expr {[$box xMin] - $reach}]
  set x_max [expr {[$box xMax] + $reach}]
  set y_min [expr {[$box yMin] - $height}]
  set y_max [expr {[$box yMax] + $height}]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x_min || [$other_box xMin] >= $x_max ||
        [$other_box yMax] <= $y_min || [$other_box yMin] >= $y_max} {
      continue
    }
    if {[[$other getMaster] getType] ne "CORE" || [on_clock_net $other] ||
        [string match scan_enable_buffer_* [$other getName]]} {
      continue
    }
    $other setPlacementStatus PLACED
    lappend ::freed_neighbours [list $other {*}[$other getLocation]]
  }
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Signal nets of the freed cells that moved
proc moved_neighbour_nets {} {
  set nets {}
  set moved 0
  set farthest 0
  foreach item $::freed_neighbours {
    lassign $item inst x y
    lassign [$inst getLocation] new_x new_y
    if {$new_x == $x && $new_y == $y} {
      continue
    }
    incr moved
    set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  puts [format "clock slew: %d of %d freed cells moved, the farthest by %.1f um" \
    $moved [llength $::freed_neighbours] [to_microns $farthest]]
  set ::freed_neighbours {}
  return $nets
}

# A leaf driver becomes the next stronger leaf cell if there is one.
# Otherwise a copy of it on the same parent net takes the half of the sinks
# farther from it, split across the longer side of their box, and sits at
# their centroid. Returns the nets whose pins changed.
proc mend_clock_slew {net_name {splits 1}} {
  global leaf_cells
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![is_buffer $driver] || [$driver findITerm A] eq "NULL"} {
    puts "clock slew: $net_name has no buffer driver and is left as it is"
    return {}
  }
  set parent [[$driver findITerm A] getNet]
  set master [[$driver getMaster] getName]
  set index [lsearch -exact $leaf_cells $master]
  if {$index >= 0 && $index < [llength $leaf_cells] - 1} {
    set stronger [lindex $leaf_cells [expr {$index + 1}]]
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    $driver setPlacementStatus PLACED
    free_neighbours $driver
    puts "clock slew: [$driver getName] from $master to $stronger"
    return [list $net $parent]
  }

  if {!$splits} {
    puts "clock slew: $net_name has its strongest driver and no split is allowed"
    return {}
  }
  if {[llength $loads] < 2} {
    # A revision may move a balance pad that drives its one sink over a
    # long wire next to that sink, so that the stronger stage before it
    # drives the wire
    if {[info exists ::clock_slew_move_pads] && $::clock_slew_move_pads && \
        [string match clock_pad_* [$driver getName]]} {
      lassign [pin_center [lindex $loads 0]] x y
      $driver setPlacementStatus PLACED
      place_at $driver $x $y
      free_neighbours $driver
      puts [format "clock slew: %s moved to its sink at (%.1f, %.1f) um" [$driver getName] \
        [to_microns $x] [to_microns $y]]
      return [list $net $parent]
    }
    puts "clock slew: $net_name has a single sink and is left as it is"
    return {}
  }
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list {*}[pin_center $iterm] $iterm]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_distance -1
  foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $group
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  # A driver split in an earlier round already has a copy of that name
  set copy_name [$driver getName]_split
  for {set count 2} {[$block findInst $copy_name] ne "NULL"} {incr count} {
    set copy_name [$driver getName]_split$count
  }
  set copy [create_buffer $master $copy_name $far_x $far_y $parent]
  free_neighbours $copy
  set copy_net [[$copy findITerm X] getNet]
  foreach item $far {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "clock slew: %s takes %d of %d sinks of %s at (%.1f, %.1f) um" [$copy getName] \
    [llength $far] [llength $keyed] $net_name [to_microns $far_x] [to_microns $far_y]]
  return [list $net $parent]
}

# Sign-off holds register clock pins to 0.15 ns at the typical corner. The
# flow mends every leaf over 0.135 ns, since its extraction read the two
# misses of R05 at 98% and 105% of the sign-off figures.
set clock_slew_target 0.135
set clock_slew_limit  0.150
set clock_slew_rounds 2
# A revision may allow more rounds, where its gated leaves need them
if {[info exists clock_slew_round_limit]} {
  set clock_slew_rounds $clock_slew_round_limit
}

# Each round splits or strengthens the leaves over the target. With splits
# off, only a stronger cell is allowed. A revision checks the net that
# feeds each new copy at the slow corner too.
proc mend_clock_slews {rounds splits label} {
  global spef_prefix report_dir route_end_iteration clock_slew_limit
  extract_typical $spef_prefix
  set slews [clock_pin_slews]
  report_clock_pin_slews $slews "$label before"
  for {set round 0} {$round < $rounds} {incr round} {
    set over {}
    dict for {net info} $slews {
      if {[lindex $info 3]} {
        lappend over $net
      }
    }
    if {![llength $over]} {
      break
    }

    set locked [lock_placed_cells]
    global_route -start_incremental
    set touched {}
    set parents {}
    foreach net $over {
      set mended [mend_clock_slew $net $splits]
      lappend touched {*}$mended
      if {[llength $mended]} {
        lappend parents [[lindex $mended 1] getName]
      }
    }
    place_new_cells $locked
    lappend touched {*}[moved_neighbour_nets]
    foreach net [lsort -unique $touched] {
      drop_wire $net
    }
    global_route -end_incremental

    detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
      -droute_end_iter $route_end_iteration -verbose 1
    repair_routed_antennas $report_dir eco

    extract_corners $spef_prefix
    extract_typical $spef_prefix
    set slews [clock_pin_slews]
    report_clock_pin_slews $slews "$label round $round"
    report_eco_step "$label $round"
    if {[info exists ::parent_slew_limit]} {
      check_parent_slews [lsort -unique $parents]
    }
  }
  if {[report_clock_pin_slews $slews "$label after"]} {
    flow_error "register clock pins over $clock_slew_limit ns of slew at the typical corner"
  }
}

# Inputs of the cells on each net, against the limit at the slow corner
proc check_parent_slews {nets} {
  set over 0
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [input_iterms $net] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::parent_slew_limit} {
        puts [format "clock slew: %s at %.3f ns on %s, over %.2f ns" [get_full_name $pin] $slew $name \
          $::parent_slew_limit]
        incr over
      }
    }
  }
  puts "clock slew: [llength $nets] parent nets checked, $over pins over $::parent_slew_limit ns"
  if {$over} {
    flow_error "$over clock pins behind mended leaves over $::parent_slew_limit ns of slew"
  }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A revision may mend the clock slew on the first extraction, ahead of the
# trim, so that the trim balances the split leaves. After the trim it then
# allows stronger cells only.
if {[info exists clock_slew_before_trim] && $clock_slew_before_trim} {
  define_typical_scenes
  mend_clock_slews $clock_slew_rounds 1 "clock slew"
  trim_routed_groups
  repair_routed
  mend_clock_slews 1 0 "clock resize"
} else {
  trim_routed_groups
  repair_routed
  define_typical_scenes
  mend_clock_slews $clock_slew_rounds 1 "clock slew"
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
