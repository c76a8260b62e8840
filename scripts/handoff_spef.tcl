# ============================================================================
# handoff_spef.tcl
# Reads one corner's parasitics onto the netlist
# ============================================================================

foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(NETLIST)
link_design demod

puts "SPEF_READ_BEGIN"
read_spef $::env(SPEF)
puts "SPEF_READ_END"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver that loads nothing has no wire, so only drivers with loads count
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set idle 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated driver $name"
    }
  } else {
    incr idle
  }
}
puts "nets [llength [get_nets *]]"
puts "drivers without load $idle"
puts "unannotated drivers with load $unannotated"
