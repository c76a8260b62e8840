# ============================================================================
# placement_power.tcl
# Workload power of a layout before routing
# ============================================================================

proc power_error {message} {
  puts "PLACEPOWER ERROR $message"
  exit 1
}

foreach name {POWER_ODB POWER_ACTIVITY FLOW_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_error "$name is not set"
  }
}
set odb_file      $::env(POWER_ODB)
set activity_file $::env(POWER_ACTIVITY)
set spef_file     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/lib.tcl
set_thread_count $thread_count

# Sign-off's fixed SRAM figures
#   master                           mW
set sram_fixed_power {
  sky130_sram_2kbyte_1rw1r_32x512_8  6.0
  sky130_sram_1kbyte_1rw1r_32x256_8  4.0
}
set min_coverage 90.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set typical_liberty $liberty_dir/sky130_fd_sc_hd__[lindex $typical_corner 1].lib
set inputs [list $odb_file $activity_file $tech_lef $cell_lef $typical_liberty constraints/demod_hr.sdc]
foreach master $sram_masters {
  lappend inputs $::env(FLOW_VIEWS)/$master.lef $::env(FLOW_VIEWS)/$master.lib
}
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    power_error "input '$file' not found"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner, mode hr
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_liberty $typical_liberty
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
}
read_db $odb_file
if {[ord::get_db_block] eq "NULL"} {
  power_error "no design in $odb_file"
}

# Clocks of the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/demod_hr.sdc
set_propagated_clock [all_clocks]

# Parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
if {$spef_file eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  read_spef $spef_file
  set parasitics $spef_file
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The activity file calls setters that take transitions per second. The
# router's timer lacks them, so they are given here over set_power_activity,
# whose density counts per user time unit.
set density_scale [sta::unit_scale time]
set named_pins  [dict create]
set named_ports 0

proc ::sta::set_power_pin_activity {pin rate duty} {
  dict set ::named_pins $pin [list $rate $duty]
  set_power_activity -pins $pin -density [expr {$rate * $::density_scale}] -duty $duty
}

# A clock port keeps its clock's activity and warns
proc ::sta::set_power_input_port_activity {port rate duty} {
  incr ::named_ports
  set_power_activity -input_ports $port -density [expr {$rate * $::density_scale}] -duty $duty
}

namespace eval ::so {}
if {[catch {source $activity_file} message]} {
  power_error "reading $activity_file: $message"
}

# Buffers and inverters
set buffer_pattern   {^sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|clkdlybuf)}
set inverter_pattern {^sky130_fd_sc_hd__(inv|bufinv|clkinv)_}
set buffer_cells [dict create]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[regexp $inverter_pattern $master]} {
    dict set buffer_cells $inst inverting 1
  } elseif {[regexp $buffer_pattern $master]} {
    dict set buffer_cells $inst inverting 0
  }
}

# Connected signal pins of cells
set with_activity    0
set without_activity 0
set net_activity     [dict create]
set unnamed_pins     {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {[$pin is_pwr_gnd] || $net eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
    continue
  }
  set inst [$pin instance]
  if {[dict exists $buffer_cells $inst]} {
    dict set buffer_cells $inst [expr {[$pin is_driver] ? "output" : "input"}] $pin
  }
  if {![dict exists $named_pins $pin]} {
    incr without_activity
    lappend unnamed_pins $pin $net
    continue
  }
  incr with_activity

  # Driver first, else the first named load
  if {[$pin is_driver]} {
    dict set net_activity $net [dict get $named_pins $pin]
  } elseif {![dict exists $net_activity $net]} {
    dict set net_activity $net [dict get $named_pins $pin]
  }
}
set pin_count [expr {$with_activity + $without_activity}]
if {!$pin_count} {
  power_error "no cell pins in $odb_file"
}
set coverage [expr {100.0 * $with_activity / $pin_count}]

# Another netlist of the same design renames the buffers that placement
# and repair insert. Across such a chain the activity is that of its
# input, inverted in duty for an inverter.
set buffer_outputs 0
set pending [dict keys $buffer_cells]
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set cell [dict get $buffer_cells $inst]
    if {![dict exists $cell input] || ![dict exists $cell output]} {
      continue
    }
    set input_pin  [dict get $cell input]
    set output_net [[dict get $cell output] net]
    if {[dict exists $net_activity $output_net]} {
      continue
    }
    if {[dict exists $named_pins $input_pin]} {
      lassign [dict get $named_pins $input_pin] rate duty
    } elseif {[dict exists $net_activity [$input_pin net]]} {
      lassign [dict get $net_activity [$input_pin net]] rate duty
    } else {
      lappend waiting $inst
      continue
    }
    if {[dict get $cell inverting]} {
      set duty [expr {1.0 - $duty}]
    }
    dict set net_activity $output_net [list $rate $duty]
    incr buffer_outputs
  }
  if {[llength $waiting] == [llength $pending]} {
    break
  }
  set pending $waiting
}

