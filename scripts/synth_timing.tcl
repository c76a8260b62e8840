# ============================================================================
# synth_timing.tcl
# Setup timing of the synthesized netlist, one mode
# ============================================================================

set mode $::env(MODE)

read_liberty $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design demod

read_sdc constraints/demod_$mode.sdc

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

sta::redirect_file_begin $::env(REPORT)

# Nothing is placed yet, and clock and reset nets are buffered only in layout,
# so recovery slack here is far below what the layout will give
puts "mode $mode, slow corner, ideal clocks, no wire load"
puts ""

# Worst slack of each kind of check, and of setup by unit. Latches that
# borrow show a slack of zero and are left out, and paths under a delay bound
# stand apart from setup.
set worst {}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  if {[$path is_latch_check]} {
    continue
  }
  set role  [expr {[$path is_path_delay] ? "bounded delay" : [$path check_role]}]
  set slack [sta::time_sta_ui [$path slack]]
  set pin   [get_full_name [$path pin]]
  if {![dict exists $worst $role]} {
    dict set worst $role [list $slack $pin]
  }
  set unit [lindex [split $pin ./] 0]
  if {$role eq "setup" && ![dict exists $units $unit]} {
    dict set units $unit [list $slack $pin]
  }
}

dict for {role found} $worst {
  puts [format "worst %-20s %8.3f ns at %s" $role {*}$found]
}
puts ""

puts [format "%-20s %10s   %s" unit setup_ns endpoint]
dict for {unit found} $units {
  puts [format "%-20s %10.3f   %s" $unit {*}$found]
}
puts ""

report_tns -digits 3
report_wns -digits 3
puts ""

check_setup -verbose
puts ""

report_checks -path_delay max -format slack_only -digits 3
puts ""

report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3

sta::redirect_file_end
