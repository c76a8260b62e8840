# ============================================================================
# check_floorplan.tcl
# Placed layout and flow settings against floorplan targets
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization is held at placement, before the clock tree and later repair,
# to within 1.5 points of the target
array set target {
  utilization      0.45
  utilization_band 0.015
  aspect           1.5
  aspect_band      0.02
  sum_limit_um     3800.0
  x_ns_per_mm      0.59
  y_ns_per_mm      0.48
  reach_ns         1.9
  west_top_um      600.0
  clock_corner_um  100.0
  min_halo_um      2.0
  macro_spacing_um 60.0
  top_pitch_um     6.9
  top_offset_um    0.8
  top_tolerance_um 0.5
  scan_fanout      32
}
set target(signal_layers) {met1 met2 met3 met4}
set target(grid_layers)   {met1 met4 met5}
set target(chains)        {0 sample 1 sample 2 sample 3 sample 4 sample 5 sample 6 sys 7 ring}
set target(clocks)        {sample {clk_hr clk_lr scan_clk} sys {clk_sys} ring {clk_ring}}
set target(orientation)   {R0 R0 G0 R0 G1 R0 G2 R0 G3 MX P0 MX P1 MX P2 R0 P3 R0}
set target(edges) {
  west  {adc_* clk_hr clk_lr scan_clk rate_sel sample_rst_n}
  east  {m_axis_* clk_sys sys_rst_n}
  north {ring_* clk_ring ring_rst_n}
  south {scan_in* scan_out* scan_en scan_mode}
}

set failures 0

proc report {rule ok text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {[info exists ::env(CHECK_DEFECT)]} {
  puts "applying defect $::env(CHECK_DEFECT)"
  source $::env(CHECK_DEFECT)
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

report settings.utilization [expr {$target_utilization == $target(utilization)}] \
  "flow aims at [expr {100 * $target_utilization}]%"
report settings.aspect [expr {$aspect_ratio == $target(aspect)}] "flow aims at $aspect_ratio:1"
report settings.reach [expr {$reach_sum_limit == $target(sum_limit_um) && $reach_x_ns_per_mm == $target(x_ns_per_mm) \
  && $reach_y_ns_per_mm == $target(y_ns_per_mm) && $reach_limit_ns == $target(reach_ns)}] \
  "fence from x + y <= $reach_sum_limit um and ${reach_x_ns_per_mm}x + ${reach_y_ns_per_mm}y <= $reach_limit_ns ns"
set chain_map {}
dict for {domain chains} $scan_chains {
  foreach chain $chains {
    lappend chain_map $chain $domain
  }
}
report settings.chains [expr {[lsort -stride 2 -integer -index 0 $chain_map] eq $target(chains)}] \
  "chains by domain: $chain_map"
set layer_stack {met1 met2 met3 met4 met5}
set signal_range [lrange $layer_stack [lsearch $layer_stack [lindex $signal_layers 0]] \
                                      [lsearch $layer_stack [lindex $signal_layers end]]]
report settings.signal_layers [expr {$signal_range eq $target(signal_layers)}] "signals on [join $signal_layers ..]"
report settings.grid_layers [expr {[lsort [concat $rail_layer $strap_layers]] eq $target(grid_layers)}] \
  "grid on $rail_layer and [join $strap_layers {, }]"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
report outline.utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_band)}] \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f x %.0f um), target %.1f%% +- %.1f" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height \
    [expr {100 * $target(utilization)}] [expr {100 * $target(utilization_band)}]]
set aspect [expr {$core_width / $core_height}]
report outline.aspect [expr {abs($aspect - $target(aspect)) <= $target(aspect_band)}] \
  [format "core %.3f:1 with the long side east-west, die %.1f x %.1f um" $aspect [um [$die dx]] [um [$die dy]]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros [dict create]
set found_ok 1
foreach {group master pattern count} $macro_groups {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    set found_ok 0
  }
  set index 0
  foreach name [lsort -dictionary $names] {
    dict set macros $group$index [$block findInst $name]
    incr index
  }
}
report macros.found $found_ok "[dict size $macros] macros by master and path"

set legal_ok 1
set legal_notes {}
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
dict for {label inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal_ok 0
    lappend legal_notes "$label off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal_ok 0
    lappend legal_notes "$label outside the core"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal_ok 0
      lappend legal_notes "$label overlaps $other"
    }
  }
  lappend placed $label $box
}
report macros.legal $legal_ok "on grid, inside the core, no overlap [join $legal_notes {, }]"

