# ============================================================================
# eco_paths.tcl
# Worst setup paths of a layout, its ECO and listed nets
# ============================================================================

set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)
set changes [expr {[info exists ::env(CHANGES)] ? $::env(CHANGES) : ""}]
set cones   [expr {[info exists ::env(CONES)] ? $::env(CONES) : ""}]
set listed  [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}]
set signoff [expr {[info exists ::env(SIGNOFF_TSV)] ? $::env(SIGNOFF_TSV) : ""}]

# The layout before the ECO holds the removed cells and none of the added
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "after"}]

# Sign-off's setup figure and this one may differ by this much (ns)
set tolerance 0.002

proc fail {message} {
  puts "ECOPATHS FAIL $message"
  exit 1
}

proc read_rows {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend rows $line
    }
  }
  close $handle
  return $rows
}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(NETLIST)
link_design demod

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/demod_$mode.sdc

# The port budgets ask for clock arrivals while the SDC is read, and the
# timer then keeps each net's reduced model, which a later port load does
# not reach. The parasitics are therefore read again, as sign-off does.
read_spef $::env(SPEF)

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Parasitics check
# ----------------------------------------------------------------------------

# Unused outputs (COUT, tie cells, spare SRAM outputs) carry no wire, so only
# a driver with a load on its net counts as missing parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found [0-9]+ } $text] != 2} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed line in the annotation report: $name"
  }
  if {$net ni {NULL ""} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated: $name"
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics in $::env(SPEF)"
}

# ----------------------------------------------------------------------------
# ECO changes
# ----------------------------------------------------------------------------

set added   {}
set removed {}
if {$changes ne ""} {
  foreach row [read_rows $changes] {
    switch [lindex $row 0] {
      added   { lappend added [lindex $row 1] }
      removed { lappend removed [lindex $row 1] }
    }
  }
  if {![llength $added]} {
    fail "$changes lists no added cell"
  }
}

set changed_points {}
if {$cones ne ""} {
  set inside 0
  foreach row [read_rows $cones] {
    if {$row eq "changed points"} {
      set inside 1
    } elseif {$inside && [string match "  *" $row]} {
      lappend changed_points [string trim $row]
    } elseif {$inside} {
      break
    }
  }
  if {![llength $changed_points]} {
    fail "$cones lists no changed point"
  }
}

set net_kind [dict create]
if {$listed ne ""} {
  foreach row [read_rows $listed] {
    set fields [split $row \t]
    dict set net_kind [lindex $fields 0] [expr {[llength $fields] > 1 ? [lindex $fields 1] : "listed"}]
  }
  if {![dict size $net_kind]} {
    fail "$listed lists no net"
  }
}

if {$side ni {before after}} {
  fail "SIDE is $side, not before or after"
}
if {$changes ne ""} {
  set present [llength [get_cells -quiet $added]]
  set expected [expr {$side eq "after" ? [llength $added] : 0}]
  if {$present != $expected} {
    fail "$present of [llength $added] added cells of $changes are in $::env(NETLIST), the layout $side the ECO"
  }
  set present [llength [get_cells -quiet $removed]]
  set expected [expr {$side eq "before" ? [llength $removed] : 0}]
  if {$present != $expected} {
    fail "$present of [llength $removed] removed cells of $changes are in $::env(NETLIST), the layout $side the ECO"
  }
}

set cell_kind [dict create]
foreach cell $added {
  dict set cell_kind $cell added
}
foreach cell $removed {
  dict set cell_kind $cell removed
}

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------

set figures [open $out_dir/$mode.tsv w]
set report  [open $out_dir/$mode.rpt w]

proc row {args} {
  puts $::figures [join $args \t]
}

proc slack_of {path_end} {
  format %.4f [sta::time_sta_ui [$path_end slack]]
}

proc start_of {path_end} {
  get_full_name [get_property $path_end startpoint]
}

proc end_of {path_end} {
  get_full_name [$path_end pin]
}

# Latches of the clock mux borrow time and always show zero slack
proc setup_ends {path_ends} {
  lmap path_end $path_ends {
    if {[$path_end is_latch_check] || [$path_end check_role] ne "setup"} continue
    set path_end
  }
}

proc worst {path_ends} {
  set found ""
  foreach path_end $path_ends {
    if {$found eq "" || [$path_end slack] < [$found slack]} {
      set found $path_end
    }
  }
  return $found
}

proc is_register_start {path_end} {
  expr {![[get_property $path_end startpoint] is_top_level_port]}
}

# Every pin of the launch and capture paths, with its cell and net and any
# part that the ECO added, removed or rerouted
proc stages {label path_end} {
  set pins [[$path_end path] pins]
  set capture [$path_end target_clk_path]
  if {$capture ne "NULL"} {
    set pins [concat $pins [$capture pins]]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_full_name [$pin instance]]}]
    set net  [expr {[$pin net] eq "NULL" ? $name : [get_full_name [$pin net]]}]
    set marks {}
    if {[dict exists $::cell_kind $cell]} {
      lappend marks "cell [dict get $::cell_kind $cell]"
    }
    if {[dict exists $::net_kind $net]} {
      lappend marks "net [dict get $::net_kind $net]"
    }
    row stage $label $name $cell $net [expr {[llength $marks] ? [join $marks ", "] : "-"}]
  }
}

