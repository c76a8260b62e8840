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

if {$kind eq "view"} {
  # The view holds the block's case analysis and exceptions. The test top
  # adds the clocks at the pins and the drivers and loads.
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
}
source $::env(TEST_TOP)

# ----------------------------------------------------------------------------
# Slack by interface
# ----------------------------------------------------------------------------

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
      puts "slack $name $check none"
    } else {
      puts [format "slack %s %s %.4f %s" $name $check $worst $end]
    }
  }
}
puts "COMPARE_DONE"