set orientation_notes {}
dict for {label orientation} $target(orientation) {
  if {[dict exists $macros $label] && [[dict get $macros $label] getOrient] ne $orientation} {
    lappend orientation_notes "$label is [[dict get $macros $label] getOrient], not $orientation"
  }
}
report macros.orientation [expr {![llength $orientation_notes]}] \
  "row M and upper P pair R0, lower P pair MX, G2 R0 and G3 MX [join $orientation_notes {, }]"

# Port 0 of each macro, by the mean height of its din0 pins
proc port_height {inst port} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match ${port}\\\[* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0}]
}

set port_notes {}
foreach label {R0 G0 G1} {
  set inst [dict get $macros $label]
  if {[port_height $inst din0] > [[$inst getBBox] yMin] + 5 * $dbu} {
    lappend port_notes "$label port 0 does not face south"
  }
}
set lower_top    [expr {min([[[dict get $macros P0] getBBox] yMax], [[[dict get $macros P1] getBBox] yMax])}]
set upper_bottom [expr {max([[[dict get $macros P2] getBBox] yMin], [[[dict get $macros P3] getBBox] yMin])}]
foreach label {P0 P1 P2 P3} {
  set height [port_height [dict get $macros $label] din0]
  if {$height < $lower_top - 5 * $dbu || $height > $upper_bottom + 5 * $dbu} {
    lappend port_notes "$label port 0 does not face the channel"
  }
}
set channel [um [expr {$upper_bottom - $lower_top}]]
report macros.ports [expr {![llength $port_notes]}] \
  [format "row M port 0 south, P port 0 into a %.1f um channel %s" $channel [join $port_notes {, }]]

set spacing_notes {}
foreach {west east} {R0 G0 G0 G1 P0 P1 P2 P3} {
  set gap [um [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]]
  if {$gap < $target(macro_spacing_um) - 0.01} {
    lappend spacing_notes [format "%s to %s %.1f um" $west $east $gap]
  }
}
report macros.spacing [expr {![llength $spacing_notes]}] \
  "side-by-side macros at least $target(macro_spacing_um) um apart [join $spacing_notes {, }]"

set strip_ok 1
foreach label {G2 G3} {
  if {[[[dict get $macros $label] getBBox] xMax] >= [[[dict get $macros P0] getBBox] xMin]} {
    set strip_ok 0
  }
}
report macros.west_strip $strip_ok "G2 and G3 lie west of the P block"

set top_notes {}
dict for {label inst} $macros {
  set top [um [[$inst getBBox] yMax]]
  set rest [expr {fmod($top - $target(top_offset_um), $target(top_pitch_um))}]
  set rest [expr {min($rest, $target(top_pitch_um) - $rest)}]
  if {$rest > $target(top_tolerance_um)} {
    lappend top_notes [format "%s top at %.2f um" $label $top]
  }
}
report macros.top_edge [expr {![llength $top_notes]}] \
  "top edges $target(top_offset_um) um above a multiple of $target(top_pitch_um) um [join $top_notes {, }]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($target(min_halo_um) * $dbu)}]
set row_notes {}
dict for {label inst} $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && \
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend row_notes "row [$row getName] within the halo of $label"
      break
    }
  }
}
report keepout.halo [expr {![llength $row_notes]}] \
  "no row within $target(min_halo_um) um of a macro [join [lrange $row_notes 0 3] {, }]"

set channel_notes {}
foreach {west east} {R0 G0 G0 G1 P0 P1 P2 P3} {
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  set y [expr {(max([$west_box yMin], [$east_box yMin]) + min([$west_box yMax], [$east_box yMax])) / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend channel_notes "$west to $east open"
  }
}
report keepout.channels [expr {![llength $channel_notes]}] \
  "soft blockages over the channels between side-by-side macros [join $channel_notes {, }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
  global die
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    return [list west [$box yMin] $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [$box yMin] $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [$box xMin] $layer]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north [$box xMin] $layer]
  }
  return [list inside 0 $layer]
}

