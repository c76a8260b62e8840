# ============================================================================
# clock_tree_report.tcl
# Clock tree figures of a layout against their limits
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ----------------------------------------------------------------------------
# Limits and corners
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

#   corner  Liberty        extraction rules
set corners {
  slow      ss_100C_1v60   max
  fast      ff_n40C_1v95   min
}

set liberty_dir     [file dirname $slow_liberty]
set rc_rules_dir    $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sdc_dir         constraints

set port_inputs  {adc_data* adc_valid adc_trace_start}
set port_unit    u_input_stage.*
set mux_output   u_clock_mux.u_output/Y
set mux_clocks   {hr clk_hr lr clk_lr}

set launch_roles {{Reg Clk to Q} {Latch En to Q}}
set check_roles  {setup hold recovery removal}
set scan_pins    {SCD SCE}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0

proc env_value {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "clock tree: $message"
  incr ::failures
}

# Flow errors end in the verdict below, not in a bare exit.
proc flow_error {message} {
  error $message
}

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

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins are looked up by full name, because bracketed names fail as patterns.
proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    flow_error "pin $name is unknown to the timer"
  }
  return $pin
}

# Clock nets with their drivers, and the register and macro pins they reach
proc trace_clock_network {} {
  global sample_clocks domain_clocks
  set block [ord::get_db_block]
  set drivers [dict create]
  set sinks [dict create]
  foreach port [concat $sample_clocks [dict values $domain_clocks]] {
    set queue [list [[$block findBTerm $port] getNet] $port]
    while {[llength $queue]} {
      set queue [lassign $queue net driver]
      if {$net eq "NULL" || [dict exists $drivers [$net getName]]} {
        continue
      }
      dict set drivers [$net getName] {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        dict set drivers [$net getName] $driver
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gated [$inst findITerm GCLK]
        if {![is_sequential $master]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT"} {
              lappend queue [$output getNet] [get_full_name [timer_pin [pin_name $output]]]
            }
          }
        } elseif {$gated ne "NULL"} {
          lappend queue [$gated getNet] [get_full_name [timer_pin [pin_name $gated]]]
        } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          dict set sinks [pin_name $iterm] 1
        }
      }
    }
  }
  return [list $drivers [dict keys $sinks]]
}

# Launch and capture edges of a clock pin, and the pins it launches
proc pin_roles {pin} {
  global launch_roles check_roles
  set launch {}
  set capture {}
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set role [$edge role]
    set pin_edges [lmap arc [$edge timing_arcs] {$arc from_edge_name}]
    if {$role in $launch_roles} {
      lappend launch {*}$pin_edges
      lappend outputs [$edge to_pin]
    } elseif {$role in $check_roles} {
      lappend capture {*}$pin_edges
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture] $outputs]
}

# Clock pins that a data pin is checked against, cached by cell and port
proc capture_pins {end} {
  global capture_ports check_roles
  set name [get_full_name $end]
  set split [string last / $name]
  if {$split < 0} {
    return {}
  }
  set inst [string range $name 0 [expr {$split - 1}]]
  set key "[get_property [$end instance] ref_name] [string range $name [expr {$split + 1}] end]"
  if {![info exists capture_ports($key)]} {
    set ports {}
    foreach edge [get_timing_edges -to $end] {
      if {[$edge role] in $check_roles} {
        set from [get_full_name [$edge from_pin]]
        lappend ports [string range $from [expr {[string last / $from] + 1}] end]
      }
    }
    set capture_ports($key) [lsort -unique $ports]
  }
  return [lmap port $capture_ports($key) {string cat $inst / $port}]
}

# The unit of a pin, with its register named down to the last hierarchy level
proc over_limit_unit {name} {
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  regsub {\[[0-9]+\]} $instance {[*]} instance
  regsub -all {[0-9]+} $instance {N} instance
  return $instance
}

proc is_scan_pin {name} {
  return [expr {[string range $name [expr {[string last / $name] + 1}] end] in $::scan_pins}]
}

# Launch to capture pins in one domain, over the timed paths of the mode,
# each with a data pin that it is reached at (a functional one if any)
proc launch_capture_pairs {} {
  global sink_domain sink_outputs
  set pairs [dict create]
  dict for {pin outputs} $sink_outputs {
    set domain [dict get $sink_domain $pin]
    set captures [dict create]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set end_name [get_full_name $end]
      foreach capture [capture_pins $end] {
        if {![dict exists $sink_domain $capture] || [dict get $sink_domain $capture] ne $domain} {
          continue
        }
        if {![dict exists $captures $capture] || [is_scan_pin [dict get $captures $capture]]} {
          dict set captures $capture $end_name
        }
      }
    }
    if {[dict size $captures]} {
      dict set pairs $pin $captures
    }
  }
  return $pairs
}

# Latest arrival of each clock edge at a pin, by scene. Only propagated
# clock paths count, because the mux latches also carry the clocks to the
# sinks as data.
proc clock_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [[timer_pin $pin] vertices] 0]
  foreach pin_edge {rise fall} {
    set paths [$vertex path_iterator $pin_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> scene clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [$path arrival]
      if {[dict exists $found $scene $clock $source $pin_edge]} {
        set time [expr {max($time, [dict get $found $scene $clock $source $pin_edge])}]
      }
      dict set found $scene $clock $source $pin_edge $time
    }
    $paths finish
  }
  return $found
}

