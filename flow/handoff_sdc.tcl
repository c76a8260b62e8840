# ============================================================================
# handoff_sdc.tcl
# Resolved constraints of one mode for the chip
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

set mode       $::env(HANDOFF_MODE)
set output_dir $::env(HANDOFF_DIR)
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}

# Both timing corners, as the layout was closed, so that the register
# chosen for each port budget is the one nearest the mean at both
set corner_libraries [dict create]
foreach {corner pvt rules} $timing_corners {
  read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
  dict lappend corner_libraries $corner sky130_fd_sc_hd__$pvt
}
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
  foreach corner [dict keys $corner_libraries] {
    dict lappend corner_libraries $corner ${master}_TT_1p8V_25C_lib
  }
}

read_db $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Scenes and parasitics
# ----------------------------------------------------------------------------

# The parasitics are those of the hand-off, read before the constraints,
# since the port budgets count from the clock arrival at a register
set_mode $mode
dict for {corner libraries} $corner_libraries {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  read_spef -corner ${mode}_$corner [file join $output_dir demod_$corner.spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
read_sdc_strict [mode_sdc $mode]

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

# Every figure is written as the timer holds it, with the port budgets on
# their reference registers. The writer's own header names the tool and
# the libraries of this machine, so it gives way to the banner below.
set path [file join $output_dir demod_$mode.sdc]
write_sdc -mode $mode -digits 6 $path

set file [open $path]
set lines [split [string trimright [read $file] \n] \n]
close $file
set first [lsearch -regexp $lines {^current_design }]
if {$first < 0} {
  flow_error "no current_design in $path"
}

set rule "# [string repeat = 76]"
set file [open $path w]
puts $file $rule
puts $file "# demod_$mode.sdc"
puts $file "# Resolved timing constraints of demod, mode $mode"
puts $file $rule
puts $file ""
puts $file [join [lrange $lines $first end] \n]
close $file

puts "handoff: constraints of mode $mode written to $path"