# Unnamed pins take their net's activity
set transferred 0
foreach {pin net} $unnamed_pins {
  if {[dict exists $net_activity $net]} {
    lassign [dict get $net_activity $net] rate duty
    set_power_activity -pins $pin -density [expr {$rate * $density_scale}] -duty $duty
    incr transferred
  }
}
set covered [expr {$with_activity + $transferred}]
set transferred_coverage [expr {100.0 * $covered / $pin_count}]

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# macro:         SRAM blocks, with sign-off's fixed figure added
# clock:         cells with an output that carries a clock, which takes in
#                clock buffers, inverters, gates, balance pads and the mux gates
# sequential:    other registers and latches
# combinational: the rest, taps and fill included
set scene [sta::cmd_scene]

# Clock network cells
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [$pin instance] 1
  }
}
# Registers and SRAM masters
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells $inst 1
}
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

set groups {macro sequential combinational clock}
foreach group $groups {
  set group_power($group) 0.0
  set group_cells($group) 0
}
set sram_count  0
set fixed_power 0.0
set cell_total  0.0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {$master in $block_masters} {
    if {![dict exists $sram_fixed_power $master]} {
      power_error "block [get_full_name $inst] of $master has no fixed power figure"
    }
    set group macro
    incr sram_count
    set fixed_power [expr {$fixed_power + [dict get $sram_fixed_power $master] * 1e-3}]
  } elseif {[dict exists $clock_cells $inst]} {
    set group clock
  } elseif {[dict exists $register_cells $inst]} {
    set group sequential
  } else {
    set group combinational
  }
  set power [lindex [sta::instance_power $inst $scene] 3]
  set group_power($group) [expr {$group_power($group) + $power}]
  set cell_total [expr {$cell_total + $power}]
  incr group_cells($group)
}

# Cells against the timer's total
set design_total [lindex [sta::design_power $scene] 3]
if {abs($cell_total - $design_total) > 1e-6 * $design_total} {
  power_error [format "cells add to %.6f W, the design to %.6f W" $cell_total $design_total]
}

# SRAMs against the floorplan
set expected_srams 0
foreach {group master pattern count} $macro_groups {
  incr expected_srams $count
}
if {$sram_count != $expected_srams} {
  power_error "$sram_count SRAMs found, the floorplan places $expected_srams"
}

set macro_cells $group_power(macro)
set group_power(macro) [expr {$macro_cells + $fixed_power}]
set total [expr {$cell_total + $fixed_power}]

# Timer's own groups, for reference
report_power

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc milliwatts {watts} {
  return [format "%.3f" [expr {$watts * 1e3}]]
}

puts "PLACEPOWER layout         $odb_file"
puts "PLACEPOWER parasitics     $parasitics"
puts "PLACEPOWER activity       $activity_file"
puts [format "PLACEPOWER pins           %d with activity, %d without, %.1f %% covered, %d ports named" \
  $with_activity $without_activity $coverage $named_ports]
puts [format "PLACEPOWER transferred    %d with activity, %d without, %.1f %% covered, %d pins from their net, %d buffer outputs" \
  $covered [expr {$pin_count - $covered}] $transferred_coverage $transferred $buffer_outputs]
puts [format "PLACEPOWER %-14s %8s mW  %d SRAMs, %s mW in their views and %s mW fixed" macro \
  [milliwatts $group_power(macro)] $sram_count [milliwatts $macro_cells] [milliwatts $fixed_power]]
foreach group {sequential combinational clock} {
  puts [format "PLACEPOWER %-14s %8s mW  %d cells" $group [milliwatts $group_power($group)] $group_cells($group)]
}
puts [format "PLACEPOWER %-14s %8s mW" total [milliwatts $total]]

if {$transferred_coverage < $min_coverage} {
  power_error [format "activity covers %.1f %% of pins after transfer, less than %.0f %%" \
    $transferred_coverage $min_coverage]
}
