# ============================================================================
# eco3.tcl
# Revision 1.3 edit on the revision 1.2 layout
# ============================================================================

set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

stage_begin final
set_thread_count $backend_thread_count

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries and 1.2 database
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
set corner_libraries [dict create]
foreach {corner pvt rules} $timing_corners {
  read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
  dict lappend corner_libraries $corner sky130_fd_sc_hd__$pvt
}
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
  foreach corner [dict keys $corner_libraries] {
    dict lappend corner_libraries $corner ${master}_TT_1p8V_25C_lib
  }
}

read_db $::env(ECO_START)

# All three modes at both corners, with the tree built
set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
read_mode_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]
source $::env(ECO_PLAN)

# ----------------------------------------------------------------------------
# Clearance bands
# ----------------------------------------------------------------------------

# The 1.2 layout keeps every wire its layer's spacing from the die edge, and
# the edit's wires must too

# Each routing layer is blocked along the four die edges, as deep as its
# minimum spacing, except across the pins on that layer, which the nets
# must still reach
proc band_gaps {layer edge} {
  global block die
  set gaps {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          west  { if {[$box xMin] <= [$die xMin]} { lappend gaps [list [$box yMin] [$box yMax]] } }
          east  { if {[$box xMax] >= [$die xMax]} { lappend gaps [list [$box yMin] [$box yMax]] } }
          south { if {[$box yMin] <= [$die yMin]} { lappend gaps [list [$box xMin] [$box xMax]] } }
          north { if {[$box yMax] >= [$die yMax]} { lappend gaps [list [$box xMin] [$box xMax]] } }
        }
      }
    }
  }
  return [lsort -integer -index 0 $gaps]
}

set band_count 0
set band_boxes {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name  [$layer getName]
  set depth [$layer getSpacing]
  foreach edge {west east south north} {
    if {$edge in {west east}} {
      set low [$die yMin]
      set high [$die yMax]
    } else {
      set low [$die xMin]
      set high [$die xMax]
    }
    set runs {}
    set start $low
    foreach gap [band_gaps $name $edge] {
      lassign $gap gap_low gap_high
      if {$gap_low > $start} {
        lappend runs [list $start $gap_low]
      }
      set start [expr {max($start, $gap_high)}]
    }
    if {$start < $high} {
      lappend runs [list $start $high]
    }
    foreach run $runs {
      lassign $run from to
      switch $edge {
        west  { set box [list [$die xMin] $from [expr {[$die xMin] + $depth}] $to] }
        east  { set box [list [expr {[$die xMax] - $depth}] $from [$die xMax] $to] }
        south { set box [list $from [$die yMin] $to [expr {[$die yMin] + $depth}]] }
        north { set box [list $from [expr {[$die yMax] - $depth}] $to [$die yMax]] }
      }
      odb::dbObstruction_create $block $layer {*}$box
      lappend band_boxes [list $layer $box]
      incr band_count
    }
  }
}
puts "eco: $band_count routing blockages along the die edges"

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Every start cell is locked while the edit is placed and routed, and gets
# its own status back at the end
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place  [$inst getName] [$inst getLocation]
  $inst setPlacementStatus LOCKED
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "eco: no instance $name"
  }
  return $inst
}

# New cells and their nets
set new_insts {}
foreach entry $eco_new_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_error "eco: $master_name has no pin $pin"
    }
    $iterm connect [eco_net $net_name]
  }
  lappend new_insts $inst
}

# Rewired inputs of kept cells
foreach entry $eco_rewired {
  lassign $entry name pin net_name
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# Start cells that take a master with more pins keep their name and nets.
# Each is placed again beside its old site, and its nets are routed again.
set replaced_insts {}
set replaced_cells {}
foreach entry $eco_replaced {
  lassign $entry name master_name pins
  set old [eco_inst $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "eco: no master $master_name"
  }
  set box [$old getBBox]
  set site [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
      lappend eco_touched_nets [$net getName]
    }
  }
  lappend replaced_cells [list $name [[$old getMaster] getName] $master_name]
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} [concat $connections $pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_error "eco: $master_name has no pin $pin"
    }
    $iterm connect [eco_net $net_name]
  }
  dict set eco_beside $name $site
  lappend replaced_insts $inst
}
set eco_touched_nets [lsort -unique $eco_touched_nets]