# Latency over the given pin edges, by clock
proc edge_latency {arrivals edges} {
  global waveform
  set result [dict create]
  dict for {clock sources} $arrivals {
    dict for {source pin_edges} $sources {
      set offset [lindex [dict get $waveform $clock] [expr {$source eq "rise" ? 0 : 1}]]
      dict for {pin_edge time} $pin_edges {
        if {$pin_edge ni $edges} {
          continue
        }
        set latency [expr {$time - $offset}]
        if {![dict exists $result $clock] || $latency > [dict get $result $clock]} {
          dict set result $clock $latency
        }
      }
    }
  }
  return $result
}

# Largest latency of any clock, or empty
proc latest {latencies} {
  set values [dict values $latencies]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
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

  set sink_domain  [dict create]
  set sink_edges   [dict create]
  set sink_outputs [dict create]
  set inst_sinks   [dict create]
  foreach name $sinks {
    set pin [timer_pin $name]
    set full_name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    dict lappend inst_sinks $inst $full_name
    dict set sink_domain $full_name [expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "mixed"}]
    lassign [pin_roles $pin] launch capture outputs
    dict set sink_edges $full_name [lsort -unique [concat $launch $capture]]
    dict set sink_edges $full_name,launch $launch
    dict set sink_edges $full_name,capture $capture
    if {[llength $outputs]} {
      dict set sink_outputs $full_name $outputs
    }
  }
  puts "clock tree: [dict size $sink_domain] sinks on [dict size $clock_drivers] clock nets"

  # Clock pins off the tree, but for tied macro ports
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [pin_name $iterm]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $sink_domain [get_full_name [timer_pin $name]]]} {
        continue
      }
      if {[$master isBlock]} {
        lassign [pin_roles [timer_pin $name]] launch capture outputs
        set off_tree [expr {([llength $launch] || [llength $capture])
                            && [sta::pin_sim_logic_value [timer_pin $name]] ni {0 1}}]
      } else {
        set off_tree [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      }
      if {$off_tree} {
        lappend detached [get_full_name [timer_pin $name]]
      }
    }
  }

  # Port registers behind buffers and inverters
  set port_sinks [dict create]
  foreach pattern $port_inputs {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set queue [list [[$block findBTerm $name] getNet]]
      set found 0
      while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst [$iterm getInst]
          set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
          if {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT"} {
                lappend queue [$output getNet]
              }
            }
          } elseif {[string match $port_unit [$inst getName]]} {
            if {[dict exists $inst_sinks [$inst getName]]} {
              foreach pin [dict get $inst_sinks [$inst getName]] {
                dict set port_sinks $pin 1
              }
              set found 1
            }
          }
        }
      }
      if {!$found} {
        fail "$name reaches no register of $port_unit through buffers alone"
      }
    }
  }
  set port_sinks [dict keys $port_sinks]
  if {![llength $port_sinks]} {
    fail "no converter port register found"
  }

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
    set_mode $mode
    read_sdc_strict [file join $sdc_dir demod_$mode.sdc]
    set_propagated_clock [all_clocks]

    # Derates are taken out, so each figure is a nominal arrival at its
    # corner. The timing budget counts derate and uncertainty apart.
    unset_timing_derate

    foreach clock [all_clocks] {
      dict set waveform [get_name $clock] [list {*}[lrange [$clock waveform] 0 1] [$clock period]]
    }
    set pairs($mode) [launch_capture_pairs]
    puts "clock tree: mode $mode, [dict size $pairs($mode)] launch pins with captures in their domain"
  }

  # --------------------------------------------------------------------------
  # Parasitics and scenes
  # --------------------------------------------------------------------------

  file mkdir $work_dir
  foreach {corner pvt rules} $corners {
    if {$parasitics eq "spef"} {
      read_spef -name $corner [expr {$corner eq "slow" ? $spef_slow : $spef_fast}]
    } elseif {$parasitics eq "extract"} {
      set spef [file join $work_dir $corner.spef]
      file delete $spef
      extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
      write_spef $spef
      if {![file exists $spef]} {
        flow_error "extraction at the $corner corner gave no parasitics, so the layout may not be routed"
      }
      read_spef -name $corner $spef
    }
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
  set clock_driver_pins [dict create]
  dict for {net driver} $clock_drivers {
    if {$driver ne ""} {
      dict set clock_driver_pins $driver $net
    }
  }
  foreach {corner pvt rules} $corners {
    set command {report_parasitic_annotation -report_unannotated}
    if {$parasitics ne "placement"} {
      lappend command -name $corner
    }
    with_output_to_variable text $command
    set annotation_read($corner) [regexp {Found \d+ unannotated drivers} $text]
    set unannotated($corner) {}
    foreach line [split $text \n] {
      set driver [string trim $line]
      if {[dict exists $clock_driver_pins $driver]} {
        lappend unannotated($corner) [dict get $clock_driver_pins $driver]
      }
    }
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
        set high ""
        set low ""
        set detail "no arrival of $clock at $mux_output"
        if {[dict exists $at $mux_output $clock rise] && [dict exists $at $mux_output $clock fall]} {
          set after_rise [dict get $at $mux_output $clock rise]
          set after_fall [dict get $at $mux_output $clock fall]
          if {[dict size $after_rise] == 1 && [dict size $after_fall] == 1} {
            lassign $after_rise rise_edge rise_time
            lassign $after_fall fall_edge fall_time
            set period [lindex [dict get $waveform $clock] 2]
            set first [expr {$fall_time - $rise_time}]
            set second [expr {$period - $first}]
            lassign [expr {$rise_edge eq "rise" ? [list $first $second] : [list $second $first]}] high low
            set high [ns $high]
            set low [ns $low]
            set detail [format "%s %s at %.3f ns, %s at %.3f ns" $clock $rise_edge [ns $rise_time] $fall_edge [ns $fall_time]]
          }
        }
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
