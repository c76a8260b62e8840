# ============================================================================
# handoff_block.tcl
# Reads the abstract and one timing view under a test top
# ============================================================================

read_lef $::env(TECH_LEF)
puts "BLOCK_READ_BEGIN"
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIBERTY)
read_verilog $::env(TOP)
link_design chip_top
puts "BLOCK_READ_END"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster demod]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "size %.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set lef_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "supply [$mterm getName] [$mterm getSigType] $shapes shapes on [lsort -unique $layers]"
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "obstructions [lsort -unique $obstructions]"

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The timer lists a bus under its own name beside its bits
set names [lmap pin [get_lib_pins */demod/*] {get_name $pin}]
set buses {}
foreach name $names {
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    lappend buses $bus
  }
}
set liberty_pins [lmap name $names {expr {$name in $buses ? [continue] : $name}}]

set only_liberty [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
set only_lef     [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
puts "pins lef [llength $lef_pins] liberty [llength $liberty_pins]"
puts "pins missing in lef [llength $only_liberty] [lrange $only_liberty 0 4]"
puts "pins missing in liberty [llength $only_lef] [lrange $only_lef 0 4]"

# ----------------------------------------------------------------------------
# Paths through the block
# ----------------------------------------------------------------------------

# Each port is timed against the clock of its own arcs in the view
foreach {name period} $::env(CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
}
foreach {port clock} $::env(PORT_CLOCKS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
  }
}

foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  if {$path eq ""} {
    puts "no $delay path"
    continue
  }
  puts [format "worst %s slack %.3f from %s to %s" $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> unconstrained
puts "unconstrained endpoints $unconstrained"
