# ============================================================================
# gated_groups.tcl
# Arrival budget of each gated clock group
# ============================================================================

# GROUPS_STAGE global_route reads the tree as built, on placement estimates;
# final reads the routed layout and extracts it
set flow_stage [expr {[info exists ::env(GROUPS_STAGE)] ? $::env(GROUPS_STAGE) : "final"}]
if {$flow_stage ni {global_route final}} {
  puts "gated groups: stage '$flow_stage' is neither global_route nor final"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] .. flow resume.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl

set groups_file [file join $::env(FLOW_BUILD) clock_groups.tcl]
if {![file readable $groups_file]} {
  puts "gated groups: no clock groups file $groups_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$flow_stage eq "final"} {
  set report_dir [file join $::env(FLOW_BUILD) reports]
  file mkdir $report_dir
  extract_corners [file join $report_dir gated_groups]
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set scene [sta::find_scene [lindex $timing_modes 0]_[lindex $timing_corners 0]]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set groups [read_clock_groups $groups_file]

proc arrival_of {inst pin} {
  set value [clock_arrival [sta::find_pin [$inst getName]/$pin]]
  if {$value eq ""} {
    flow_error "no clock arrival at [$inst getName]/$pin"
  }
  return $value
}

set rows {}
dict for {group info} $groups {
  lassign $info nets drivers step
  set driver [lindex $drivers 0]
  set gated  [is_clock_gate $driver]
  set input  [expr {$gated ? "CLK" : "A"}]
  set output [expr {$gated ? "GCLK" : "X"}]

  # Tap: the input of the pad farthest from the driver
  set pads [group_pads $driver]
  set tap_arrival [expr {[llength $pads] ? [arrival_of [lindex $pads end] A] : [arrival_of $driver $input]}]
  set pad_delay [expr {[arrival_of $driver $input] - $tap_arrival}]
  set driver_delay [expr {[arrival_of $driver $output] - [arrival_of $driver $input]}]
  set load_net [get_nets -of_objects [sta::find_pin [$driver getName]/$output]]
  set load [expr {[$load_net capacitance $scene max] * 1e12}]

  set arrivals {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach net $nets {
    foreach pin [group_sink_pins $net] {
      set value [clock_arrival $pin]
      if {$value eq ""} {
        flow_error "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $value
      set inst [$block findInst [get_full_name [$pin instance]]]
      lassign [$inst getLocation] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
  }
  if {![llength $arrivals]} {
    flow_error "clock group $group has no sinks"
  }
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lassign [$driver getLocation] driver_x driver_y
  lappend rows [dict create group $group gated $gated step $step driver [$driver getName] \
    cell [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]] \
    x [expr {double($driver_x) / $dbu}] y [expr {double($driver_y) / $dbu}] \
    tap $tap_arrival pads [llength $pads] pad_delay $pad_delay driver_delay $driver_delay load $load \
    sinks [llength $arrivals] span_x [expr {($x_max - $x_min) / $dbu}] span_y [expr {($y_max - $y_min) / $dbu}] \
    mean $mean latest $latest natural [expr {$mean - $pad_delay}] natural_latest [expr {$latest - $pad_delay}]]
}

# ----------------------------------------------------------------------------
# Body target
# ----------------------------------------------------------------------------

# As the trim takes it: the latest mean arrival of a body group without
# its pads. Gates that the revision adds must stay 0.1 ns within the target
# that the other groups set, so that none of them sets it.
proc is_new_gate {row} {
  set patterns [expr {[info exists ::revision_gates] ? $::revision_gates : \
    ([info exists ::leaf_gates] ? $::leaf_gates : {})}]
  return [expr {[dict get $row gated] && [matches_any [plain_name [dict get $row driver]] $patterns]}]
}

set body 0.0
set body_group ""
set old_body 0.0
set old_group ""
foreach row $rows {
  if {[dict get $row step] != $ramp_steps} {
    continue
  }
  set natural [dict get $row natural]
  if {$natural > $body} {
    set body $natural
    set body_group [dict get $row group]
  }
  if {![is_new_gate $row] && $natural > $old_body} {
    set old_body $natural
    set old_group [dict get $row group]
  }
}
set budget [expr {$old_body - 0.1}]
puts [format "GATED body target %.3f ns set by %s" $body $body_group]
puts [format "GATED target without new gates %.3f ns set by %s, budget of a new gate %.3f ns" \
  $old_body $old_group $budget]

puts [format "GATED %-62s %-4s %-9s %7s %7s %4s %6s %6s %6s %7s %5s %9s %6s %6s %6s %s" \
  group kind cell x y pads tap_ns pad_ns gate_ns load_pf sinks span_um mean latest natural verdict]
set misses 0
foreach row [lsort -command {apply {{a b} {string compare [dict get $a group] [dict get $b group]}}} $rows] {
  if {[is_new_gate $row]} {
    set kind new
    set verdict [expr {[dict get $row natural] <= $budget ? "within" : "over"}]
    if {$verdict eq "over"} {
      incr misses
    }
  } else {
    set kind [expr {[dict get $row gated] ? "gate" : "free"}]
    set verdict -
  }
  puts [format "GATED %-62s %-4s %-9s %7.1f %7.1f %4d %6.3f %6.3f %6.3f %7.3f %5d %4.0fx%-4.0f %6.3f %6.3f %6.3f %s" \
    [dict get $row group] $kind [dict get $row cell] [dict get $row x] [dict get $row y] [dict get $row pads] \
    [dict get $row tap] [dict get $row pad_delay] [dict get $row driver_delay] [dict get $row load] \
    [dict get $row sinks] [dict get $row span_x] [dict get $row span_y] [dict get $row mean] \
    [dict get $row latest] [dict get $row natural] $verdict]
}
puts "GATED $misses new gated groups over the budget"
