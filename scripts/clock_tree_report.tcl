# ============================================================================
# clock_tree_report.tcl
# Clock tree figures of a layout against their limits
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source scripts/clock_tree_lib.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Limits in ns
array set limit {
  insertion     3.6
  skew          0.6
  port_latency  1.5
  mux_phase     5.5
}

set modes   {hr lr shift}
set domains {sample mux sys ring}

# One figure against its limit. An empty value was not measured and fails.
proc figure {mode corner name value limit sense {detail ""}} {
  set unit [expr {[string is integer -strict $limit] ? "%d" : "%.3f"}]
  if {$value eq ""} {
    set shown none
    set verdict FAIL
  } else {
    set shown [format $unit $value]
    set within [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    set verdict [expr {$within ? "PASS" : "FAIL"}]
  }
  puts [format "CLOCKTREE %-5s %-4s %-22s %7s %7s %s" $mode $corner $name $shown [format $unit $limit] $verdict]
  if {$detail ne ""} {
    puts "clock tree:   $detail"
  }
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  set def_file  [env_value CLOCK_DEF]
  set spef_slow [env_value CLOCK_SPEF_SLOW]
  set spef_fast [env_value CLOCK_SPEF_FAST]
  set work_dir  [env_value CLOCK_DIR build/clock_tree]

  if {$spef_slow ne "" || $spef_fast ne ""} {
    set parasitics spef
  } else {
    set parasitics [env_value CLOCK_PARASITICS extract]
  }
  if {$parasitics ni {spef extract placement}} {
    flow_error "parasitics from '$parasitics', not spef, extract or placement"
  }
  foreach file [concat $def_file [expr {$parasitics eq "spef" ? [list $spef_slow $spef_fast] : {}}]] {
    if {$file eq "" || ![file readable $file]} {
      flow_error "input '$file' not found"
    }
  }
  puts "clock tree: $def_file, parasitics from $parasitics"

  # --------------------------------------------------------------------------
  # Libraries and layout
  # --------------------------------------------------------------------------

  read_libraries 0
  set scene_libraries [dict create]
  foreach {corner pvt rules} $corners {
    read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
    dict set scene_libraries $corner sky130_fd_sc_hd__$pvt
  }
  foreach master $sram_masters {
    read_liberty $::env(FLOW_VIEWS)/$master.lib
    foreach {corner pvt rules} $corners {
      dict lappend scene_libraries $corner ${master}_TT_1p8V_25C_lib
    }
  }

  read_def $def_file

  if {[env_value CLOCK_DEFECT] ne ""} {
    puts "applying defect [env_value CLOCK_DEFECT]"
    source [env_value CLOCK_DEFECT]
  }

  # --------------------------------------------------------------------------
  # Sinks and domains
  # --------------------------------------------------------------------------

  set domain_of [trace_clock_domains]
  lassign [trace_clock_network] clock_drivers sinks

  collect_sinks $sinks
  puts "clock tree: [dict size $sink_domain] sinks on [dict size $clock_drivers] clock nets"

  set detached   [detached_clock_pins]
  set port_sinks [converter_port_sinks]

  # --------------------------------------------------------------------------
  # Modes
  # --------------------------------------------------------------------------

  # The constraints are read in their form before the tree, so the port
  # budgets stay on the ideal clock, which no figure here uses. The built
  # form gives them reference pins, which the sign-off SDC procedures track by port
  # across all modes and refuses in the second one.
  set ::clock_tree_built 0

  # A mode takes commands only while it is the newest, so each mode is read
  # and traced in full before the scenes are made.
  set waveform [dict create]
  foreach mode $modes {
    read_mode $mode
    set pairs($mode) [launch_capture_pairs]
    puts "clock tree: mode $mode, [dict size $pairs($mode)] launch pins with captures in their domain"
  }

  # --------------------------------------------------------------------------
  # Parasitics and scenes
  # --------------------------------------------------------------------------

  file mkdir $work_dir
  foreach {corner pvt rules} $corners {
    read_corner_parasitics $corner $rules $parasitics [expr {$corner eq "slow" ? $spef_slow : $spef_fast}] $work_dir
  }

  foreach mode $modes {
    foreach {corner pvt rules} $corners {
      set spef [expr {$parasitics eq "placement" ? {} : [list -spef $corner]}]
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner] {*}$spef
    }
  }

  # Estimated wires
  if {$parasitics eq "placement"} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
    estimate_parasitics -placement
  }

  sta::worst_slack_cmd max

  # Unannotated clock nets
  foreach {corner pvt rules} $corners {
    lassign [unannotated_clock_nets $corner $parasitics $clock_drivers] annotation_read($corner) unannotated($corner)
  }

  # --------------------------------------------------------------------------
  # Arrivals
  # --------------------------------------------------------------------------

  set arrivals [dict create]
  foreach pin [concat [dict keys $sink_domain] [list $mux_output]] {
    dict for {scene clocks} [clock_arrivals $pin] {
      dict set arrivals $scene $pin $clocks
    }
  }

  # --------------------------------------------------------------------------
  # Figures
  # --------------------------------------------------------------------------

  foreach mode $modes {
    foreach {corner pvt rules} $corners {
      set scene ${mode}_$corner
      set at [expr {[dict exists $arrivals $scene] ? [dict get $arrivals $scene] : {}}]

      # Sink latencies on active edges
      set unclocked $detached
      set latency  [dict create]
      set launched [dict create]
      set captured [dict create]
      dict for {pin domain} $sink_domain {
        if {![dict exists $at $pin]} {
          lappend unclocked $pin
          continue
        }
        dict set latency  $pin [edge_latency [dict get $at $pin] [dict get $sink_edges $pin]]
        dict set launched $pin [edge_latency [dict get $at $pin] [dict get $sink_edges $pin,launch]]
        dict set captured $pin [edge_latency [dict get $at $pin] [dict get $sink_edges $pin,capture]]
      }
      figure $mode $corner unclocked_sinks [llength $unclocked] 0 max \
        [expr {[llength $unclocked] ? "for example [lindex $unclocked 0]" : ""}]
      set missing $unannotated($corner)
      figure $mode $corner unannotated_clock_nets [expr {$annotation_read($corner) ? [llength $missing] : ""}] 0 max \
        [expr {[llength $missing] ? "for example [lindex $missing 0]" : ""}]

      set reported $domains
      foreach domain [lsort -unique [dict values $sink_domain]] {
        if {$domain ni $reported} {
          lappend reported $domain
        }
      }

      # Insertion delay
      foreach domain $reported {
        set worst ""
        set worst_pin ""
        dict for {pin value} $latency {
          set value [latest $value]
          if {[dict get $sink_domain $pin] eq $domain && $value ne "" && ($worst eq "" || $value > $worst)} {
            set worst $value
            set worst_pin $pin
          }
        }
        figure $mode $corner insertion.$domain [expr {$worst eq "" ? "" : [ns $worst]}] $limit(insertion) max \
          [expr {$worst_pin eq "" ? "" : "at $worst_pin"}]
      }

      # Local skew
      foreach domain $reported {
        set worst ""
        set worst_pair ""
        set functional ""
        set functional_pair ""
        set over_limit [dict create]
        set over_worst [dict create]
        dict for {launch captures} $pairs($mode) {
          if {[dict get $sink_domain $launch] ne $domain || ![dict exists $launched $launch]} {
            continue
          }
          set from [dict get $launched $launch]
          dict for {capture end} $captures {
            if {![dict exists $captured $capture]} {
              continue
            }
            dict for {clock time} [dict get $captured $capture] {
              if {![dict exists $from $clock]} {
                continue
              }
              set skew [expr {abs($time - [dict get $from $clock])}]
              if {$skew > $limit(skew) * 1e-9} {
                set key "[over_limit_unit $launch] to [over_limit_unit $end][expr {[is_scan_pin $end] ? { (scan)} : {}}]"
                dict incr over_limit $key
                if {![dict exists $over_worst $key] || $skew > [dict get $over_worst $key]} {
                  dict set over_worst $key $skew
                }
              }
              if {$worst eq "" || $skew > $worst} {
                set worst $skew
                set worst_pair "$launch to $end"
              }
              if {![is_scan_pin $end] && ($functional eq "" || $skew > $functional)} {
                set functional $skew
                set functional_pair "$launch to $end"
              }
            }
          }
        }
        # Pairs over the limit, by the units of launch and capture
        dict for {key count} $over_limit {
          puts [format "clock tree:   over the skew limit: %d pairs %s, worst %.3f ns" \
            $count $key [ns [dict get $over_worst $key]]]
        }
        figure $mode $corner skew.$domain [expr {$worst eq "" ? "" : [ns $worst]}] $limit(skew) max \
          [expr {$worst_pair eq "" ? "" : "from $worst_pair"}]
        if {$functional ne "" && $functional_pair ne $worst_pair} {
          puts [format "clock tree:   %.3f ns without scan paths, from %s" [ns $functional] $functional_pair]
        }
      }

      # Converter port registers
      set worst ""
      set worst_pin ""
      foreach pin $port_sinks {
        if {![dict exists $latency $pin]} {
          set worst ""
          set worst_pin "$pin unclocked"
          break
        }
        set value [latest [dict get $latency $pin]]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set worst_pin "at $pin"
        }
      }
      figure $mode $corner port_latency [expr {$worst eq "" ? "" : [ns $worst]}] $limit(port_latency) max $worst_pin

      # Mux output phases
      if {[dict exists $mux_clocks $mode]} {
        set clock [dict get $mux_clocks $mode]
        lassign [clock_phases $at $mux_output $clock] high low detail
        figure $mode $corner mux_high $high $limit(mux_phase) min $detail
        figure $mode $corner mux_low  $low  $limit(mux_phase) min
      }
    }
  }

} message]} {
  fail "stopped: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CLOCKTREE FAIL"
  exit 1
}
puts "CLOCKTREE PASS"
exit 0
