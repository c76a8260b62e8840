# ============================================================================
# synth.tcl
# Synthesis of demod at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library goes first, since it sets the units
read_liberty $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}

# Scan flops are swapped in after the floorplan, so every register must map
# to a plain flop that has a scan twin. and2_0 breaks the npc.2 spacing
# against the cells it abuts.
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__and2_0
}

# Wires come from the technology LEF, not the library's wire load model.
# Valid and enable nets that reach many registers get their buffer trees
# here, so that timing of the netlist means something before placement.
set_layout_estimate -figures {pin_trees 8}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check pairs every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the clock gates that the RTL instantiates
set_clock_gating -off

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $module
}

read_rtl -top demod -ignore_assertions -boxes_by_parameters {*}$blackboxes {*}$::env(RTL_FILES)
link_design

# Kit cells placed by hand in the RTL (clock mux, clock gates, scan output
# gates) stay as written, including the and2 whose chain input is still tied
set kit_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ne ""} {
    lappend kit_cells $cell
  }
}
set_dont_touch $kit_cells

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/demod.v
write_register_record $out_dir/registers.tsv

report_results                  > $out_dir/results.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_cell_usage               > $out_dir/cell_usage.rpt
