# ============================================================================
# timing.tcl
# Placed layout timing in one mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lib.tcl

read_libraries 1
read_def [file join $::env(FLOW_BUILD) place.def]
read_sdc $::env(MODE_SDC)

# Ideal clocks, wires estimated from the placement
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
estimate_parasitics -placement

# The clock mux latches borrow time and always show zero slack, so the
# summary takes the worst path that ends elsewhere
set latch_pins {}
foreach pin [all_registers -level_sensitive -data_pins] {
  lappend latch_pins [get_full_name $pin]
}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  if {[get_full_name [get_property $path endpoint]] ni $latch_pins} {
    set worst $path
    break
  }
}
set mode [file rootname [file tail $::env(MODE_SDC)]]
puts [format "%s: worst setup slack %.3f ns to %s, total %.3f ns" $mode \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count 1 -digits 3