proc describe {label path_end} {
  row worst $label [slack_of $path_end] [start_of $path_end] [end_of $path_end] \
    [expr {[$path_end is_path_delay] ? "bounded" : "clocked"}]
  stages $label $path_end
  puts $::report "==== $label"
  # report_checks searches again and can pick another path, so the timer's
  # own report is called on the path end found here
  set options {-format full_clock_expanded -fields {slew cap fanout net} -digits 4}
  sta::parse_report_path_options report_checks options full 0
  with_output_to_variable text [list sta::report_path_ends [list $path_end]]
  puts $::report $text
}

# ----------------------------------------------------------------------------
# Worst setup by start
# ----------------------------------------------------------------------------

row mode $mode
row netlist $::env(NETLIST)
row spef $::env(SPEF)

# The worst path to each endpoint, as sign-off lists them
set ends [setup_ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]]
if {![llength $ends]} {
  fail "no setup path found"
}
set from_registers [lmap path_end $ends { if {![is_register_start $path_end]} continue; set path_end }]
set from_inputs    [lmap path_end $ends { if {[is_register_start $path_end]} continue; set path_end }]
row endpoints [llength $ends] [llength $from_registers] [llength $from_inputs]

set worst_setup [worst $ends]
describe setup $worst_setup
describe setup_from_register [worst $from_registers]
if {[llength $from_inputs]} {
  describe setup_from_input [worst $from_inputs]
}

# ----------------------------------------------------------------------------
# Sign-off's setup figure
# ----------------------------------------------------------------------------

if {$signoff ne ""} {
  set theirs ""
  set theirs_register ""
  foreach line [read_rows $signoff] {
    set fields [split $line \t]
    if {[lrange $fields 0 3] ne {slack max setup 0}} continue
    set slack [lindex $fields 4]
    if {$theirs eq "" || $slack < $theirs} {
      set theirs $slack
    }
    if {[string first / [lindex $fields 6]] >= 0 && ($theirs_register eq "" || $slack < $theirs_register)} {
      set theirs_register $slack
    }
  }
  if {$theirs eq "" || $theirs_register eq ""} {
    fail "no setup rows in $signoff"
  }
  row signoff_file $signoff
  set verdict PASS
  foreach {label own other} [list setup [slack_of $worst_setup] $theirs \
                               setup_from_register [slack_of [worst $from_registers]] $theirs_register] {
    set difference [expr {$own - $other}]
    set match [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    row signoff $label $own [format %.4f $other] [format %+.4f $difference] $match
    puts [format "ECOPATHS %-6s %-20s own %.4f sign-off %.4f %s" $mode $label $own $other $match]
    if {$match ne "PASS"} {
      set verdict FAIL
    }
  }
}

# ----------------------------------------------------------------------------
# ECO logic
# ----------------------------------------------------------------------------

if {[llength $added] && $side eq "after"} {
  set cells [get_cells $added]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set through [setup_ends [find_timing_paths -path_delay max -through $outputs -group_path_count 100 -endpoint_path_count 1]]
  if {![llength $through]} {
    fail "no setup path through the added cells"
  }
  describe eco_cells [worst $through]
  set rank 0
  foreach path_end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $through] 0 9] {
    row eco_path [incr rank] [slack_of $path_end] [start_of $path_end] [end_of $path_end]
  }
}

if {[llength $changed_points]} {
  set points [get_pins -quiet $changed_points]
  if {[llength $points] != [llength $changed_points]} {
    fail "[expr {[llength $changed_points] - [llength $points]}] changed points of $cones are not in $::env(NETLIST)"
  }
  set into [setup_ends [find_timing_paths -path_delay max -to $points -group_path_count 100 -endpoint_path_count 1]]
  if {![llength $into]} {
    fail "no setup path to the changed registers"
  }
  describe eco_registers [worst $into]
}

# ----------------------------------------------------------------------------
# Listed nets
# ----------------------------------------------------------------------------

# A net that this layout does not hold, or that no timed path crosses, is
# written as such, never as a slack
set absent 0
dict for {name kind} $net_kind {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    row net $name $kind absent
    incr absent
    continue
  }
  set path_ends [lmap path_end [find_timing_paths -path_delay max -through $net -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_latch_check]} continue
    set path_end
  }]
  set path_end [worst $path_ends]
  if {$path_end eq ""} {
    row net $name $kind unconstrained
  } else {
    row net $name $kind [slack_of $path_end] [$path_end check_role] [start_of $path_end] [end_of $path_end]
  }
}
if {[dict size $net_kind] && $absent == [dict size $net_kind]} {
  fail "no listed net is in $::env(NETLIST)"
}

# ----------------------------------------------------------------------------
# Flop to flop
# ----------------------------------------------------------------------------

# The worst path to an endpoint can start at a port and hide a register path
# just behind it. Paths from the inputs are cut last, since the cut changes
# every figure above.
set_false_path -from [all_inputs]
set registers [setup_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
if {![llength $registers]} {
  fail "no register to register setup path"
}
describe flop_to_flop [worst $registers]

close $figures
close $report

if {[info exists verdict]} {
  puts "ECOPATHS $verdict $mode"
  if {$verdict ne "PASS"} {
    exit 1
  }
} else {
  puts "ECOPATHS DONE $mode"
}
