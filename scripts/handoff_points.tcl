# ============================================================================
# handoff_points.tcl
# Timing models of one mode at each transition point
# ============================================================================

set mode $::env(MODE)
set axis $::env(AXIS)

foreach path $::env(LIBERTY) {
  read_liberty $path
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

puts "POINTS_READ_BEGIN"
read_verilog $::env(NETLIST)
link_design demod
read_spef $::env(SPEF)
puts "POINTS_READ_END"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The block's case analysis, clocks and exceptions, without its drivers,
# port budgets and derates. The chip puts its own drivers on the pins and
# applies its own derates, and the model sets aside the port delays.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
rename source tcl_source
proc source {args} {
  if {[file tail [lindex $args end]] in {sdc.tcl adc.tcl stream.tcl ring.tcl scan.tcl derates.tcl}} {
    return
  }
  uplevel 1 [list tcl_source {*}$args]
}
read_sdc $::env(CONSTRAINTS)/demod_$mode.sdc
rename source {}
rename tcl_source source
rename set_driving_cell {}

# The reset ports keep only their timing to the clock edges at which their
# clears are checked. Their cut hold and their bound that ignores clock
# latency would hide the removal and recovery checks.
set reset_ports [get_ports {sample_rst_n sys_rst_n ring_rst_n}]
unset_path_exceptions -from $reset_ports

# ----------------------------------------------------------------------------
# Models at each point
# ----------------------------------------------------------------------------

set clock_names {clk_hr clk_lr clk_sys clk_ring scan_clk}
set clock_ports {}
set data_ports  {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_names} {
    lappend clock_ports $port
  } else {
    lappend data_ports $port
  }
}

set list [open $::env(OUTPUT)/points.txt w]
foreach data $axis {
  foreach clock $axis {
    set_input_transition $data $data_ports
    set_input_transition $clock $clock_ports
    set file [file join $::env(OUTPUT) demod_${data}_${clock}.lib]
    write_timing_model -library_name demod_$mode -cell_name demod $file
    puts $list "$data $clock [file tail $file]"
  }
}
close $list

# The model as the writer gives it at one point, with no transition at the
# pins, for the compare's bad case
set_input_transition 0.0 $data_ports
set_input_transition 0.0 $clock_ports
write_timing_model -library_name demod_$mode -cell_name demod [file join $::env(OUTPUT) single_point.lib]
puts "POINTS_DONE [expr {[llength $axis] * [llength $axis]}] models"
