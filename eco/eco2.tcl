# ============================================================================
# eco2.tcl
# Revision 1.2 die edge clearance on the 1.1 layout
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
# Libraries and revision 1.1 database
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

set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
read_mode_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]

# Nets with a wire or via inside the clearance, from the boundary check of
# the 1.1 layout
set file [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $file]] "\n"]
close $file
if {[llength $eco_nets] == 0} {
  flow_error "eco: no net to route"
}

# Every cell keeps its place
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clearance bands
# ----------------------------------------------------------------------------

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
      incr band_count
    }
  }
}
puts "eco: $band_count routing blockages along the die edges"

# ----------------------------------------------------------------------------
# Wire edits
# ----------------------------------------------------------------------------

# A wire is decoded into its steps and encoded again with some points moved,
# which keeps its shape ids and every other step as they were
proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0  { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      1  { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4  { lappend steps [list point {*}[$decoder getPoint]] }
      5  { lappend steps [list point {*}[$decoder getPoint_ext]] }
      6  { lappend steps [list via [$decoder getVia]] }
      7  { lappend steps [list techvia [$decoder getTechVia]] }
      8  { lappend steps [list rect {*}[$decoder getRect]] }
      9  { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 { break }
      default { flow_error "eco: wire of [$net getName] holds step $op, which is not copied" }
    }
  }
  return $steps
}

proc wire_encode {net steps} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    set rule {}
    if {[lindex $steps [expr {$i + 1}] 0] eq "rule"} {
      set rule [lindex $steps [expr {$i + 1}] 1]
      incr i
    }
    switch [lindex $step 0] {
      path -
      junction {
        $encoder newPath [lindex $step 1] [lindex $step 2] {*}$rule
      }
      point   { $encoder addPoint {*}[lrange $step 1 end] }
      via     { $encoder addVia [lindex $step 1] }
      techvia { $encoder addTechVia [lindex $step 1] }
      rect    { $encoder addRect {*}[lrange $step 1 end] }
      iterm   { $encoder addITerm [lindex $step 1] }
      bterm   { $encoder addBTerm [lindex $step 1] }
      rule    { flow_error "eco: wire of [$net getName] has a rule without a path" }
    }
  }
  $encoder end
}

# The clock root is edited by hand. Left to the router, its 8 um run along
# the south edge came back as 44 um of met1 on a new path, the converter
# port registers saw the clock 1.4 ps later and hold at ff lost 3 ps. The
# run keeps its layer, width and vias and moves 0.26 um north, so that its
# lower edge meets the met3 clearance of 0.3 um.
set point_moves {
  clock_trunk_root_net {{136390 340} {136390 600} {144670 340} {144670 600}}
}
set edited {}
dict for {name moves} $point_moves {
  set net [$block findNet $name]
  set steps {}
  set moved 0
  foreach step [wire_steps $net] {
    if {[lindex $step 0] eq "point"} {
      foreach {from to} $moves {
        if {[lrange $step 1 2] eq $from} {
          set step [list point {*}$to {*}[lrange $step 3 end]]
          incr moved
        }
      }
    }
    lappend steps $step
  }
  if {$moved == 0} {
    flow_error "eco: no point of $name moved"
  }
  wire_encode $net $steps
  lappend edited $net
  puts "eco: $moved points of $name moved"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The listed nets keep their wires, so the router moves only what lies in a
# band and the rest of each net, the clock root's above all, stays as it is.
# With their wires taken out, the root came back with a new topology and
# 57 ps less hold at the slow corner.
set rerouted {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    flow_error "eco: no routed net $name"
  }
  if {$net ni $edited} {
    lappend rerouted $net
  }
}

# Every other wire is fixed while the listed nets route
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $rerouted} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend held_nets [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
puts "eco: [llength $rerouted] nets to route, [llength $held_nets] held"

global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco2_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1

# A metal-only change adds no diode. Antenna misses of the rerouted nets are
# cured with metal bridges, while the other wires stay fixed.
for {set round 0} {$round < 3} {incr round} {
  set antenna_nets [check_antennas -report_file [file join $report_dir eco2_antennas_$round.rpt]]
  puts "eco: $antenna_nets nets over the antenna ratio before round $round"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin -jumper_only
  detailed_route -output_drc [file join $report_dir eco2_drc.rpt] \
    -droute_end_iter $route_end_iteration -verbose 1
}

foreach entry $held_nets {
  lassign $entry net wire_type
  $net setWireType $wire_type
}

# The blockages served the router only. Left in the database they would
# reach the DEF, which the GDS merge reads.
foreach obstruction [$block getObstructions] {
  if {[$obstruction getBBox] ne "NULL" && [[$obstruction getBBox] getTechLayer] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The router reports the wires beside the blockages too. Those are gone
# once the blockages are, and every other marker is a miss.
set report [open [file join $report_dir eco2_drc.rpt]]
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

set antenna_nets [check_antennas -report_file [file join $report_dir eco2_antennas.rpt]]
puts "eco: $antenna_nets nets over the antenna ratio"

# ----------------------------------------------------------------------------
# Checks and record
# ----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    lappend moved "$name added"
  } elseif {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_place $name]} {
    lappend moved "$name changed"
  }
}
if {[dict size $start_place] != [llength [$block getInsts]]} {
  lappend moved "cell count [dict size $start_place] to [llength [$block getInsts]]"
}

set unrouted {}
foreach net $rerouted {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set record [open [file join $::env(FLOW_BUILD) eco2_changes.txt] w]
puts $record "routing blockages     $band_count"
puts $record "nets rerouted         [llength $rerouted]"
puts $record "wires edited          [llength $edited]"
puts $record "nets left unrouted    [llength $unrouted]"
puts $record "cells changed         [llength $moved]"
puts $record "antenna violations    $antenna_nets"
foreach net $rerouted {
  puts $record "rerouted     [$net getName]"
}
foreach net $edited {
  puts $record "edited       [$net getName]"
}
foreach entry $moved {
  puts $record "changed      $entry"
}
close $record

if {[llength $moved] > 0} {
  flow_error "eco: [llength $moved] cells changed, first [lindex $moved 0]"
}
if {[llength $unrouted] > 0} {
  flow_error "eco: nets left without wires: $unrouted"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

extract_corners [file join $::env(FLOW_BUILD) final]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco2_electrical.rpt]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_scene_timing

stage_end
