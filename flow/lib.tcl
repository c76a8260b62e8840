# ============================================================================
# lib.tcl
# Procedures shared by the flow stages
# ============================================================================

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc stage_begin {name} {
  set ::stage_name  $name
  set ::stage_start [clock milliseconds]
  puts "stage $name: start"
}

proc stage_end {} {
  set base [file join $::env(FLOW_BUILD) $::stage_name]
  write_db      $base.odb
  write_def     $base.def
  write_verilog $base.v
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set file [open $base.time w]
  puts $file [format "%.1f" $seconds]
  close $file
  puts [format "stage %s: done in %.1f s" $::stage_name $seconds]
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# The scan enable tree is sized for slew where it is built. Its nets and
# cells are held while repair runs, since repair would buffer it again and,
# seeing no timed path through it, shrink its buffers to the smallest.
proc hold_scan_enable_tree {held} {
  global scan_enable_gate
  set block [ord::get_db_block]
  set gate [$block findInst $scan_enable_gate]
  set nets [list [[$gate findITerm X] getNet]]
  set cells [list $gate]
  foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  foreach object [concat $nets $cells] {
    $object setDoNotTouch $held
  }
  puts "scan enable tree: [llength $nets] nets and [llength $cells] cells [expr {$held ? {held} : {released}}]"
}

# Technology, cells and the run-time SRAM views
proc read_libraries {with_liberty} {
  global tech_lef cell_lef slow_liberty sram_masters
  set view_dir $::env(FLOW_VIEWS)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $view_dir/$master.lef
  }
  if {$with_liberty} {
    read_liberty $slow_liberty
    foreach master $sram_masters {
      read_liberty $view_dir/$master.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must find something, pattern by pattern,
# because the tool only warns and the constraint then silently does nothing.
proc read_sdc_strict {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list ::strict_QUERY {*}$args]]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $result
      }
      set flags {}
      set patterns {}
      set expect_value 0
      foreach word $args {
        if {$expect_value} {
          lappend flags $word
          set expect_value 0
        } elseif {$word in {-filter -hsc}} {
          lappend flags $word
          set expect_value 1
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          set patterns [concat $patterns $word]
        }
      }
      if {![llength $patterns] && ![llength $result]} {
        lappend ::sdc_misses "QUERY $args"
      }
      foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::strict_QUERY -quiet {*}$flags $pattern]]] == 0} {
          lappend ::sdc_misses "QUERY $pattern"
        }
      }
      return $result
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    flow_error "reading $file: $message"
  }
  if {[llength $::sdc_misses]} {
    foreach miss $::sdc_misses {
      puts "SDC matches nothing: $miss"
    }
    flow_error "[llength $::sdc_misses] SDC queries in $file match nothing"
  }
}

proc require_constrained_endpoints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $text -> verb count] && $count > 0} {
    puts $text
    flow_error "$count unconstrained endpoints"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macro_legality {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
      puts "macro $name is not placed"
      incr errors
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macro $name overlaps $other"
        incr errors
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {$errors} {
    flow_error "$errors illegal macro placements"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_error "$open supply pins are not connected"
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc is_sequential {master} {
  set name [$master getName]
  if {![info exists ::sequential_masters($name)]} {
    set ::sequential_masters($name) [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set ::sequential_masters($name) 1
      }
    }
  }
  return $::sequential_masters($name)
}

# Walks forward from each clock port through gates and clock gates, and
# names the domain of every sequential instance that a clock reaches.
proc trace_clock_domains {} {
  global sample_clocks domain_clocks
  set block [ord::get_db_block]
  set ports [concat $sample_clocks [dict values $domain_clocks]]
  set reach [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      flow_error "clock port $port not found"
    }
    set seen [dict create]
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_sequential $master]} {
          if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set reach [$inst getName] $port 1
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
              lappend queue [$gated getNet]
            }
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  # Registers behind the clock mux see every sample clock, its own flops
  # only the leg clock
  set domains [dict create]
  dict for {name clocks} $reach {
    set clocks [lsort [dict keys $clocks]]
    set domain mixed
    if {$clocks eq [lsort $sample_clocks]} {
      set domain sample
    } elseif {[llength $clocks] == 1 && $clocks in $sample_clocks} {
      set domain mux
    } else {
      dict for {label port} $domain_clocks {
        if {$clocks eq $port} {
          set domain $label
        }
      }
    }
    dict set domains $name $domain
  }
  return $domains
}

# ----------------------------------------------------------------------------
# Sample clock reach
# ----------------------------------------------------------------------------

# Highest y (um) that a sample-domain sink at x (um) may take
proc reach_limit_y {x} {
  global reach_sum_limit reach_x_ns_per_mm reach_y_ns_per_mm reach_limit_ns
  set by_sum   [expr {$reach_sum_limit - $x}]
  set by_delay [expr {($reach_limit_ns - $reach_x_ns_per_mm * $x / 1000.0) * 1000.0 / $reach_y_ns_per_mm}]
  return [expr {min($by_sum, $by_delay)}]
}