set edge_notes {}
set layer_notes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] edge along layer
  set expected none
  dict for {side patterns} $target(edges) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    lappend edge_notes "$name on $edge, not $expected"
  } elseif {$edge eq "west" && [um $along] > $target(west_top_um)} {
    lappend edge_notes "$name above $target(west_top_um) um"
  } elseif {$edge eq "west" && $name in {clk_hr clk_lr scan_clk} && [um $along] > $target(clock_corner_um)} {
    lappend edge_notes "$name not at the SW corner"
  } elseif {$edge eq "south" && $along > [$die xMax] / 2} {
    lappend edge_notes "$name in the east half"
  }
  if {$layer ni $target(signal_layers)} {
    lappend layer_notes "$name on $layer"
  }
}
report pins.edges [expr {![llength $edge_notes]}] "ports by interface [join [lrange $edge_notes 0 5] {, }]"
report pins.layers [expr {![llength $layer_notes]}] "signal pins on [join $target(signal_layers) {, }] [join $layer_notes {, }]"

set order_notes {}
set last_edge {}
foreach {edge layer start pitch buses} $pin_plan {
  if {$edge ne $last_edge} {
    set last -1
    set last_edge $edge
  }
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $bus || [string match "$bus\\\[*" [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $bits] {
      lassign [pin_place [$block findBTerm $name]] side along
      if {$along <= $last} {
        lappend order_notes "$name out of order"
      }
      set last $along
    }
  }
}
report pins.order [expr {![llength $order_notes]}] "data-flow order along each edge [join [lrange $order_notes 0 3] {, }]"

set supply_notes {}
foreach net [list $power_net $ground_net] {
  set sides {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} { dict set sides west 1 }
        if {[$box xMax] == [$die xMax]} { dict set sides east 1 }
        if {[$box yMin] == [$die yMin]} { dict set sides south 1 }
        if {[$box yMax] == [$die yMax]} { dict set sides north 1 }
      }
    }
  }
  if {[dict size $sides] != 4} {
    lappend supply_notes "$net on [join [dict keys $sides] {, }]"
  }
}
report pins.supply [expr {![llength $supply_notes]}] "supply pins on all four edges [join $supply_notes {, }]"

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Every clock pin that a port reaches through gates and clock gates
array set reached {}
dict for {domain ports} $target(clocks) {
  foreach port $ports {
    set visited [dict create]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
        continue
      }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend reached([$inst getName]) $port
          lappend sink_pins([$inst getName]) $iterm
          set gated [$inst findITerm GCLK]
          if {$gated ne "NULL"} {
            lappend nets [$gated getNet]
          }
        } elseif {![has_clock_pin $master]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
}
array set domain_of {}
foreach name [array names reached] {
  set ports [lsort -unique $reached($name)]
  dict for {domain clocks} $target(clocks) {
    if {$ports eq [lsort $clocks]} {
      set domain_of($name) $domain
    }
  }
  if {![info exists domain_of($name)]} {
    set domain_of($name) [expr {[llength $ports] == 1 && $ports in {clk_hr clk_lr} ? "mux" : "mixed"}]
  }
}

# ----------------------------------------------------------------------------
# Sample clock reach
# ----------------------------------------------------------------------------

