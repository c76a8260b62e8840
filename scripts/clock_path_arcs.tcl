# ============================================================================
# clock_path_arcs.tcl
# Arcs of the latest port register clock path
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source scripts/clock_tree_lib.tcl

# Blockage search reach, um
set blockage_reach 5.0

proc arcs_fail {message} {
  puts "ARCS FAIL $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc edge_name {mark} {
  return [dict get {^ rise v fall rise rise fall fall} $mark]
}

# ----------------------------------------------------------------------------
# Pins and nets
# ----------------------------------------------------------------------------

# Block port or instance pin of a timer pin
proc db_term {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set term [$block findBTerm [get_full_name $pin]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} {
    flow_error "pin [get_full_name $pin] is not in the layout"
  }
  return $term
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  if {!$found} {
    flow_error "terminal [$term getName] has no location"
  }
  return [list $x $y]
}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [string map {sky130_fd_sc_hd__ ""} [get_property [$pin instance] ref_name]]
}

proc pin_net {pin} {
  set net [[db_term $pin] getNet]
  if {$net eq "NULL"} {
    flow_error "pin [get_full_name $pin] is not connected"
  }
  return $net
}

proc timer_net {db_net} {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    flow_error "net [$db_net getName] is unknown to the timer"
  }
  return $net
}

proc pin_slew {pin edge} {
  return [get_property $pin slew_max_$edge]
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Wire length and segments by layer, vias and point box, in dbu
proc wire_summary {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
  set segments [dict create]
  set vias 0
  set box {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        set layer [[$decoder getLayer] getName]
        dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        dict lappend segments $layer [list {*}$last $x $y]
      }
      set last [list $x $y]
      if {![llength $box]} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    }
  }
  return [list $lengths $vias $box $segments]
}

# Gap in um between a wire segment and a box, zero where they touch
proc segment_gap {segment box} {
  lassign $segment xa ya xb yb
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, $x0 - max($xa, $xb), min($xa, $xb) - $x1)}]
  set dy [expr {max(0, $y0 - max($ya, $yb), min($ya, $yb) - $y1)}]
  return [um [expr {hypot($dx, $dy)}]]
}

# Box of the net's terminals, in dbu
proc term_box {db_net} {
  set points {}
  foreach iterm [$db_net getITerms] {
    lappend points [term_location $iterm]
  }
  foreach bterm [$db_net getBTerms] {
    lappend points [term_location $bterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_text {box} {
  return [format "(%.2f,%.2f)-(%.2f,%.2f)" {*}[lmap value $box {um $value}]]
}

# ----------------------------------------------------------------------------
# Clock path
# ----------------------------------------------------------------------------

# Propagated clock paths at a pin edge of one clock and source edge
proc clock_paths {pin edge clock mark} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> path_clock path_mark]
        && $path_clock eq $clock && $path_mark eq $mark} {
      lappend found $path
    }
  }
  $paths finish
  return $found
}

# Latest clock path to a register clock pin on its active edges, as
# latency from the clock source edge
proc latest_clock_path {pin edges} {
  set best {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge $edges {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set offset [[sta::find_clock $clock] time [edge_name $mark]]
      set latency [expr {([$path arrival] - $offset) * 1e9}]
      if {![llength $best] || $latency > [lindex $best 0]} {
        set best [list $latency $path $edge $clock $mark $offset]
      }
    }
    $paths finish
  }
  return $best
}

