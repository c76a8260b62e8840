# ============================================================================
# handoff.tcl
# Hand-off views of the final layout at one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

set corner             $::env(HANDOFF_CORNER)
set output_dir         $::env(HANDOFF_DIR)
set obstruction_layers {met1 met2 met3 met4}
file mkdir $output_dir
set_thread_count $thread_count

foreach {name pvt rules} [concat $timing_corners $typical_corner] {
  if {$name eq $corner} {
    break
  }
}
if {$name ne $corner} {
  flow_error "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# One corner per session, so that no view takes delays of another corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
set libraries [list sky130_fd_sc_hd__$pvt]
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
  lappend libraries ${master}_TT_1p8V_25C_lib
}
read_db $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The hand-off parasitics, extracted from the layout as sign-off extracts
# them. The router's own extraction read about 9% more wire capacitance.
set spef [file join $output_dir demod_$corner.spef]
if {![file readable $spef]} {
  flow_error "no parasitics $spef"
}

foreach mode $timing_modes {
  set_mode $mode
}
foreach mode $timing_modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  read_spef -corner ${mode}_$corner $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driver cells of the constraints would go into every arc of the
# timing view, where the next level adds its own drivers, so they are left
# out while the constraints are read. The parasitics are read first, since
# the port budgets count from the clock arrival at a register.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}

set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
foreach mode $timing_modes {
  set_mode $mode
  read_sdc_strict [mode_sdc $mode]
}

rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

# The views carry nominal delays, and the chip applies its own derates. The
# writer keeps derates in the input checks but leaves them out of the
# clock-to-output arcs, so a derated view would be derated on one side only.
foreach mode $timing_modes {
  set_mode $mode
  unset_timing_derate
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# These models give the hand-off views their pins, capacitances and limits.
# Their arcs are taken again, at each table point, from the timer.
set model_dir $::env(HANDOFF_MODELS)
file mkdir $model_dir
foreach mode $timing_modes {
  write_timing_model -scene ${mode}_$corner -library_name demod_${mode}_$corner \
    [file join $model_dir demod_${mode}_$corner.lib]
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$corner eq [lindex $typical_corner 0]} {
  # The supply pins of the layout are cut where the straps meet the die
  # edge. Each strap is added to its pin here, in this session only, so the
  # abstract gives the chip the whole grid to strap onto, and met5 needs no
  # obstruction.
  set block [ord::get_db_block]
  foreach net [list $power_net $ground_net] {
    set bterm [$block findBTerm $net]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni $strap_layers} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "handoff: $straps straps added to pin $net"
  }

  set abstract [file join $output_dir demod.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  # Obstructions are kept on the signal layers only. The wells and li1 lie
  # inside the cells, and met5 holds nothing but the straps.
  set file [open $abstract]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep_layer 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [expr {$layer in $obstruction_layers}]
    }
    # From revision 1.2 no wire or via lies within its layer's spacing of
    # the die edge, and the obstructions show that band free
    if {$in_obstruction && $keep_layer && [info exists ::env(HANDOFF_CLEARANCE)]
        && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set tech  [[ord::get_db] getTech]
      set inset [expr {double([[$tech findLayer $layer] getSpacing]) / [$tech getDbUnitsPerMicron]}]
      set line [format "%s%.3f %.3f %.3f %.3f ;" $indent [expr {$x1 + $inset}] [expr {$y1 + $inset}] \
                  [expr {$x2 - $inset}] [expr {$y2 - $inset}]]
    }
    if {$keep_layer} {
      lappend kept $line
    }
  }
  set file [open $abstract w]
  puts -nonewline $file [join $kept \n]
  close $file

  # Logic only, for simulation and timing at the chip
  write_verilog -remove_cells [concat $filler_cells $tap_master] \
    [file join $output_dir demod_without_fill.v]

  # Every cell with its supply pins, for the chip's LVS
  write_verilog -include_pwr_gnd [file join $output_dir demod_with_fill_power.v]
}

puts "handoff: $corner views written to $output_dir"