# Gates that nothing reads any more
set removed_cells {}
foreach name $eco_removed {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  lappend removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Wires of every net whose pins changed, and nets left with no pin
set rerouted_nets {}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend rerouted_nets $name
  }
}
puts "eco: [llength $new_insts] cells added, [llength $replaced_cells] replaced, [llength $removed_cells] gates removed,\
  [llength $eco_rewired] inputs rewired, [llength $rerouted_nets] nets to route"

# Nets that the edit touches
set edited_nets [dict create]
foreach name $rerouted_nets {
  dict set edited_nets [[$block findNet $name] getName] 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set edited_nets [[$iterm getNet] getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell goes to the nearest run of free or filler sites beside the
# cells that it connects to. Filler in the run is taken out, and the rest of
# the gap is filled again at the end.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set filler_set  [dict create]
foreach master $filler_cells {
  dict set filler_set $master 1
}

# Occupied intervals of each row, by cells that stay. A macro splits a row
# into segments at the same height, and each is kept.
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict lappend rows [lindex $origin 1] [list [lindex $origin 0] [$row getBBox] [$row getOrient]]
}
set first_row_y [tcl::mathfunc::min {*}[dict keys $rows]]
set occupancy [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set filler [dict exists $filler_set [[$inst getMaster] getName]]
  set y [expr {$first_row_y + max(0, ([$box yMin] - $first_row_y + $row_height - 1) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupancy $y [list [$box xMin] [$box xMax] $filler [$inst getName]]
  }
}

# The median of every placed pin on the cell's nets, so that a cell goes
# where its nets already run and not halfway to a far driver
proc eco_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      lappend xs $other_x
      lappend ys $other_y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Best start of a run of width sites in one row near x, or {}. Runs
# through filler cost more, by filler_penalty in database units. The edit
# removes no gate, and the empty sites of the 1.2 layout lie at row ends
# beside macros and under supply wires, so filler near the target is taken
# before an empty site 5 um further away.
set filler_penalty 5000

set shut [dict create]

# A cell of a fenced group stays inside its fence, and other cells stay
# out of every fence
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc eco_fence_intervals {row_y row_height region row_box} {
  global fences
  set blocked {}
  set inside 0
  foreach fence $fences {
    lassign $fence fence_region x1 y1 x2 y2
    if {$y1 > $row_y || $y2 < $row_y + $row_height} {
      continue
    }
    if {$fence_region eq $region} {
      lappend blocked [list [$row_box xMin] $x1] [list $x2 [$row_box xMax]]
      set inside 1
    } elseif {$region eq "NULL"} {
      lappend blocked [list $x1 $x2]
    }
  }
  if {$region ne "NULL" && !$inside} {
    return [list [list [$row_box xMin] [$row_box xMax]]]
  }
  return $blocked
}

proc eco_run_in_row {row_y x width {region NULL}} {
  global rows
  set best {}
  foreach segment [dict get $rows $row_y] {
    lassign $segment row_x row_box
    set run [eco_run_in_segment $row_y $row_x $row_box $x $width $region]
    if {$run ne {} && ($best eq {} || [lindex $run 1] < [lindex $best 1])} {
      set best $run
    }
  }
  return $best
}

proc eco_run_in_segment {row_y row_x row_box x width region} {
  global occupancy site_width filler_penalty shut row_height
  set blocked [eco_fence_intervals $row_y $row_height $region $row_box]
  set filled $blocked
  if {[dict exists $shut $row_y]} {
    lappend blocked {*}[dict get $shut $row_y]
    lappend filled {*}[dict get $shut $row_y]
  }
  if {[dict exists $occupancy $row_y]} {
    foreach interval [dict get $occupancy $row_y] {
      lappend filled [lrange $interval 0 1]
      if {![lindex $interval 2]} {
        lappend blocked [lrange $interval 0 1]
      }
    }
  }
  set best {}
  foreach {intervals penalty} [list $blocked $filler_penalty $filled 0] {
    set intervals [lsort -integer -index 0 $intervals]
    set start [$row_box xMin]
    foreach interval [concat $intervals [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $interval low high
      if {$low - $start >= $width} {
        set wanted [expr {$x - $width / 2}]
        set wanted [expr {max($start, min($wanted, $low - $width))}]
        set wanted [expr {$row_x + (($wanted - $row_x + $site_width - 1) / $site_width) * $site_width}]
        if {$wanted + $width <= $low} {
          set distance [expr {abs($wanted + $width / 2 - $x) + $penalty}]
          if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $wanted $distance]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

proc eco_place {inst {target {}}} {
  global rows occupancy block removed_fillers
  if {$target eq {}} {
    set target [eco_target $inst]
  }
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > 120000 || ($best ne {} && $dy >= [lindex $best 2])} {
      continue
    }
    set run [eco_run_in_row $row_y $target_x $width [$inst getRegion]]
    if {$run ne {}} {
      set cost [expr {[lindex $run 1] + $dy}]
      if {$best eq {} || $cost < [lindex $best 2]} {
        set best [list [lindex $run 0] $row_y $cost]
      }
    }
  }
  if {$best eq {}} {
    flow_error "eco: no room for [$inst getName] within 120 um"
  }
  lassign $best x y
  $inst setOrient [lindex [lindex [dict get $rows $y] 0] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # Fillers under the new cell go
  set kept {}
  set intervals {}
  if {[dict exists $occupancy $y]} {
    set intervals [dict get $occupancy $y]
  }
  foreach interval $intervals {
    lassign $interval low high filler name
    if {$filler && $low < $x + $width && $high > $x} {
      set filler_inst [$block findInst $name]
      if {$filler_inst ne "NULL"} {
        lappend removed_fillers [list $name [[$filler_inst getMaster] getName]]
        odb::dbInst_destroy $filler_inst
      }
    } else {
      lappend kept $interval
    }
  }
  lappend kept [list $x [expr {$x + $width}] 0 [$inst getName]]
  dict set occupancy $y $kept
}

# The plan may name a start cell or a point in database units for a cell
proc eco_beside_target {name} {
  global eco_beside
  set anchor [dict get $eco_beside $name]
  if {[llength $anchor] == 2 && [string is integer -strict [lindex $anchor 0]]} {
    return $anchor
  }
  return [[eco_inst $anchor] getLocation]
}

# A cell that connects only to new cells waits for them
set removed_fillers {}
set waiting [concat $new_insts $replaced_insts]
while {[llength $waiting] > 0} {
  set placed_now 0
  set still_waiting {}
  foreach inst $waiting {
    set name [$inst getName]
    if {[dict exists $eco_beside $name]} {
      eco_place $inst [eco_beside_target $name]
      incr placed_now
    } elseif {[eco_target $inst] eq {}} {
      lappend still_waiting $inst
    } else {
      eco_place $inst
      incr placed_now
    }
  }
  if {$placed_now == 0} {
    flow_error "eco: [llength $still_waiting] new cells connect to no placed cell"
  }
  set waiting $still_waiting
}
puts "eco: [llength $removed_fillers] fillers taken out for new cells"

connect_supplies

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------

# Nets that repair may change: those that new cells drive, and those that
# gained a pin, but for register outputs, whose scan connections stay
proc eco_repairable_nets {} {
  global block new_insts edited_nets
  set nets [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set register_output 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_sequential [[$other getInst] getMaster]]} {
          set register_output 1
        }
      }
      if {!$register_output} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# The copied cones carry the sizes of the new synthesis, and some of their
# nets reach further than synthesis saw, so slew, load and timing are
# repaired on the nets that new cells drive, with the routed parasitics.
# Start cells and all other nets are dont_touch meanwhile, so that repair
# can only size and buffer what the edit added.
proc eco_repair {} {
  global block start_status filler_set edited_nets occupancy new_insts
  global slew_margin cap_margin setup_margin eco_hold_margin
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![dict exists $filler_set [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set repaired [eco_repairable_nets]
  set held_signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $repaired [$net getName]]
        && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_signal_nets $net
    }
  }

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_signal_nets {
    $net setDoNotTouch 0
  }

  # Cells that repair added or sized are placed again, with the edit's cells.
  set added_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
      lappend added_insts $inst
    }
  }
  dict for {y intervals} $occupancy {
    set kept {}
    foreach interval $intervals {
      if {[dict exists $start_status [lindex $interval 3]] && [$block findInst [lindex $interval 3]] ne "NULL"} {
        lappend kept $interval
      }
    }
    dict set occupancy $y $kept
  }
  # Repair gives its cells a place, not a legal one, so each is legalized
  # from there
  foreach inst $added_insts {
    set target [$inst getLocation]
    $inst setPlacementStatus NONE
    eco_place $inst $target
  }
  set new_insts $added_insts
  puts "eco: [llength $new_insts] cells after repair"
  check_placement -verbose

  # Nets of repair cells are routed too
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set edited_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  connect_supplies
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The markers beside the clearance bands never go, so the router takes the
# route as far from closing and stops curing antennas. Each start gets a
# seed of its own.
set route_start 0
proc eco_detailed_route {args} {
  global route_start
  incr route_start
  detailed_route -or_seed $route_start {*}$args
}

proc eco_bands {present} {
  global block band_boxes
  if {$present} {
    foreach band $band_boxes {
      lassign $band layer box
      odb::dbObstruction_create $block $layer {*}$box
    }
  } else {
    foreach obstruction [$block getObstructions] {
      if {[$obstruction getBBox] ne "NULL" && [[$obstruction getBBox] getTechLayer] ne "NULL"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
}

# The bands are taken out while antennas are cured, since the router cures
# nothing while their markers stand. The bridges lie on the nets' own routes.
proc eco_repair_antennas {} {
  global diode_cell antenna_ratio_margin route_end_iteration report_dir
  eco_bands 0
  eco_antenna_rounds
  eco_bands 1
}

proc eco_antenna_rounds {} {
  global diode_cell antenna_ratio_margin route_end_iteration report_dir
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file [file join $report_dir eco3_antennas.rpt]]
    puts "antennas: $violations nets over the ratio before round $round"
    if {$violations == 0} {
      return
    }
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin -jumper_only
    eco_detailed_route -output_drc [file join $report_dir eco3_drc.rpt] \
      -droute_end_iter $route_end_iteration -verbose 1
  }
  set violations [check_antennas -report_file [file join $report_dir eco3_antennas.rpt]]
  puts "antennas: $violations nets over the ratio after repair"
}

# A pin under fixed metal has no way in. Its cell goes to the next best
# place, and that place is shut to the other new cells.
proc eco_replace {inst} {
  global occupancy shut
  set box [$inst getBBox]
  set y [$box yMin]
  set kept {}
  foreach interval [dict get $occupancy $y] {
    if {[lindex $interval 3] ne [$inst getName]} {
      lappend kept $interval
    }
  }
  dict set occupancy $y $kept
  dict lappend shut $y [list [$box xMin] [$box xMax]]
  $inst setPlacementStatus NONE
  global eco_beside
  if {[dict exists $eco_beside [$inst getName]]} {
    eco_place $inst [eco_beside_target [$inst getName]]
  } else {
    eco_place $inst
  }
}

# Wires of nets that keep their pins are fixed until the route ends. A pin
# under fixed metal has no way in, and where the route does not close
# beside fixed wires the nets at the markers are freed.
proc eco_route {} {
  global block edited_nets report_dir route_end_iteration occupancy freed_nets
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {![dict exists $edited_nets [$net getName]] && [$net getWire] ne "NULL"} {
      lappend held_nets [list $net [$net getWireType]]
      $net setWireType FIXED
    }
  }

  global_route -end_incremental

  set moves 0
  while {[catch {eco_detailed_route -output_drc [file join $report_dir eco3_drc.rpt] \
                   -droute_end_iter $route_end_iteration -verbose 1} message]} {
    set log [open $::env(ECO_LOG)]
    set text [read $log]
    close $log
    set found [regexp -all -inline {No access point for (\S+)/\S+ } $text]
    if {[llength $found] == 0 || [incr moves] > 60} {
      flow_error "eco: detailed route failed: $message"
    }
    set name [lindex $found end]
    puts "eco: no way into a pin of $name, placed again"
    global_route -start_incremental
    eco_replace [$block findInst $name]
    global_route -end_incremental
  }
  puts "eco: $moves new cells placed again for pin access"

  # Where the route does not close beside fixed wires, the nets at the
  # markers are freed and routed again. They are listed with the moves.
  for {set round 0} {$round < 4} {incr round} {
    set report [open [file join $report_dir eco3_drc.rpt]]
    set text [read $report]
    close $report
    # Markers beside the clearance bands are the bands' own and go with them
    set boxes {}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      if {![string match *obstruction* $sources]} {
        lappend boxes $match $x1 $y1 $x2 $y2
      }
    }
    if {[llength $boxes] == 0} {
      break
    }

    # Nets of the cells within 10 um of each marker
    set units [$block getDefUnits]
    set near_nets [dict create]
    foreach {match x1 y1 x2 y2} $boxes {
      set low_x  [expr {round(($x1 - 10.0) * $units)}]
      set high_x [expr {round(($x2 + 10.0) * $units)}]
      set low_y  [expr {round(($y1 - 10.0) * $units)}]
      set high_y [expr {round(($y2 + 10.0) * $units)}]
      dict for {y intervals} $occupancy {
        if {$y < $low_y || $y > $high_y} {
          continue
        }
        foreach interval $intervals {
          if {[lindex $interval 1] < $low_x || [lindex $interval 0] > $high_x} {
            continue
          }
          set inst [$block findInst [lindex $interval 3]]
          if {$inst eq "NULL"} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              dict set near_nets [$iterm getNet] 1
            }
          }
        }
      }
    }
    set count 0
    foreach entry $held_nets {
      set net [lindex $entry 0]
      if {[dict exists $near_nets $net] && [$net getWireType] eq "FIXED"} {
        $net setWireType [lindex $entry 1]
        lappend freed_nets [$net getName]
        incr count
      }
    }
    puts "eco: [expr {[llength $boxes] / 5}] markers, $count nets near them freed for round $round"
    eco_detailed_route -output_drc [file join $report_dir eco3_drc.rpt] \
      -droute_end_iter $route_end_iteration -verbose 1
  }
  eco_repair_antennas

  foreach entry $held_nets {
    lassign $entry net wire_type
    $net setWireType $wire_type
  }
}

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Misses of slew and load at pins of new cells
proc eco_electrical_misses {} {
  global new_insts report_dir block
  set names [dict create]
  dict for {name value} [eco_repairable_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  set file [file join $report_dir eco3_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set misses 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)/\S+\s.*VIOLATED} $line match name] && [dict exists $names $name]} {
      incr misses
    }
  }
  close $report
  return $misses
}