# Driving edge of an arc for the edge at its far end
proc from_edge {from to to_edge} {
  if {![$to is_top_level_port] && ![$from is_top_level_port]
      && [get_full_name [$from instance]] eq [get_full_name [$to instance]]} {
    set edges {}
    foreach graph_edge [get_timing_edges -from $from -to $to] {
      foreach arc [$graph_edge timing_arcs] {
        if {[$arc to_edge_name] eq $to_edge} {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
      flow_error "arc [get_full_name $from] to [get_full_name $to] gives $to_edge from '$edges'"
    }
    return [lindex $edges 0]
  }
  return $to_edge
}

# Pins, edges and arrivals (ns) along a path, from its source. Each earlier
# point is the path at that pin whose pins lead the path's own.
proc path_points {path edge clock mark offset} {
  set pins [lreverse [$path pins]]
  set names [lmap pin $pins {get_full_name $pin}]
  set points {}
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {$index < [llength $pins] - 1} {
      set edge [from_edge $pin [lindex $pins [expr {$index + 1}]] $edge]
    }
    set prefix [lrange $names 0 $index]
    set arrival ""
    foreach candidate [clock_paths $pin $edge $clock $mark] {
      if {[lmap step [lreverse [$candidate pins]] {get_full_name $step}] eq $prefix} {
        set time [expr {([$candidate arrival] - $offset) * 1e9}]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
    }
    if {$arrival eq ""} {
      flow_error "no $clock path at [get_full_name $pin] $edge along the latest path"
    }
    set points [linsert $points 0 [list $pin $edge $arrival]]
  }
  return $points
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  set def_file  [env_value ARCS_DEF]
  set spef_file [env_value ARCS_SPEF]
  set mode      [env_value ARCS_MODE]
  set sink_name [env_value ARCS_PIN]
  if {$mode ni {hr lr shift}} {
    arcs_fail "mode '$mode' is not hr, lr or shift"
  }
  set sdc_file [file join $sdc_dir demod_$mode.sdc]
  foreach file [list $def_file $spef_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} {
      arcs_fail "input '$file' not found"
    }
  }
  puts "ARCS input def  $def_file"
  puts "ARCS input spef $spef_file"
  puts "ARCS input mode $mode"

  # --------------------------------------------------------------------------
  # Design at the slow corner
  # --------------------------------------------------------------------------

  read_libraries 1
  read_def $def_file
  read_sdc_strict $sdc_file
  set_propagated_clock [all_clocks]
  unset_timing_derate
  read_spef $spef_file
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]

  # --------------------------------------------------------------------------
  # Port registers
  # --------------------------------------------------------------------------

  lassign [trace_clock_network] clock_drivers sinks
  set inst_sinks [dict create]
  foreach name $sinks {
    dict lappend inst_sinks [string range $name 0 [expr {[string last / $name] - 1}]] \
      [get_full_name [timer_pin $name]]
  }
  set port_sinks [converter_port_sinks]
  if {$::failures || ![llength $port_sinks]} {
    arcs_fail "converter port registers not found"
  }

  # Latest of them, or the one named
  set latest {}
  set unclocked {}
  foreach name $port_sinks {
    if {$sink_name ne "" && $name ne $sink_name} {
      continue
    }
    set pin [timer_pin $name]
    lassign [pin_roles $pin] launch capture
    set edges [lsort -unique [concat $launch $capture]]
    set found [latest_clock_path $pin $edges]
    if {![llength $found]} {
      lappend unclocked $name
      continue
    }
    if {![llength $latest] || [lindex $found 0] > [lindex $latest 0]} {
      set latest [concat $found [list $pin]]
    }
  }
  if {[llength $unclocked]} {
    arcs_fail "[llength $unclocked] port registers without a clock arrival, for example [lindex $unclocked 0]"
  }
  if {![llength $latest]} {
    arcs_fail "no port register [expr {$sink_name eq "" ? "" : "named $sink_name "}]has a clock path"
  }
  lassign $latest latency path edge clock mark offset sink
  set chosen [expr {$sink_name eq "" ? "latest of [llength $port_sinks] port registers" : "named by ARCS_PIN"}]
  puts [format "ARCS sink %s clock %s source %s latency %.3f ns, %s" \
    [get_full_name $sink] $clock [edge_name $mark] $latency $chosen]

  # --------------------------------------------------------------------------
  # Arcs
  # --------------------------------------------------------------------------

  # Path checks
  set points [path_points $path $edge $clock $mark $offset]
  if {[llength $points] < 2} {
    arcs_fail "the clock path to [get_full_name $sink] has no arcs"
  }
  set source_pin [lindex $points 0 0]
  if {![$source_pin is_top_level_port]} {
    arcs_fail "the clock path to [get_full_name $sink] starts at [get_full_name $source_pin], not a port"
  }
  if {abs([lindex $points end 2] - $latency) > 1e-6} {
    arcs_fail "the arcs add up to [lindex $points end 2] ns, not $latency ns"
  }

  # Arc lines
  puts [format "ARCS %-4s %-44s %-10s %-6s %-4s %7s %7s %7s %7s %8s %s" step pin cell kind edge \
    incr_ns at_ns slew_ns load_pf dist_um net]
  set path_nets {}
  set previous {}
  set step 0
  foreach point $points {
    lassign $point pin edge arrival
    set db_net [pin_net $pin]
    set load [expr {[[timer_net $db_net] capacitance $scene max] * 1e12}]
    set distance -
    if {![llength $previous]} {
      set kind source
      set delay 0.0
    } else {
      lassign $previous from - from_arrival
      set delay [expr {$arrival - $from_arrival}]
      if {![$pin is_top_level_port] && ![$from is_top_level_port]
          && [get_full_name [$pin instance]] eq [get_full_name [$from instance]]} {
        set kind cell
      } else {
        set kind wire
        lassign [term_location [db_term $from]] x0 y0
        lassign [term_location [db_term $pin]] x1 y1
        set distance [format %.2f [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
      }
    }
    if {[$db_net getName] ni $path_nets} {
      lappend path_nets [$db_net getName]
    }
    puts [format "ARCS %-4d %-44s %-10s %-6s %-4s %7.3f %7.3f %7.3f %7.4f %8s %s" $step [get_full_name $pin] \
      [pin_cell $pin] $kind $edge $delay $arrival [pin_slew $pin $edge] $load $distance [$db_net getName]]
    set previous $point
    incr step
  }
  puts [format "ARCS total %.3f ns over %d arcs" $latency [expr {[llength $points] - 1}]]

  # --------------------------------------------------------------------------
  # Nets
  # --------------------------------------------------------------------------

  # Every net of the path must carry parasitics, or its wire would count
  # as no delay
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    arcs_fail "the parasitic annotation report gave no count"
  }
  set unannotated [lmap line [split $annotation \n] {string trim $line}]
  if {[get_full_name $source_pin] in $unannotated} {
    arcs_fail "net of port [get_full_name $source_pin] has no parasitics"
  }

  # Net lines

  puts [format "ARCS %-4s %-26s %5s %8s %8s %8s %5s %8s %-44s %-30s %s" net name loads wire_pf \
    route_um hpwl_um vias ratio layers_um term_box wire_box]
  foreach name $path_nets {
    set db_net [$block findNet $name]
    set net [timer_net $db_net]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[get_full_name $driver] in $unannotated} {
        arcs_fail "net $name has no parasitics"
      }
    }
    set summary [wire_summary $db_net]
    if {![llength $summary] || ![dict size [lindex $summary 0]]} {
      arcs_fail "net $name has no routed wire"
    }
    lassign $summary lengths vias wire_box
    set route 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
      set route [expr {$route + [dict get $lengths $layer]}]
      lappend layers [format "%s:%.1f" $layer [um [dict get $lengths $layer]]]
    }
    set terms [term_box $db_net]
    lassign $terms x0 y0 x1 y1
    set hpwl [expr {($x1 - $x0) + ($y1 - $y0)}]
    # Route over half perimeter
    set ratio -
    if {$hpwl > 0} {
      set ratio [format %.2f [expr {double($route) / $hpwl}]]
    }
    set loads [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}]
    puts [format "ARCS %-4s %-26s %5d %8.4f %8.2f %8.2f %5d %8s %-44s %-30s %s" net $name $loads \
      [expr {[$net wire_capacitance $scene max] * 1e12}] [um $route] [um $hpwl] $vias $ratio \
      [join $layers ,] [box_text $terms] [box_text $wire_box]]
  }

  # --------------------------------------------------------------------------
  # Routing blockages
  # --------------------------------------------------------------------------

  # Layer blockages only
  set routing_blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      lappend routing_blockages [list [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  puts "ARCS blockages [llength $routing_blockages] routing blockages in the layout"

  # Nearest one to each net, layer by layer
  foreach name $path_nets {
    set segments [lindex [wire_summary [$block findNet $name]] 3]
    dict for {layer pieces} $segments {
      set nearest {}
      foreach blockage $routing_blockages {
        lassign $blockage blocked box
        if {$blocked ne $layer} {
          continue
        }
        foreach segment $pieces {
          set gap [segment_gap $segment $box]
          if {![llength $nearest] || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $box $segment]
          }
        }
      }
      if {[llength $nearest] && [lindex $nearest 0] <= $blockage_reach} {
        lassign $nearest gap box segment
        puts [format "ARCS blockage %-26s %-5s %-34s gap %5.2f um to wire %s" $name $layer \
          [box_text $box] $gap [box_text $segment]]
      }
    }
  }

} message]} {
  arcs_fail "stopped: $message"
}

puts "ARCS PASS"
exit 0
