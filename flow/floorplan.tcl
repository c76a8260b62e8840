# ============================================================================
# floorplan.tcl
# Outline, macros, pins, keep-outs and scan flops
# ============================================================================

set flow_stage floorplan
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

require_constrained_endpoints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Measured netlist area
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan [scan_master $master]
  if {$scan ne "NULL" && ![string match $clock_mux_path [plain_name [$inst getName]]]} {
    set scan_area [expr {$scan_area + double([$scan getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Taps cover a fixed share of the rows, which do not run under the macros
set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $growth_allowance)}]
set core_area [expr {($planned_cells + $macro_area * (1.0 - $tap_fraction)) / ($target_utilization - $tap_fraction)}]

foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
}
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc on_site_grid {x} {
  global margin_x site_width
  return [expr {$margin_x + ceil(($x - $margin_x) / $site_width - 1e-6) * $site_width}]
}

# Bottom edge that puts the top edge nearest the routed grid line above y
proc bottom_for_top_rule {y height} {
  global macro_top_pitch macro_top_offset
  set top [expr {round(($y + $height - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
  return [expr {round(($top - $height) * 200.0) / 200.0}]
}

proc place_planned {label x y} {
  global macros macro_orientation
  set inst [dict get $macros $label]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orientation $label] -exact
}

proc macro_size {label} {
  global macros dbu
  set master [[dict get $macros $label] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each group is found by master and instance path, then numbered by name
set macros [dict create]
foreach {group master pattern count} $macro_groups {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    flow_error "expected $count $master under $pattern, found [llength $names]"
  }
  set index 0
  foreach name [lsort -dictionary $names] {
    dict set macros $group$index [$block findInst $name]
    incr index
  }
}
set middle_top [expr {$south_band_height + $macro_row_height + $middle_band_height}]

# Row M, port 0 facing the south band
set x [on_site_grid $macro_west_offset]
foreach label {R0 G0 G1} {
  lassign [macro_size $label] width height
  place_planned $label $x [bottom_for_top_rule $south_band_height $height]
  set x [on_site_grid [expr {$x + $width + $macro_spacing}]]
}

# G2 and G3 west of the P block, read ports facing a shared channel
lassign [macro_size G2] width height
set x [on_site_grid $macro_west_offset]
set lower_bottom [bottom_for_top_rule $middle_top $height]
place_planned G2 $x $lower_bottom
place_planned G3 $x [bottom_for_top_rule [expr {$lower_bottom + $height + $g_channel_height}] $height]

# P block, port 0 of all four facing the unwrap channel
lassign [macro_size P0] width height
set left  [on_site_grid $p_block_x]
set right [on_site_grid [expr {$left + $width + $macro_spacing}]]
set lower_bottom [bottom_for_top_rule $middle_top $height]
set upper_bottom [bottom_for_top_rule [expr {$lower_bottom + $height + $p_channel_height}] $height]
if {$upper_bottom + $height + $min_north_margin > $die_height - $margin_y} {
  flow_error [format "core height %.1f um leaves no north margin above the P block" $core_height]
}
place_planned P0 $left  $lower_bottom
place_planned P1 $right $lower_bottom
place_planned P2 $left  $upper_bottom
place_planned P3 $right $upper_bottom

check_macro_legality

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages over the narrow channels between side-by-side macros keep
# the placer from filling their mouths. Repair buffers may still go there.
set boxes {}
dict for {label inst} $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach west $boxes {
  lassign $west west_x0 west_y0 west_x1 west_y1
  foreach east $boxes {
    lassign $east east_x0 east_y0 east_x1 east_y1
    set gap [expr {$east_x0 - $west_x1}]
    set bottom [expr {max($west_y0, $east_y0)}]
    set top [expr {min($west_y1, $east_y1)}]
    if {$gap > 0 && $gap <= 2 * $macro_spacing && $top > $bottom} {
      create_blockage -soft -region [list [expr {$west_x1 + $macro_halo}] $bottom [expr {$east_x0 - $macro_halo}] $top]
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops

# ----------------------------------------------------------------------------
# Sample clock reach
# ----------------------------------------------------------------------------

create_domain_fence
if {[info exists placement_regions]} {
  create_placement_regions
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc on_track {layer value} {
  global dbu
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch  [expr {double([$tech_layer getPitch]) / $dbu}]
  set offset [expr {double([$tech_layer getOffset]) / $dbu}]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc expand_ports {bus} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [string match "$bus\\\[*" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

foreach {edge layer start pitch buses} $pin_plan {
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set along [on_track $layer $start]
  foreach bus $buses {
    set ports [expand_ports $bus]
    if {![llength $ports]} {
      flow_error "pin plan names $bus, which is no port"
    }
    foreach port $ports {
      switch $edge {
        west  {set location [list 0 $along]
               set size [list $pin_length $width]}
        east  {set location [list $die_width $along]
               set size [list $pin_length $width]}
        south {set location [list $along 0]
               set size [list $width $pin_length]}
        north {set location [list $along $die_height]
               set size [list $width $pin_length]}
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set along [expr {$along + $pitch}]
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    flow_error "port [$bterm getName] has no place in the pin plan"
  }
}

connect_supplies

stage_end