# The sys and ring registers are fenced into the area beyond the reach
# lines. Legalization keeps every other register out of a fence, so no
# sample-domain sink can be placed there, while gates go where placement
# puts them (settle_fence).
proc create_domain_fence {} {
  global reach_step reach_margin domain_clocks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block reach_fence]
  $region setRegionType EXCLUSIVE
  set core [$block getCoreArea]
  set top [$core yMax]
  set step [expr {round($reach_step * $dbu)}]
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    set right [expr {min($x + $step, [$core xMax])}]
    set floor [expr {round(([reach_limit_y [expr {double($right) / $dbu}]] - $reach_margin) * $dbu)}]
    set floor [expr {max($floor, [$core yMin])}]
    if {$floor < $top} {
      odb::dbBox_create $region $x $floor $right $top
    }
  }
  set group [odb::dbGroup_create $region reach_fence]
  dict for {name domain} [trace_clock_domains] {
    if {[dict exists $domain_clocks $domain]} {
      $group addInst [$block findInst $name]
    }
  }
  puts "reach fence: [llength [$group getInsts]] sys and ring registers"
}

# Registers held to a box of their own during placement, so that the leaf
# group of each clock gate stays compact. Other cells may share the box.
proc create_placement_regions {} {
  global placement_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name patterns boxes} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      if {[matches_any [plain_name [$inst getName]] $patterns]} {
        $group addInst $inst
      }
    }
    if {![llength [$group getInsts]]} {
      flow_error "placement region $name holds no cell"
    }

    # The registers of a clock gate in the region join it
    foreach gate [$group getInsts] {
      set output [$gate findITerm GCLK]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
    if {[info exists ::region_cones] && [dict exists $::region_cones $name]} {
      add_read_cone $name $group [dict get $::region_cones $name]
    }
    puts "placement region $name: [llength [$group getInsts]] cells"
  }
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The logic that reads the registers joins their region: a gate whose
# inputs come at least as often from the registers, or from gates that
# joined already, as from elsewhere. The read multiplexer of a register
# file joins so, while its select lines stay outside.
proc add_read_cone {name group patterns} {
  set members [dict create]
  set sources {}
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
    if {[matches_any [plain_name [$inst getName]] $patterns]} {
      lappend sources $inst
    }
  }
  set added 0
  while {[llength $sources]} {
    set next {}
    foreach source $sources {
      foreach output [$source getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set inst [$load getInst]
          if {[$load getIoType] ne "INPUT" || [dict exists $members [$inst getName]] || \
              [$inst getGroup] ne "NULL" || [is_register $inst] || [[$inst getMaster] isBlock]} {
            continue
          }
          set inside 0
          set outside 0
          foreach input [$inst getITerms] {
            if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || [$input isSpecial]} {
              continue
            }
            set driver ""
            foreach other [[$input getNet] getITerms] {
              if {[$other getIoType] eq "OUTPUT"} {
                set driver [[$other getInst] getName]
              }
            }
            if {$driver ne "" && [dict exists $members $driver]} {
              incr inside
            } else {
              incr outside
            }
          }
          if {$inside >= $outside} {
            $group addInst $inst
            dict set members [$inst getName] 1
            lappend next $inst
            incr added
          }
        }
      }
    }
    set sources $next
  }
  puts "placement region $name: $added cells of the read logic joined"
}

# Lowest y (dbu) of the fence column that holds x, or the core top
proc fence_floor {region x} {
  set floor [[[ord::get_db_block] getCoreArea] yMax]
  foreach box [$region getBoundaries] {
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      set floor [$box yMin]
    }
  }
  return $floor
}

# Global placement holds the fence members to its bounding box and lets
# other cells into it. Before legalization each member left below the
# staircase moves up or right onto it, whichever is nearer, clear of the
# macros. Registers of other domains inside it drop below it, and other
# gates inside join the fence where they are.
proc settle_fence {} {
  global reach_margin macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion reach_fence]
  set group [$block findGroup reach_fence]
  set margin [expr {round($reach_margin * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  set dropped 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set floor [fence_floor $region $x]
    set inside [expr {$y >= $floor}]
    if {[$inst getGroup] ne "NULL"} {
      if {$inside} {
        continue
      }
      set up_y $floor
      set right_x [[$block getCoreArea] xMax]
      foreach box [$region getBoundaries] {
        if {[$box xMin] >= $x && [$box yMin] <= $y && [$box xMin] < $right_x} {
          set right_x [$box xMin]
        }
      }
      foreach macro $macros {
        lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
        if {$macro_x0 <= $x && $x <= $macro_x1 && $macro_y0 <= $up_y && $up_y <= $macro_y1} {
          set up_y $macro_y1
        }
        if {$macro_x0 <= $right_x && $right_x <= $macro_x1 && $macro_y0 <= $y && $y <= $macro_y1} {
          set right_x $macro_x1
        }
      }
      if {$up_y - $y <= $right_x - $x} {
        $inst setLocation $x $up_y
      } else {
        $inst setLocation $right_x $y
      }
      incr moved
    } elseif {$inside} {
      if {[is_sequential [$inst getMaster]]} {
        $inst setLocation $x [expr {$floor - [[$inst getMaster] getHeight] - $margin}]
        incr dropped
      } else {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "reach fence: $moved moved onto it, $dropped dropped below it, $joined joined"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