set freed_nets {}
eco_route

# Repair on the extracted layout while a net of the edit misses slew, load
# or timing. Start cells and other nets stay as they are.
for {set round 1} {$round <= 2} {incr round} {
  extract_corners [file join $::env(FLOW_BUILD) final]
  set misses [eco_electrical_misses]
  foreach mode $timing_modes {
    if {[lindex [worst_register_slack ${mode}_slow max] 0] < 0 || [lindex [worst_register_slack ${mode}_fast min] 0] < 0} {
      incr misses
    }
  }
  puts "eco: round $round finds $misses misses"
  if {$misses == 0} {
    break
  }
  if {$round == 2} {
    puts "eco: $misses misses left after repair"
    break
  }
  global_route -start_incremental
  eco_repair
  eco_route
}

# A start cell's net over its limit keeps its own loads (a register's scan
# input among them) and hands the loads that the edit added to a new
# buffer beside them
set split_count 0
proc eco_split_start_nets {start_nets} {
  global block db new_insts occupancy edited_nets split_count
  set names [dict create]
  foreach inst $new_insts {
    dict set names [$inst getName] 1
  }
  set buffers {}
  foreach name [dict keys $start_nets] {
    set net [$block findNet $name]
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $names [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    incr split_count
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] eco3_split_$split_count]
    set branch [odb::dbNet_create $block eco3_split_net_$split_count]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend new_insts $buffer
    lappend buffers $buffer
    foreach changed [list $net $branch] {
      dict set edited_nets [$changed getName] 1
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
  }
  return $buffers
}

