# ============================================================================
# handoff_outputs.tcl
# Clock-to-output times of one mode at one load
# ============================================================================

set mode $::env(MODE)

foreach path $::env(LIBERTY) {
  read_liberty $path
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

puts "OUTPUTS_READ_BEGIN"
read_verilog $::env(NETLIST)
link_design demod
read_spef $::env(SPEF)
puts "OUTPUTS_READ_END"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# As for the models, without drivers, port budgets and derates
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

# Only the clocks launch. An input delay on a reset port would reach the
# outputs through the clears and stand as an early arrival.
foreach port [all_inputs] {
  foreach clock [all_clocks] {
    catch {unset_input_delay -clock $clock $port}
  }
}

# ----------------------------------------------------------------------------
# Arrival and transition at each output
# ----------------------------------------------------------------------------

set clock_names {clk_hr clk_lr clk_sys clk_ring scan_clk}
set clock_ports [get_ports $clock_names]
set outputs [all_outputs]

# The load is set once, before the first timing update. The parasitics of
# an output net are reduced with the port's load at that update, and a load
# set later is weighed against them by size alone, not added.
set load $::env(LOAD)
set_load 0.0 $outputs
set_load -pin_load $load $outputs

# Every clock rises at 0, so an arrival at an output is the delay from its
# clock pin's rising edge. Each clock launches in turn.
set file [open $::env(OUTPUT)/outputs_$load.txt w]
foreach transition $::env(AXIS) {
  set_input_transition $transition $clock_ports
  foreach clock [all_clocks] {
    foreach other [all_clocks] {
      catch {unset_output_delay -clock $other $outputs}
    }
    set_output_delay 0.0 -clock $clock $outputs
    foreach delay {max min} {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -from $clock -${edge}_to $outputs -path_delay $delay \
                        -group_path_count 10000 -endpoint_path_count 1] {
          set port [get_property $path endpoint]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set slew [get_property [get_ports [get_full_name $port]] slew_${delay}_$edge]
          puts $file [format "%s %s %s %s %s %s %.5f %.5f" $transition $load [get_full_name $port] \
                        [get_name $clock] $delay $edge $arrival $slew]
        }
      }
    }
  }
}
close $file
puts "OUTPUTS_DONE"
