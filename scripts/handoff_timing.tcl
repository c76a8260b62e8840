# ============================================================================
# handoff_timing.tcl
# Slack by path group of one mode's constraints
# ============================================================================

set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

foreach path $::env(LEF) {
  read_lef $path
}
# Every library is read before the first scene is made, since a library
# read after it joins the scenes that exist. Scenes name their libraries.
set library_names [dict create]
foreach path [concat $::env(LIBERTY_SLOW) $::env(LIBERTY_FAST)] {
  if {![dict exists $library_names $path]} {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $path
    foreach library [get_libs *] {
      if {[get_name $library] ni $before} {
        dict set library_names $path [get_name $library]
      }
    }
  }
}
set_mode $mode
foreach corner {slow fast} {
  set libraries [lmap path $::env(LIBERTY_[string toupper $corner]) {dict get $library_names $path}]
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
read_verilog $::env(NETLIST)
link_design demod

puts "SPEF_READ_BEGIN"
foreach corner {slow fast} {
  read_spef -corner ${mode}_$corner $::env(SPEF_[string toupper $corner])
}
puts "SPEF_READ_END"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's constraints count their port budgets from the built tree.
# The hand-off file is read from a folder that holds nothing else.
if {$::env(PROJECT_SDC)} {
  set ::clock_tree_built 1
}
puts "SDC_READ_BEGIN"
read_sdc $::env(SDC)
puts "SDC_READ_END"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

foreach {corner delay} {slow max fast min} {
  foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
    puts [format "slack %s %s %-40s %.4f" $corner $delay [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> unconstrained
puts "unconstrained endpoints $unconstrained"
puts "endpoints [llength [sta::endpoints]]"