# Drivers of pins still over their slew or load limit, where they are new
# cells, take the next drive strength of their family. Nets that start
# cells drive are split. The changed nets are routed again.
proc eco_upsize {} {
  global block report_dir new_insts db occupancy edited_nets
  set names [dict create]
  foreach inst $new_insts {
    dict set names [$inst getName] 1
  }
  set file [file join $report_dir eco3_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set drivers [dict create]
  set start_nets [dict create]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line match name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $names [[$other getInst] getName]]} {
        dict set drivers [[$other getInst] getName] 1
      }
      if {[$other isOutputSignal] && ![dict exists $names [[$other getInst] getName]]} {
        dict set start_nets [[$iterm getNet] getName] 1
      }
    }
  }
  close $report
  global_route -start_incremental
  set swapped [eco_split_start_nets $start_nets]
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] match family size]} {
      continue
    }
    foreach larger {1 2 4 8 12 16} {
      set master [$db findMaster ${family}_$larger]
      if {$larger > $size && $master ne "NULL"} {
        $inst swapMaster $master
        lappend swapped $inst
        break
      }
    }
  }
  if {[llength $swapped] == 0} {
    global_route -end_incremental
    return 0
  }
  foreach inst $swapped {
    set y [[$inst getBBox] yMin]
    set kept {}
    if {[dict exists $occupancy $y]} {
      foreach interval [dict get $occupancy $y] {
        if {[lindex $interval 3] ne [$inst getName]} {
          lappend kept $interval
        }
      }
      dict set occupancy $y $kept
    }
    if {[$inst isPlaced]} {
      set target [$inst getLocation]
      $inst setPlacementStatus NONE
      eco_place $inst $target
    } else {
      eco_place $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set edited_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  check_placement -verbose
  eco_route
  return [llength $swapped]
}

for {set round 1} {$round <= 3} {incr round} {
  extract_corners [file join $::env(FLOW_BUILD) final]
  set upsized [eco_upsize]
  puts "eco: $upsized new cells take a larger drive in round $round"
  if {$upsized == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# The router reports the wires beside the blockages too. Those are gone
# once the blockages are, and every other marker is a miss.
set report [open [file join $report_dir eco3_drc.rpt]]
set markers 0
set misses 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    incr markers
    if {![string match *obstruction* $line]} {
      incr misses
    }
  }
}
close $report
puts "eco: $markers router markers, $misses not beside a blockage"
if {$misses > 0} {
  flow_error "eco: $misses routing violations left"
}

# The blockages served the router only. Left in the database they would
# reach the DEF, which the GDS merge reads.
foreach obstruction [$block getObstructions] {
  if {[$obstruction getBBox] ne "NULL" && [[$obstruction getBBox] getTechLayer] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
  }
}

filler_placement -prefix ECO3_FILLER_ $filler_cells
connect_supplies

# Start cells get their own status back, and any that moved is listed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    if {[$inst getLocation] ne [dict get $start_place $name]} {
      lappend moved $name
    }
  }
}

