# ============================================================================
# tree_figures.tcl
# Clock tree figures of each clock, one corner
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source scripts/clock_tree_lib.tcl

#   mode   clocks
set mode_clocks {
  hr     {clk_hr clk_lr clk_sys clk_ring}
  lr     {clk_hr clk_lr clk_sys clk_ring}
  shift  {scan_clk clk_hr clk_lr clk_sys clk_ring}
}
set mode_sample_clocks {hr clk_hr lr clk_lr shift scan_clk}

# Delay cells are the pads of the tree balance, whatever their master, and
# any delay master on the clock network
set pad_pattern    clock_pad_*
set delay_patterns {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# An empty value was not measured and fails. A dash marks a figure that
# does not apply to the clock.
proc figure {mode clock name value {detail ""}} {
  global corner figures
  if {$value eq ""} {
    set shown none
    incr ::failures
  } elseif {$value eq "-" || [string is integer -strict $value]} {
    set shown $value
  } else {
    set shown [format %.3f $value]
  }
  dict set figures $mode $clock $name $shown
  puts [format "TREEFIGURES %-5s %-8s %-4s %-14s %7s %s" $mode $clock $corner $name $shown $detail]
}

# Smallest and largest value of a dict, each with its key
proc extremes {values} {
  set low ""
  set high ""
  dict for {key value} $values {
    if {$low eq "" || $value < [lindex $low 1]} {
      set low [list $key $value]
    }
    if {$high eq "" || $value > [lindex $high 1]} {
      set high [list $key $value]
    }
  }
  return [list $low $high]
}

# The vertex slew alone is the worst over every scene, so a pin that runs
# faster in another mode would show that mode's slew. It is read for the
# one scene instead.
proc pin_slew {pin scene_name} {
  set scene [sta::find_scene $scene_name]
  set worst ""
  foreach vertex [[timer_pin $pin] vertices] {
    foreach edge {rise fall} {
      set slew [sta::time_ui_sta [$vertex slew_scenes_string $edge [list $scene] max false 6]]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc cell_kind {inst} {
  global pad_pattern delay_patterns
  set master [[$inst getMaster] getName]
  if {[string match $pad_pattern [$inst getName]] || [matches_any $master $delay_patterns]} {
    return delay
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return buffer
  }
  return other
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  set corner    [env_value TREE_CORNER]
  set def_file  [env_value TREE_DEF]
  set spef_file [env_value TREE_SPEF]
  set work_dir  [env_value TREE_DIR build/tree_figures]

  set found ""
  foreach {name pvt rules} [concat $corners {typical tt_025C_1v80 nom}] {
    if {$name eq $corner} {
      set found [list $pvt $rules]
    }
  }
  if {$found eq ""} {
    flow_error "unknown corner '$corner'"
  }
  lassign $found pvt rules
  set parasitics [expr {$spef_file eq "" ? "extract" : "spef"}]
  foreach file [concat $def_file $spef_file] {
    if {![file readable $file]} {
      flow_error "input '$file' not found"
    }
  }
  puts "tree figures: $def_file at $corner, parasitics from [expr {$parasitics eq "spef" ? $spef_file : "extraction"}]"

  # --------------------------------------------------------------------------
  # Libraries and layout
  # --------------------------------------------------------------------------

  # One corner per session, so that no figure takes delays of another corner
  read_libraries 0
  read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
  set libraries [list sky130_fd_sc_hd__$pvt]
  foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/$master.lib
    lappend libraries ${master}_TT_1p8V_25C_lib
  }

  read_def $def_file

  if {[env_value TREE_DEFECT] ne ""} {
    puts "applying defect [env_value TREE_DEFECT]"
    source [env_value TREE_DEFECT]
  }

  # --------------------------------------------------------------------------
  # Sinks and network
  # --------------------------------------------------------------------------

  set domain_of [trace_clock_domains]
  lassign [trace_clock_network] clock_drivers sinks
  collect_sinks $sinks
  set detached   [detached_clock_pins]
  set port_sinks [converter_port_sinks]
  puts "tree figures: [dict size $sink_domain] sinks on [dict size $clock_drivers] clock nets"

  # Cell pins of the clock nets, the cells that drive them and the SRAM
  # clock pins
  set block [ord::get_db_block]
  set network_pins {}
  set driver_cells [dict create]
  set macro_pins [dict create]
  foreach net_name [dict keys $clock_drivers] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      set pin [get_full_name [timer_pin [pin_name $iterm]]]
      lappend network_pins $pin
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set driver_cells $pin [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        dict set macro_pins $pin 1
      }
    }
  }
  set network_pins [lsort -unique $network_pins]

  # --------------------------------------------------------------------------
  # Modes
  # --------------------------------------------------------------------------

  # The constraints are read in their form before the tree, as in the
  # clock tree report, and every clock is then propagated.
  set ::clock_tree_built 0
  set waveform [dict create]
  foreach mode [dict keys $mode_clocks] {
    read_mode $mode
    set pairs($mode) [launch_capture_pairs]
  }

  # --------------------------------------------------------------------------
  # Parasitics and scenes
  # --------------------------------------------------------------------------

  file mkdir $work_dir
  read_corner_parasitics $corner $rules $parasitics $spef_file $work_dir
  foreach mode [dict keys $mode_clocks] {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
  }
  sta::worst_slack_cmd max

  # Figures on a net without parasitics would not be those of the layout
  lassign [unannotated_clock_nets $corner $parasitics $clock_drivers] annotation_read unannotated
  if {!$annotation_read} {
    fail "no parasitic annotation report at the $corner corner"
  } elseif {[llength $unannotated]} {
    fail "[llength $unannotated] clock nets without parasitics, for example [lindex $unannotated 0]"
  }

  # --------------------------------------------------------------------------
  # Register latencies
  # --------------------------------------------------------------------------

  # Insertion delay, mean arrival and port register latency are measured
  # with the derates of the constraints, as sign-off measures them. The
  # other figures are nominal.
  set register_latency [dict create]
  foreach mode [dict keys $mode_clocks] {
    set_mode $mode
    source [file join $sdc_dir derates.tcl]
  }
  sta::worst_slack_cmd max
  foreach mode [dict keys $mode_clocks] {
    set_mode $mode
    dict set register_latency $mode [register_latencies ${mode}_$corner]
  }
  foreach mode [dict keys $mode_clocks] {
    set_mode $mode
    unset_timing_derate
  }
  sta::worst_slack_cmd max

  # --------------------------------------------------------------------------
  # Arrivals
  # --------------------------------------------------------------------------

  set arrivals [dict create]
  foreach pin $network_pins {
    dict for {scene clocks} [clock_arrivals $pin] {
      dict set arrivals $scene $pin $clocks
    }
  }

  # --------------------------------------------------------------------------
  # Figures by clock
  # --------------------------------------------------------------------------

  set figures [dict create]
  dict for {mode clocks} $mode_clocks {
    set scene ${mode}_$corner
    set at [expr {[dict exists $arrivals $scene] ? [dict get $arrivals $scene] : {}}]

    # A clock pin that no clock reaches leaves the earliest and latest sink
    # of the mode unknown
    set unclocked $detached
    foreach pin [dict keys $sink_domain] {
      if {![dict exists $at $pin]} {
        lappend unclocked $pin
      }
    }
    if {[llength $unclocked]} {
      fail "mode $mode: [llength $unclocked] clock pins reached by no clock, for example [lindex $unclocked 0]"
    }

    foreach clock $clocks {
      set is_sample [expr {[dict get $mode_sample_clocks $mode] eq $clock}]

      # Sink latencies on active edges
      set latency  [dict create]
      set launched [dict create]
      set captured [dict create]
      dict for {pin domain} $sink_domain {
        if {![dict exists $at $pin $clock]} {
          continue
        }
        set clock_at [dict create $clock [dict get $at $pin $clock]]
        foreach {table edges} [list latency $pin launched $pin,launch captured $pin,capture] {
          set value [edge_latency $clock_at [dict get $sink_edges $edges]]
          if {[dict exists $value $clock]} {
            dict set $table $pin [dict get $value $clock]
          }
        }
      }

      # Insertion delay and mean arrival over the registers
      set registers [dict create]
      if {[dict exists $register_latency $mode $clock]} {
        set registers [dict get $register_latency $mode $clock]
      }
      lassign [extremes $registers] earliest latest
      if {[llength $unclocked] || $earliest eq ""} {
        foreach name {insertion_min insertion_max mean spread} {
          figure $mode $clock $name ""
        }
      } else {
        figure $mode $clock insertion_min [ns [lindex $earliest 1]] "at [lindex $earliest 0]"
        figure $mode $clock insertion_max [ns [lindex $latest 1]] \
          "at [lindex $latest 0], [dict size $registers] registers"
        set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
        figure $mode $clock mean [ns $mean]
        figure $mode $clock spread [ns [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
      }

      # Local skew
      set worst ""
      set worst_pair ""
      dict for {launch captures} $pairs($mode) {
        if {![dict exists $launched $launch]} {
          continue
        }
        dict for {capture end} $captures {
          if {![dict exists $captured $capture]} {
            continue
          }
          set skew [expr {abs([dict get $captured $capture] - [dict get $launched $launch])}]
          if {$worst eq "" || $skew > $worst} {
            set worst $skew
            set worst_pair "from $launch to $end"
          }
        }
      }
      figure $mode $clock skew [expr {$worst eq "" ? "" : [ns $worst]}] $worst_pair

      # Converter port registers, which only the sample clock reaches
      set port_latency [dict create]
      foreach pin $port_sinks {
        if {[dict exists $registers $pin]} {
          dict set port_latency $pin [dict get $registers $pin]
        }
      }
      lassign [extremes $port_latency] earliest latest
      if {$is_sample && [dict size $port_latency] == [llength $port_sinks]} {
        figure $mode $clock port_latency [ns [lindex $latest 1]] "at [lindex $latest 0]"
      } elseif {$is_sample || [dict size $port_latency]} {
        figure $mode $clock port_latency "" \
          "$clock reaches [dict size $port_latency] of [llength $port_sinks] port registers"
      } else {
        figure $mode $clock port_latency -
      }

      # Clock slew
      set worst ""
      set worst_pin ""
      foreach pin $network_pins {
        if {[dict exists $at $pin $clock]} {
          set slew [pin_slew $pin $scene]
          if {$worst eq "" || $slew > $worst} {
            set worst $slew
            set worst_pin $pin
          }
        }
      }
      figure $mode $clock slew [expr {$worst eq "" ? "" : [ns $worst]}] \
        [expr {$worst_pin eq "" ? "" : "at $worst_pin"}]

      # Cells of the tree
      set count [dict create buffer 0 delay 0 other 0]
      dict for {pin inst} $driver_cells {
        if {[dict exists $at $pin $clock]} {
          dict incr count [cell_kind $inst]
        }
      }
      set reached [expr {[dict size $latency] > 0}]
      figure $mode $clock buffers [expr {$reached ? [dict get $count buffer] : ""}] \
        "[dict get $count other] other gates"
      figure $mode $clock delay_cells [expr {$reached ? [dict get $count delay] : ""}]

      # Phases at the mux output and at the latest sample register
      if {$is_sample} {
        lassign [clock_phases $at $mux_output $clock] high low detail
        figure $mode $clock mux_high $high $detail
        figure $mode $clock mux_low  $low
        set far ""
        dict for {pin value} $latency {
          if {[dict get $sink_domain $pin] eq "sample" && ![dict exists $macro_pins $pin]
              && ($far eq "" || $value > [dict get $latency $far])} {
            set far $pin
          }
        }
        if {$far eq ""} {
          figure $mode $clock far_high "" "no sample register on $clock"
          figure $mode $clock far_low  ""
        } else {
          lassign [clock_phases $at $far $clock] high low detail
          figure $mode $clock far_high $high "at $far, $detail"
          figure $mode $clock far_low  $low
        }
      } else {
        foreach name {mux_high mux_low far_high far_low} {
          figure $mode $clock $name -
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Rows
  # --------------------------------------------------------------------------

  set columns {insertion_min insertion_max mean spread skew port_latency slew buffers delay_cells
               mux_high mux_low far_high far_low}
  set file [open [file join $work_dir $corner.csv] w]
  puts $file [join [concat mode clock corner $columns] ,]
  dict for {mode clocks} $mode_clocks {
    foreach clock $clocks {
      set row [list $mode $clock $corner]
      foreach name $columns {
        lappend row [dict get $figures $mode $clock $name]
      }
      puts $file [join $row ,]
    }
  }
  close $file

} message]} {
  fail "stopped: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  file delete [file join $work_dir $corner.csv]
  puts "TREEFIGURES FAIL"
  exit 1
}
puts "TREEFIGURES PASS"
exit 0
