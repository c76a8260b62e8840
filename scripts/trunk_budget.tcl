# ============================================================================
# trunk_budget.tcl
# Sample clock trunk, stage by stage, on extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set mode      [expr {[info exists ::env(TRUNK_MODE)] ? $::env(TRUNK_MODE) : "hr"}]
set def_file  $::env(TRUNK_DEF)
set spef_file $::env(TRUNK_SPEF)
foreach file [list $def_file $spef_file] {
  if {![file readable $file]} {
    puts "trunk budget: input '$file' not found"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

read_libraries 1
read_def $def_file
read_sdc_strict constraints/demod_$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $spef_file
report_worst_slack -max

# Latest rising arrival of the propagated clock, in ns. Pin properties also
# count the clock carried as data through the mux latches.
# Behind an inverting stage the rising clock edge arrives as a fall.
proc clock_arrival {pin} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [\^v]max \S+ \^ \(clock prop\)} [$path tag]]} {
        set time [expr {[$path arrival] * 1e9}]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
    }
    $paths finish
  }
  return $arrival
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One line for each trunk net: the driver's cell and input arrival, its
# delay, the net's load and wire, the slew at both ends and the arrival at
# the farthest load.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
puts [format "TRUNK %-26s %-10s %7s %7s %7s %7s %7s %7s %7s" net driver in_ns cell_ns load_pf \
  slew_out wire_ns slew_far far_ns]
foreach db_net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set name [$db_net getName]
  if {![regexp {^clock_trunk_\w+_net$} $name] || [string match *_first_net $name]} {
    continue
  }
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set inst [$driver instance]
  set cell [string map {sky130_fd_sc_hd__ ""} [get_property $inst ref_name]]

  # A strong driver counts from the input of its first inverter
  set first [$block findInst [string map {_net _first} $name]]
  set source [expr {$first eq "NULL" ? [get_full_name $inst] : [$first getName]}]
  set input [sta::find_pin $source/A]
  if {$first ne "NULL"} {
    set cell "[string map {sky130_fd_sc_hd__ ""} [[$first getMaster] getName]]+$cell"
  }

  set far ""
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set arrival [clock_arrival $load]
    if {$arrival ne "" && ($far eq "" || $arrival > [clock_arrival $far])} {
      set far $load
    }
  }
  set in_time  [clock_arrival $input]
  set out_time [clock_arrival $driver]
  set far_time [clock_arrival $far]
  set load [expr {[$net capacitance $scene max] * 1e12}]
  puts [format "TRUNK %-26s %-10s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $name $cell $in_time \
    [expr {$out_time - $in_time}] $load [pin_slew $driver] [expr {$far_time - $out_time}] \
    [pin_slew $far] $far_time]
}