check_placement -verbose
check_supply_pins
check_antennas -report_file [file join $report_dir eco3_antennas.rpt]

set added_fillers {}
foreach inst [$block getInsts] {
  if {[string match ECO3_FILLER_* [$inst getName]]} {
    lappend added_fillers [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# Record of the edit
set record [open [file join $::env(FLOW_BUILD) eco3_changes.txt] w]
puts $record "cells added          [llength $new_insts]"
puts $record "cells replaced       [llength $replaced_cells]"
puts $record "gates removed        [llength $removed_cells]"
puts $record "inputs rewired       [llength $eco_rewired]"
puts $record "nets routed          [llength $rerouted_nets]"
puts $record "fillers removed      [llength $removed_fillers]"
puts $record "fillers added        [llength $added_fillers]"
puts $record "start cells moved    [llength $moved]"
puts $record "nets freed to route  [llength [lsort -unique $freed_nets]]"
foreach inst $new_insts {
  puts $record "added        [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $replaced_cells {
  puts $record "replaced     [join $entry { }]"
}
foreach entry $removed_cells {
  puts $record "removed      [join $entry { }]"
}
foreach entry $removed_fillers {
  puts $record "filler out   [join $entry { }]"
}
foreach entry $added_fillers {
  puts $record "filler in    [join $entry { }]"
}
foreach name $moved {
  puts $record "moved        $name"
}
foreach name [lsort -unique $freed_nets] {
  puts $record "net freed    $name"
}
close $record
puts "eco: [llength $removed_fillers] fillers out, [llength $added_fillers] in, [llength $moved] start cells moved"

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

extract_corners [file join $::env(FLOW_BUILD) final]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco3_electrical.rpt]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_scene_timing

stage_end
