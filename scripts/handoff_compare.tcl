# ============================================================================
# handoff_compare.tcl
# Interface slack at the test top, through the view or flat
# ============================================================================

set mode  $::env(MODE)
set kind  $::env(KIND)

foreach path $::env(LIBERTY) {
  read_liberty $path
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

puts "COMPARE_READ_BEGIN"
if {$kind eq "view"} {
  read_liberty $::env(BLOCK_LIBERTY)
  read_verilog $::env(TOP)
  link_design chip_top
} else {
  read_verilog $::env(NETLIST)
  link_design demod
  read_spef $::env(SPEF)
}
puts "COMPARE_READ_END"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set constraints_dir $::env(CONSTRAINTS)
set sample_clock    [dict get {hr clk_hr lr clk_lr shift scan_clk} $mode]
set ::clock_tree_built 1

# The drivers at the pins are those of each point below
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}

if {$kind eq "view"} {
  # The view holds the block's case analysis and exceptions. The test top
  # adds the clocks at the pins and the loads.
  source $constraints_dir/clocks.tcl
  source $constraints_dir/ports.tcl
} else {
  # The block's own port budgets, which count from the clock at a register,
  # give way to those of the test top. The derates are left out, since the
  # views carry nominal delays.
  rename source tcl_source
  proc source {args} {
    if {[file tail [lindex $args end]] in {sdc.tcl adc.tcl stream.tcl ring.tcl scan.tcl derates.tcl}} {
      return
    }
    uplevel 1 [list tcl_source {*}$args]
  }
  read_sdc $constraints_dir/demod_$mode.sdc
  rename source {}
  rename tcl_source source

  # As where the views were written, the reset ports keep their timing to
  # the clock edges that check their clears
  unset_path_exceptions -from [get_ports {sample_rst_n sys_rst_n ring_rst_n}]
}
source $::env(TEST_TOP)

rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

# The loads of the points are pin loads beyond the port. The constraints'
# load stands for the port's wire, which the parasitics replace on the
# flat netlist but not through the view, so it is cleared.
set_load 0.0 [all_outputs]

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

# ----------------------------------------------------------------------------
# Slack by interface and reset pin at each point
# ----------------------------------------------------------------------------

# Each point gives the data pins, the clock pins and the outputs their
# transition or driver and their load. Each point has a session of its
# own. A transition set after a driver is ignored, one set before it
# becomes the driver's input transition, and a load set after the first
# timing update is weighed against the output net's parasitics by size
# alone, not added to them.
foreach {point data clock load} $::env(POINTS) {
  if {[string is double $data]} {
    set_input_transition $data $data_ports
    set_input_transition $clock $clock_ports
  } else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__$data -pin X $data_ports
    set_driving_cell -lib_cell sky130_fd_sc_hd__$clock -pin X $clock_ports
  }
  set_load -pin_load $load [all_outputs]

  foreach {name direction ports budget} $interfaces {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      set end ""
      foreach path [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 100 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set end "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        }
      }
      if {$worst eq ""} {
        puts "slack $point $name $check none"
      } else {
        puts [format "slack %s %s %s %.4f %s" $point $name $check $worst $end]
      }
    }
  }

  # Each reset pin against each clock in turn, with its input delay on that
  # clock alone. The report names the check, so a recovery arc that came out
  # as setup shows.
  foreach reset {sample_rst_n sys_rst_n ring_rst_n} {
    set port [get_ports $reset]
    foreach clock [all_clocks] {
      foreach other [all_clocks] {
        catch {unset_input_delay -clock $other $port}
      }
      set_input_delay 0.0 -clock $clock $port
      foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -from $port -to $clock -path_delay $delay -format full -digits 4
        set text [sta::redirect_string_end]
        set checks [regexp -all -inline {library (\w+) time} $text]
        set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
        if {[llength $checks] == 0 && [llength $slacks] == 0} {
          continue
        }
        if {[llength $checks] != [llength $slacks]} {
          puts "reset $point $reset [get_name $clock] $delay unparsed"
          continue
        }
        foreach {- check} $checks {- slack} $slacks {
          puts [format "reset %s %s %s %s %s %.4f" $point $reset [get_name $clock] $delay $check $slack]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Transitions of the drivers at the pins
# ----------------------------------------------------------------------------

if {![info exists ::env(RANGES)]} {
  puts "COMPARE_DONE"
  exit
}
foreach cell {buf_16 buf_1} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__$cell -pin X [all_inputs]
  set low ""
  set high ""
  foreach port [all_inputs] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $port $property]
      if {$low eq "" || $value < $low} {
        set low $value
      }
      if {$high eq "" || $value > $high} {
        set high $value
      }
    }
  }
  puts [format "range %s %.4f %.4f" $cell $low $high]
}
puts "COMPARE_DONE"
