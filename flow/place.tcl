# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

set flow_stage place
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
# A revision may add placer options
if {[info exists place_options]} {
  lappend timing_option {*}$place_options
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# The scan clock reaches the mux as a plain input outside mode shift, so
# repair, and timing-driven placement with it, would buffer it as data and
# put those buffers into the shift clock's latency
set_dont_touch [get_nets scan_clk]

global_placement -density $place_density -random_seed $place_seed {*}$timing_option
stitch_scan_chains
connect_supplies

# Timing-driven placement buffers nets as repair does, so the scan enable
# tree is held from here to its rebuild below
hold_scan_enable_tree 1
global_placement -incremental -density $place_density -random_seed $place_seed {*}$timing_option

# ----------------------------------------------------------------------------
# Cells at the ports
# ----------------------------------------------------------------------------

# These ports connect to logic far from their pins. Each gets a buffer at
# its pin, and an output has its driving gate moved there too, all held,
# so that the long wire is driven by a cell and repair adds stages along
# it. Left to the placer, such cells went to the logic and the
# port or a small gate drove the long wire. The scan output gates take
# scan_mode, which repair leaves alone as a constant in the flow's timing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_clearance [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set port_cells {}
foreach bterm [$block getBTerms] {
  set input [matches_any [$bterm getName] $port_buffer_inputs]
  if {!$input && ![matches_any [$bterm getName] $port_driver_outputs]} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $edge_clearance)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $edge_clearance)}]
  if {$input} {
    set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $buffered
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 1} {
      flow_error "output [$bterm getName] is not driven by a single cell alone"
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend port_cells $driver
    # The port keeps its net, whose name a netlist gives to the port
    set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
    set unbuffered [odb::dbNet_create $block ${name}_net]
    set output [lindex [$net getITerms] 0]
    $output disconnect
    $output connect $unbuffered
    [$cell findITerm A] connect $unbuffered
    [$cell findITerm X] connect $net
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend port_cells $cell
}
puts "place: [llength $port_cells] cells moved to their ports"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Each tied pin gets a tie cell beside it. Synthesis leaves one tie-high
# cell for the whole design, and its net reached the reset synchronizers
# 2 mm away through repair buffers.
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO

settle_fence
estimate_parasitics -placement
repair_design
settle_fence

# Tie cells abutting some gates break the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach cell $port_cells {
  $cell setPlacementStatus FIRM
}

# Legalization moves some fence registers by a few hundred um, so the scan
# enable tree is built again on the legal places. Its buffers inside the
# fence then join it.
build_scan_enable_tree
settle_fence
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins
check_macro_legality
require_constrained_endpoints

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

stage_end
