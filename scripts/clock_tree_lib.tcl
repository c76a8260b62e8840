# ============================================================================
# clock_tree_lib.tcl
# Clock network tracing and arrivals on a layout
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and names
# ----------------------------------------------------------------------------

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

# Flow errors end in the verdict of the script, not in a bare exit.
proc flow_error {message} {
  error $message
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

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Domain, active edges and launched pins of every sink
proc collect_sinks {sinks} {
  global domain_of sink_domain sink_edges sink_outputs inst_sinks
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
}

# Clock pins off the tree, but for tied macro ports
proc detached_clock_pins {} {
  global sink_domain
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
  return $detached
}

# Port registers behind buffers and inverters
proc converter_port_sinks {} {
  global port_inputs port_unit inst_sinks
  set block [ord::get_db_block]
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
  return $port_sinks
}

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------

# Derates are taken out, so each figure is a nominal arrival at its
# corner. The timing budget counts derate and uncertainty apart.
proc read_mode {mode} {
  global sdc_dir waveform
  set_mode $mode
  read_sdc_strict [file join $sdc_dir demod_$mode.sdc]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  foreach clock [all_clocks] {
    dict set waveform [get_name $clock] [list {*}[lrange [$clock waveform] 0 1] [$clock period]]
  }
}

# Parasitics of one corner, from a given file or from the routed wires
proc read_corner_parasitics {corner rules parasitics spef_file work_dir} {
  global rc_rules_dir
  if {$parasitics eq "spef"} {
    read_spef -name $corner $spef_file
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

# Clock nets whose drivers have no parasitics at a corner, after whether
# the annotation report gave its count at all
proc unannotated_clock_nets {corner parasitics clock_drivers} {
  set clock_driver_pins [dict create]
  dict for {net driver} $clock_drivers {
    if {$driver ne ""} {
      dict set clock_driver_pins $driver $net
    }
  }
  set command {report_parasitic_annotation -report_unannotated}
  if {$parasitics ne "placement"} {
    lappend command -name $corner
  }
  with_output_to_variable text $command
  set read [regexp {Found \d+ unannotated drivers} $text]
  set missing {}
  foreach line [split $text \n] {
    set driver [string trim $line]
    if {[dict exists $clock_driver_pins $driver]} {
      lappend missing [dict get $clock_driver_pins $driver]
    }
  }
  return [list $read $missing]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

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

# Edge of a register clock pin that launches, or empty for a pin whose
# cell drives a clock (a clock gate or divider)
proc launching_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {{Reg Clk to Q} {Latch En to Q} combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set found ""
      break
    }
    set found [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $found
}

# Latency of each register's launching edge in one scene, by clock and pin,
# midway between the early and the late arrival. This is the latency that
# the port budgets and sign-off count from. SRAM clock pins and cells that
# drive a clock are left out.
proc register_latencies {scene} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [launching_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [dict create]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_scene clock mark]
            && $path_scene eq $scene} {
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
      }
      $paths finish
    }
    dict for {clock values} $times {
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict set found $clock [get_full_name $pin] $middle
    }
  }
  return $found
}

# Largest latency of any clock, or empty
proc latest {latencies} {
  set values [dict values $latencies]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

# High and low phase in ns at a pin, from the rise and fall arrivals of a
# clock, with the arrivals they came from. Both are empty unless each
# source edge reaches the pin as exactly one pin edge.
proc clock_phases {at pin clock} {
  global waveform
  set high ""
  set low ""
  set detail "no arrival of $clock at $pin"
  if {[dict exists $at $pin $clock rise] && [dict exists $at $pin $clock fall]} {
    set after_rise [dict get $at $pin $clock rise]
    set after_fall [dict get $at $pin $clock fall]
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
  return [list $high $low $detail]
}