set sinks 0
set worst_sum 0.0
set worst_delay 0.0
set reach_notes {}
foreach name [array names domain_of] {
  if {$domain_of($name) ne "sample"} {
    continue
  }
  foreach iterm [lsort -unique $sink_pins($name)] {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sum [expr {$x + $y}]
    set delay [expr {$target(x_ns_per_mm) * $x / 1000.0 + $target(y_ns_per_mm) * $y / 1000.0}]
    set worst_sum [expr {max($worst_sum, $sum)}]
    set worst_delay [expr {max($worst_delay, $delay)}]
    if {$sum > $target(sum_limit_um) || $delay > $target(reach_ns)} {
      lappend reach_notes [format "%s at (%.0f, %.0f)" $name $x $y]
    }
    incr sinks
  }
}
report reach.sinks [expr {$sinks > 0 && ![llength $reach_notes]}] \
  [format "%d sample-domain sinks, largest x + y %.0f um, largest estimate %.3f ns %s" \
    $sinks $worst_sum $worst_delay [join [lrange $reach_notes 0 3] {, }]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc is_scan {inst} {
  return [regexp {__s(e)?df} [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells of the kit
proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
  set result {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend result $iterm
      }
    }
  }
  return $result
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_gate_for {chain} {
  global block
  set inst [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

set chained [dict create]
set chain_notes {}
set domain_notes {}
set lengths {}
foreach {chain domain} $target(chains) {
  set gate [scan_gate_for $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set ended 0
  while {!$ended} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan $inst]} {
        lappend next $inst
      } elseif {$inst eq $gate && $pin eq "B"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend chain_notes "chain $chain breaks after [llength $members] flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_notes "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_notes "chain $chain ends on an open Q"
      break
    }
  }
  lappend lengths $chain [llength $members]
  set foreign 0
  foreach inst $members {
    set name [$inst getName]
    if {![info exists domain_of($name)] || $domain_of($name) ne $domain} {
      incr foreign
    }
  }
  if {$foreign} {
    lappend domain_notes "chain $chain has $foreign flops outside the $domain domain"
  }
  set chain_members($chain) $members
}
report scan.chains [expr {![llength $chain_notes]}] "eight chains from scan_in to the scan_out gates, lengths $lengths [join $chain_notes {, }]"
report scan.domains [expr {![llength $domain_notes]}] "each chain in its own domain [join $domain_notes {, }]"

# A tail that feeds exactly one register through D, from a foreign source,
# is a synchronizer's first stage
set tail_notes {}
foreach {chain domain} $target(chains) {
  set tail [lindex $chain_members($chain) end]
  if {$tail eq ""} {
    continue
  }
  set functional {}
  foreach iterm [loads_through_buffers [[$tail findITerm Q] getNet]] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SCD" && [$iterm getInst] ne [scan_gate_for $chain]} {
      lappend functional $iterm
    }
  }
  if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
    set source_net [[$tail findITerm D] getNet]
    set source foreign
    # Buffers and inverters between two flops are looked through. Repair
    # after placement turns buffers into inverter pairs.
    for {set step 0} {$step < 16 && $source_net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$source_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[info exists domain_of([$driver getName])]} {
        set source $domain_of([$driver getName])
        break
      }
      # A synchronizer's first stage takes its D straight from the other
      # domain, so logic in front of D makes the tail an ordinary register
      if {![is_buffer $driver]} {
        if {![[$driver getMaster] isSequential]} {
          set source $domain
        }
        break
      }
      set source_net [[$driver findITerm A] getNet]
    }
    if {$source ne $domain} {
      lappend tail_notes "chain $chain ends on [$tail getName]"
    }
  }
}
report scan.tails [expr {![llength $tail_notes]}] "no chain ends on a synchronizer's first stage [join $tail_notes {, }]"

set coverage_notes {}
set scan_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set is_flop [regexp {__s?e?df[a-z]+_[0-9]+$} $master]
  if {!$is_flop} {
    continue
  }
  set in_mux [expr {[info exists domain_of($name)] && $domain_of($name) eq "mux"}]
  if {$in_mux && [is_scan $inst]} {
    lappend coverage_notes "clock mux flop $name is scanned"
  } elseif {!$in_mux && ![dict exists $chained $name]} {
    lappend coverage_notes "$name is on no chain"
  }
  if {[is_scan $inst]} {
    incr scan_count
  }
}
report scan.coverage [expr {![llength $coverage_notes]}] \
  "$scan_count scan flops, every flop outside the clock mux on a chain [join [lrange $coverage_notes 0 3] {, }]"

set enable_net [[[$block findInst $scan_enable_gate] findITerm X] getNet]
set enabled [dict create]
foreach iterm [loads_through_buffers $enable_net] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
set missing 0
foreach name [dict keys $chained] {
  if {![dict exists $enabled $name]} {
    incr missing
  }
}
set root_loads [llength [$enable_net getITerms]]
report scan.enable [expr {!$missing && $root_loads <= $target(scan_fanout)}] \
  "the scan enable gate reaches [dict size $enabled] SCE pins through a buffer tree, $missing chained flops left out, $root_loads loads at the gate"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Via stacks from the rails to met4 leave small landing pads on met2 and
# met3, which the grid writes as DRCFILL shapes
set grid_notes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        continue
      }
      if {[[$wire getTechLayer] getName] ni $target(grid_layers)} {
        lappend grid_notes "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
report layers.grid [expr {![llength $grid_notes]}] "supply wires on [join $target(grid_layers) {, }] [join [lsort -unique $grid_notes] {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
