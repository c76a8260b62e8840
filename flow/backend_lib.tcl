# ============================================================================
# backend_lib.tcl
# Procedures shared by the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

proc mode_sdc {mode} {
  return [file join $::sdc_dir demod_$mode.sdc]
}

# One scene for every mode and corner, named MODE_CORNER
proc read_mode_constraints {} {
  global timing_modes corner_libraries
  foreach mode $timing_modes {
    set_mode $mode
    read_sdc_strict [mode_sdc $mode]
  }
  foreach mode $timing_modes {
    dict for {corner libraries} $corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
}

# Port budgets count from the mean clock arrival once the tree exists, so
# every mode reads its constraints again with clocks propagated
proc reread_mode_constraints {} {
  global timing_modes
  set ::clock_tree_built 1
  foreach mode $timing_modes {
    set_mode $mode
    read_sdc_strict [mode_sdc $mode]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each corner is extracted with its own rules file, slow with maximum and
# fast with minimum RC, and every scene of that corner reads the result.
proc extract_corners {prefix} {
  global timing_corners rc_rules_dir timing_modes
  foreach {corner pvt rules} $timing_corners {
    set spef $prefix.$corner.spef
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    foreach mode $timing_modes {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc latch_data_pins {} {
  set pins {}
  foreach pin [all_registers -level_sensitive -data_pins] {
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Worst slack that ends elsewhere than at the clock mux latches, which
# borrow time and always show zero slack
proc worst_register_slack {scene path_delay} {
  set latches [latch_data_pins]
  set paths [find_timing_paths -scenes $scene -path_delay $path_delay -group_path_count 50 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {[get_full_name [get_property $path endpoint]] ni $latches} {
      return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return [list 0.0 none]
}

# One line for each scene: setup at the slow corner, hold at both
proc report_scene_timing {} {
  global timing_modes timing_corners
  foreach mode $timing_modes {
    foreach {corner pvt rules} $timing_corners {
      set scene ${mode}_$corner
      set handle [sta::find_scene $scene]
      lassign [worst_register_slack $scene max] setup setup_end
      lassign [worst_register_slack $scene min] hold hold_end
      set setup_total [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}]
      set hold_total  [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e9}]
      puts [format "timing %-11s setup %7.3f ns (total %9.3f) hold %7.3f ns (total %9.3f)" \
        $scene $setup $setup_total $hold $hold_total]
      puts "  worst setup end $setup_end"
      puts "  worst hold end  $hold_end"
    }
  }
}

# Arrivals at the register clock pins and the largest launch to capture
# skew of each clock, scene by scene
proc report_clock_figures {} {
  global timing_modes timing_corners
  foreach mode $timing_modes {
    foreach {corner pvt rules} $timing_corners {
      report_clock_latency -scenes ${mode}_$corner -digits 3
      report_clock_skew -scenes ${mode}_$corner -digits 3
    }
  }
}

# Cells without taps and fill, utilization with taps and macros
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts [format "design: %d cells, utilization %.1f%%" $cells [expr {100.0 * $area / $core_area}]]
}

# Antenna repair on detailed routes, a few rounds. Each round adds diodes or
# bridges and routes the touched nets again, which can break other nets.
proc repair_routed_antennas {report_dir stage} {
  global diode_cell antenna_ratio_margin route_end_iteration
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file [file join $report_dir ${stage}_antennas.rpt]]
    puts "antennas: $violations nets over the ratio before round $round"
    if {$violations == 0} {
      return
    }
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc [file join $report_dir ${stage}_drc.rpt] \
      -droute_end_iter $route_end_iteration -verbose 1
  }
  set violations [check_antennas -report_file [file join $report_dir ${stage}_antennas.rpt]]
  puts "antennas: $violations nets over the ratio after repair"
}

# Clock nets are held while repair runs, so that no data buffer lands in a
# clock path. The mux output is held too, since the netlist gives it no
# clock type.
proc hold_clock_nets {held} {
  set block [ord::get_db_block]
  set mux [[[$block findInst u_clock_mux.u_output] findITerm Y] getNet]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || $net eq $mux} {
      $net setDoNotTouch $held
      incr count
    }
  }
  puts "clock nets: $count [expr {$held ? {held} : {released}}]"
}
