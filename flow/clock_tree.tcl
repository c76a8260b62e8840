# ============================================================================
# clock_tree.tcl
# Sample clock trunk, taps, input ramp and balancing
# ============================================================================

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock source
# ----------------------------------------------------------------------------

proc gather_clock_source {} {
  global clock_source_groups
  set block [ord::get_db_block]
  foreach {patterns box} $clock_source_groups {
    lassign [lmap value $box {to_dbu $value}] x0 y0 x1 y1
    set outside {}
    foreach inst [$block getInsts] {
      if {![matches_any [plain_name [$inst getName]] $patterns] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend outside [list $y $x $inst]
      }
    }
    if {![llength $outside]} {
      continue
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {int(ceil(sqrt([llength $outside] * double($width) / $height)))}]
    set rows [expr {int(ceil(double([llength $outside]) / $columns))}]
    set index 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $outside]] {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      place_at [lindex $item 2] [expr {$x0 + ($column * $width) / $columns}] [expr {$y0 + ($row * $height) / $rows}]
      incr index
    }
    puts "clock source: [llength $outside] cells of $patterns moved to the south-west corner"
  }
  hold_clock_places u_clock_mux.*
}

# A revision may hold the clock source's cells at given sites, so that the
# clock pins' wires stay short. Each is held once the flow has made it.
proc hold_clock_places {pattern} {
  if {![info exists ::clock_source_places]} {
    return
  }
  set block [ord::get_db_block]
  foreach {name x y orient} $::clock_source_places {
    if {![string match $pattern $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_error "clock source place names $name, which is no cell"
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    place_at $inst [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc mux_output_net {} {
  set output [[[ord::get_db_block] findInst u_clock_mux.u_output] findITerm Y]
  return [$output getNet]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pairs of sink pin and the clock gate in front of it, or {} if ungated
proc sample_sinks {net} {
  set sinks {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
      lappend sinks $iterm {}
      continue
    }
    foreach gated [input_iterms [[$inst findITerm GCLK] getNet]] {
      if {[is_clock_gate [$gated getInst]]} {
        flow_error "clock gate [[$gated getInst] getName] sits behind another gate"
      }
      lappend sinks $gated $inst
    }
  }
  return $sinks
}

proc ramp_group {name} {
  global clock_ramp
  foreach {group step patterns} $clock_ramp {
    if {[matches_any $name $patterns]} {
      return $group
    }
  }
  return ""
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 1e30
  foreach {name point_x point_y} $points {
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

# A net never takes the name of a cell: a netlist with both under one name
# can't be read back.
proc create_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $net
  place_at $inst $x $y
  return $inst
}

# A copy of the gate keeps its enable and test enable, and is clocked from
# the trunk at the tap that it serves
proc clone_clock_gate {gate name x y input_net} {
  global gate_clone_cell
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_clone_cell] $name]
  foreach pin {GATE SCE} {
    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$inst findITerm CLK] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  place_at $inst $x $y
  return $inst
}

# Builds the trunk from the mux, splits the sample sinks into groups and
# gives each group its own driver: a buffer, or a copy of its clock gate at
# a tap. Returns the groups as name -> {net driver step}, where step is the
# place in the input ramp or body.
proc build_sample_tree {} {
  global clock_trunk clock_taps clock_ramp trunk_cell tap_cell ramp_steps
  global trunk_pair trunk_inverters strong_first_cell strong_last_cell
  global body_leaf_limit sink_cluster_size split_ramp_groups
  set ::leaf_groups {}
  set block [ord::get_db_block]
  set mux_net [mux_output_net]
  set sinks [sample_sinks $mux_net]

  # Trunk buffers. Those on the mux output are stacked in the rows beside
  # the output gate, and kept where legalization puts them, since every um
  # of that net slows the gate's falling edge and so shortens the low phase.
  set trunk_net(mux) $mux_net
  set trunk_points {}
  set output_gate [$block findInst u_clock_mux.u_output]
  lassign [$output_gate getLocation] mux_x mux_y
  set mux_x [expr {$mux_x + [[$output_gate getMaster] getWidth]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set mux_offsets {0 1 -1 2 -2 3}
  set ::mux_trunk_buffers {}
  set mux_slot 0
  set inverted(mux) 0
  foreach {name parent x y} $clock_trunk {
    if {$parent eq "mux"} {
      set x_dbu $mux_x
      set y_dbu [expr {$mux_y + [lindex $mux_offsets $mux_slot] * $row_height}]
    } else {
      set x_dbu [to_dbu $x]
      set y_dbu [to_dbu $y]
    }
    # A strong driver is a pair of inverters, the second beside the first.
    # A single inverter inverts its net, and the taps must see the clock
    # as the mux gives it.
    set inverted($name) $inverted($parent)
    if {$name in $trunk_pair} {
      set first [create_buffer $strong_first_cell clock_trunk_${name}_first $x_dbu $y_dbu $trunk_net($parent)]
      set insts [list $first [create_buffer $strong_last_cell clock_trunk_$name \
        [expr {$x_dbu + [[$first getMaster] getWidth]}] $y_dbu [[$first findITerm Y] getNet]]]
    } elseif {$name in $trunk_inverters} {
      set insts [list [create_buffer $strong_last_cell clock_trunk_$name $x_dbu $y_dbu $trunk_net($parent)]]
      set inverted($name) [expr {!$inverted($parent)}]
    } else {
      set insts [list [create_buffer $trunk_cell clock_trunk_$name $x_dbu $y_dbu $trunk_net($parent)]]
    }
    if {$parent eq "mux"} {
      foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y_dbu} {
          foreach inst $insts {
            $inst setOrient [$row getOrient]
          }
        }
      }
      lappend ::mux_trunk_buffers {*}$insts
      incr mux_slot
    }
    set trunk_net($name) [[ord::get_db_block] findNet clock_trunk_${name}_net]
    lappend trunk_points $name $x_dbu $y_dbu
  }
  hold_clock_places clock_trunk_*
  set tap_points {}
  set gate_tap_points {}
  foreach {tap buffer x y} $clock_taps {
    if {$inverted($buffer)} {
      flow_error "tap $tap hangs on the inverted trunk net of $buffer"
    }
    lappend tap_points $tap [to_dbu $x] [to_dbu $y]
    if {![info exists ::gate_reach_limit] || $x + $y <= $::gate_reach_limit} {
      lappend gate_tap_points $tap [to_dbu $x] [to_dbu $y]
    }
    set tap_buffer($tap) $buffer
    set tap_location($tap) [list [to_dbu $x] [to_dbu $y]]
  }
  if {[info exists ::gate_taps]} {
    foreach {patterns only_tap} $::gate_taps {
      if {![info exists tap_location($only_tap)]} {
        flow_error "gate taps name $only_tap, which is no tap"
      }
    }
  }

  # Sinks by group: the ramp by name, the body by nearest tap and gate
  array set members {}
  foreach {iterm gate} $sinks {
    set name [plain_name [[$iterm getInst] getName]]
    set ramp [ramp_group $name]
    if {$ramp ne ""} {
      if {$gate ne ""} {
        flow_error "input ramp register $name is behind a clock gate"
      }
      lappend members(ramp_$ramp) $iterm
      continue
    }
    lassign [pin_center $iterm] x y
    set tap [nearest_point [expr {$gate eq "" ? $tap_points : $gate_tap_points}] $x $y]
    set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
    # A revision may serve the registers of some gates from one tap alone
    if {$gate ne "" && [info exists ::gate_taps]} {
      foreach {patterns only_tap} $::gate_taps {
        if {[matches_any [plain_name $gate_name] $patterns]} {
          set tap $only_tap
          break
        }
      }
    }
    lappend members([list $tap $gate_name]) $iterm
  }
  foreach {iterm gate} $sinks {
    $iterm disconnect
  }

  # A split ramp stage gets two drivers, one for each half by x, so that
  # each drives half the leaf wire
  foreach ramp $split_ramp_groups {
    set keyed {}
    foreach iterm $members(ramp_$ramp) {
      lappend keyed [list [lindex [pin_center $iterm] 0] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set members(ramp_$ramp) [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
    set members(ramp_${ramp}_east) [lmap item [lrange $keyed $half end] {lindex $item 1}]
  }

  # The largest group behind each gate keeps the original cell
  set gates {}
  foreach key [array names members] {
    set gate_name [lindex $key 1]
    if {[llength $key] == 2 && $gate_name ne ""} {
      if {![dict exists $gates $gate_name] || \
          [llength $members($key)] > [llength $members([dict get $gates $gate_name])]} {
        dict set gates $gate_name $key
      }
    }
  }

  set groups [dict create]
  foreach key [lsort [array names members]] {
    set loads $members($key)
    if {$key eq "ramp_port"} {
      set info [hang_leaves port $loads $trunk_net(root)]
      dict set groups ramp_port [list {*}[lrange $info 0 1] 0]
      continue
    }
    if {[llength $key] == 1} {
      # Later ramp steps get a driver of their own on the root net, which
      # the balance pads, and a leaf level like the port registers. The
      # driver sits amid its leaves.
      set ramp [string range $key 5 end]
      foreach {name step patterns} $clock_ramp {
        if {$name eq [regsub {_east$} $ramp {}]} {
          break
        }
      }
      lassign [[$block findInst clock_trunk_root] getLocation] x y
      set driver [create_buffer $tap_cell clock_ramp_$ramp $x $y $trunk_net(root)]
      set info [hang_leaves $ramp $loads [[$driver findITerm X] getNet]]
      place_at_centroid $driver [lindex $info 1]
      dict set groups ramp_$ramp [list [lindex $info 0] [list $driver] $step]
      continue
    }

    # Body groups by tap, behind a tap buffer or a copy of their gate
    lassign $key tap gate_name
    lassign $tap_location($tap) x y
    set source $trunk_net($tap_buffer($tap))
    set step $ramp_steps
    if {$gate_name eq "" && [llength $loads] <= $body_leaf_limit} {
      # A small free group gets one leaf level on its tap buffer, which
      # sits amid its leaves, in place of the tree builder's three levels
      set driver [create_buffer $tap_cell clock_tap_$tap $x $y $source]
      set info [hang_leaves tap_$tap $loads [[$driver findITerm X] getNet] $sink_cluster_size]
      place_at_centroid $driver [lindex $info 1]
      dict set groups $tap [list [lindex $info 0] [list $driver] $step]
      lappend ::leaf_groups $tap
      continue
    }
    if {$gate_name eq ""} {
      set driver [create_buffer $tap_cell clock_tap_$tap $x $y $source]
      set group $tap
    } else {
      # Two gates of one unit may share a tap, so the group takes the
      # gate's own name
      set gate [$block findInst $gate_name]
      set group ${tap}_[string map {. _ \[ _ \] _} [plain_name $gate_name]]

      if {[dict get $gates $gate_name] eq $key} {
        set driver $gate
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $source
        place_at $gate $x $y
      } else {
        set driver [clone_clock_gate $gate ${gate_name}_$tap $x $y $source]
      }
    }
    set output [expr {[is_clock_gate $driver] ? "GCLK" : "X"}]
    set net [[$driver findITerm $output] getNet]
    # A gate named in leaf_gates drives one level of leaf buffers, as a
    # small free group does, in place of the tree builder's levels
    if {$gate_name ne "" && [info exists ::leaf_gates] && [llength $loads] > 1 \
        && [matches_any [plain_name $gate_name] $::leaf_gates] \
        && (![info exists ::gated_leaf_limit] || [llength $loads] <= $::gated_leaf_limit)} {
      set leaf_size [expr {[info exists ::gated_leaf_size] ? $::gated_leaf_size : $sink_cluster_size}]
      set info [hang_leaves $group $loads $net $leaf_size]
      # A revision may put such a gate amid its leaves rather than at the
      # tap, where the gates of a whole block would pile up
      if {[info exists ::gates_at_leaves] && [matches_any [plain_name $gate_name] $::gates_at_leaves]} {
        place_at_centroid $driver [lindex $info 1]
      }
      dict set groups $group [list [lindex $info 0] [list $driver] $step]
      lappend ::leaf_groups $group
      continue
    }
    foreach iterm $loads {
      $iterm connect $net
    }
    dict set groups $group [list [list $net] [list $driver] $step]
    puts [format "clock group %-26s %5d sinks, step %d, driver %s" $group [llength $loads] $step [$driver getName]]
  }

  # Gates whose registers all moved to copies are left without loads
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && ![llength [input_iterms [[$inst findITerm GCLK] getNet]]]} {
      flow_error "clock gate [$inst getName] has no registers left"
    }
  }
  return $groups
}

proc place_at_centroid {inst others} {
  set sum_x 0
  set sum_y 0
  foreach other $others {
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $others]
  place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The input stage lies in the south-west corner by its pins. Its registers
# are cut into columns and each column into clusters, so that each cluster
# is compact, and each cluster gets one leaf buffer on the source net.
proc hang_leaves {label loads source {leaf_size ""}} {
  global port_leaf_size port_leaf_cell ramp_leaf_cell
  set leaf_cell [expr {$label eq "port" ? $port_leaf_cell : $ramp_leaf_cell}]
  if {$leaf_size eq ""} {
    set leaf_size $port_leaf_size
  }
  set keyed {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    lappend keyed [list $x $y $iterm]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set count [expr {([llength $keyed] + $leaf_size - 1) / $leaf_size}]
  set aspect [expr {double($x_max - $x_min + 1) / ($y_max - $y_min + 1)}]
  set columns [expr {max(1, min($count, round(sqrt($count * $aspect))))}]
  set keyed [lsort -integer -index 0 $keyed]
  set per_column [expr {([llength $keyed] + $columns - 1) / $columns}]

  set nets {}
  set drivers {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 \
      [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    if {![llength $members]} {
      continue
    }
    set pieces [expr {([llength $members] + $leaf_size - 1) / $leaf_size}]
    set size [expr {([llength $members] + $pieces - 1) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set cluster [lrange $members [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set leaf [create_buffer $leaf_cell clock_${label}_leaf_$index \
        [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}] $source]
      set net [[$leaf findITerm X] getNet]
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
      lappend nets $net
      lappend drivers $leaf
      incr index
    }
  }
  puts [format "clock group %-26s %5d sinks, %d leaf buffers in %d columns" $label [llength $loads] $index $columns]
  return [list $nets $drivers]
}

# Trunk nets get a rule of wider wires and spacing. The short mux output net
# keeps the default, which has less capacitance.
proc rule_trunk_nets {} {
  global clock_trunk trunk_rule_name trunk_rule_factor
  create_ndr -name $trunk_rule_name -width *$trunk_rule_factor -spacing *$trunk_rule_factor
  foreach {name parent x y} $clock_trunk {
    assign_ndr -ndr $trunk_rule_name -net clock_trunk_${name}_net
  }
}

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# A clock that gets a plain tree is buffered at its pin first, so the long
# wire to the tree's root is driven by a clock buffer and not by the port.
# Returns the net for the tree builder.
proc buffer_port_clock {port} {
  global tap_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [input_iterms $net]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [to_dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [to_dbu 10.0])}]
  set buffer [create_buffer $tap_cell clock_port_$port $x $y $net]
  lappend ::port_clock_buffers $buffer $x $y
  set output [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "port clock $port: [llength $loads] sinks behind [$buffer getName]"
  return $output
}

# ----------------------------------------------------------------------------
# Leg clocks
# ----------------------------------------------------------------------------

# The flops of each mux leg get a small buffer and a driver. The leg latch
# and the output gates stay on the port net, so the sample clock takes no
# extra stage, and the small first buffer keeps the port's load, which sets
# the mux output's duty cycle, near that of the gates alone.
proc buffer_leg_clocks {} {
  global leg_clocks leg_clock_cell leg_drive_cell
  set block [ord::get_db_block]
  foreach port $leg_clocks {
    set net [[$block findBTerm $port] getNet]
    set flops {}
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]] && [$inst findITerm Q] ne "NULL" \
          && ![string match *dlx* [[$inst getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    if {![llength $flops]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $flops {
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set buffer [create_buffer $leg_clock_cell clock_leg_$port $x $y $net]
    set driver [create_buffer $leg_drive_cell clock_leg_${port}_drive $x $y [[$buffer findITerm X] getNet]]
    set leg_net [[$driver findITerm X] getNet]
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $leg_net
    }
    puts "leg clock $port: [llength $flops] flops behind [$buffer getName]"
  }
  hold_clock_places clock_leg_*
}

# The tree builder leaves buffers that drive a single buffer, often its own
# root right behind a tap buffer. Each such pair does the work of one stage,
# so the first buffer is taken out.
proc is_plain_buffer {inst} {
  return [expr {[is_buffer $inst] && [$inst findITerm X] ne "NULL"}]
}

proc collapse_buffer_chains {groups} {
  set removed 0
  dict for {group info} $groups {
    if {[string match ramp_* $group]} {
      continue
    }
    lassign $info nets drivers step
    set driver [lindex $drivers 0]
    set queue [list $driver]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
      set net [[$inst findITerm $output] getNet]
      set loads [input_iterms $net]
      set next [[lindex $loads 0] getInst]
      if {[llength $loads] == 1 && [is_plain_buffer $inst] && [is_plain_buffer $next]} {
        set input [$next findITerm A]
        set source [[$inst findITerm A] getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$inst eq $driver} {
          set driver $next
        }
        lappend queue $next
        incr removed
        continue
      }
      foreach iterm $loads {
        if {[is_plain_buffer [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        }
      }
    }
    set output [expr {[is_clock_gate $driver] ? "GCLK" : "X"}]
    dict set groups $group [list [list [[$driver findITerm $output] getNet]] [list $driver] $step]
  }
  puts "clock tree: $removed buffers that drove a single buffer taken out"
  return $groups
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Latest (max) or earliest (min) rising arrival of a propagated clock at
# a pin, in ns, or empty. The pin properties also count the clock carried
# as data through the mux latches, which put some measures 10.5 ns late.
proc clock_arrival {pin {min_max max}} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [\^v](min|max) \S+ [\^v] \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Mean late arrival at the slow corner over the sink pins below the nets
proc group_arrival {nets} {
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach pin [group_sink_pins $net] {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Register and macro clock pins below a net, through the buffers that the
# tree builder added
proc group_sink_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [is_buffer $inst] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } else {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Delay cell in front of a group driver, between it and the trunk
proc pad_group {driver master_name index} {
  set input [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]]
  set source [$input getNet]
  set name [string map {. _ \[ _ \] _} clock_pad_[plain_name [$driver getName]]_$index]
  lassign [$driver getLocation] x y
  set pad [create_buffer $master_name $name $x $y $source]
  $input disconnect
  $input connect [[$pad findITerm X] getNet]
  drop_wire $source
}

# A net whose pins change loses its wires, so that the router draws it anew
proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The delay cell whose delay lies closest to the deficit, or none if even
# the shortest would leave a larger error than no cell
proc closest_delay_cell {delay deficit tolerance} {
  set choice ""
  set error [expr {abs($deficit)}]
  dict for {master step_delay} $delay {
    if {abs($deficit - $step_delay) < $error && $step_delay <= $deficit + $tolerance} {
      set choice $master
      set error [expr {abs($deficit - $step_delay)}]
    }
  }
  return $choice
}

# The latest body group, as first built, sets the target. The ramp steps
# divide the way from the port registers up to it, and each other group
# gets one delay cell a round, the longest that does not overshoot, until
# its mean arrival is within the tolerance of its target.
proc balance_clock_groups {groups} {
  global ramp_steps delay_cells balance_tolerance balance_rounds
  set delay [dict create]
  foreach {guess master} $delay_cells {
    dict set delay $master $guess
  }
  estimate_parasitics -placement
  set arrival [dict map {group info} $groups {group_arrival [lindex $info 0]}]
  set port [dict get $arrival ramp_port]
  set body 0.0
  dict for {group info} $groups {
    if {[lindex $info 2] == $ramp_steps} {
      set body [expr {max($body, [dict get $arrival $group])}]
    }
  }
  dict for {group value} $arrival {
    puts [format "balance: %-26s first built at %.3f ns" $group $value]
  }
  puts [format "balance: port registers at %.3f ns, body target %.3f ns" $port $body]

  for {set round 0} {$round < $balance_rounds} {incr round} {
    set padded {}
    dict for {group info} $groups {
      lassign $info nets drivers step
      set deficit [expr {$port + $step * ($body - $port) / $ramp_steps - [dict get $arrival $group]}]
      if {$step == 0 || $deficit <= $balance_tolerance} {
        continue
      }
      set choice [closest_delay_cell $delay $deficit $balance_tolerance]
      if {$choice ne ""} {
        pad_group [lindex $drivers 0] $choice $round
        lappend padded $group $choice
      }
    }
    if {![llength $padded]} {
      break
    }
    estimate_parasitics -placement
    foreach {group master} $padded {
      set before [dict get $arrival $group]
      dict set arrival $group [group_arrival [lindex [dict get $groups $group] 0]]
      dict set delay $master [expr {([dict get $delay $master] + [dict get $arrival $group] - $before) / 2.0}]
    }
    puts [format "balance round %d: %d groups padded" $round [expr {[llength $padded] / 2}]]
  }
  report_clock_groups $groups
}

# Late arrivals at the slow corner and early ones at the fast corner
proc report_clock_groups {groups} {
  dict for {group info} $groups {
    set pins {}
    foreach net [lindex $info 0] {
      lappend pins {*}[group_sink_pins $net]
    }
    set slow [lmap pin $pins {clock_arrival $pin max}]
    set fast [lmap pin $pins {clock_arrival $pin min}]
    set slow [lsort -real [lsearch -all -inline -not -exact $slow {}]]
    set fast [lsort -real [lsearch -all -inline -not -exact $fast {}]]
    if {![llength $slow]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
    puts [format "clock group %-22s %5d sinks, slow %.3f to %.3f (mean %.3f) ns, fast %.3f to %.3f ns" \
      $group [llength $slow] [lindex $slow 0] [lindex $slow end] $mean [lindex $fast 0] [lindex $fast end]]
  }
}

# ----------------------------------------------------------------------------
# Groups across stages
# ----------------------------------------------------------------------------

proc write_clock_groups {groups file} {
  set channel [open $file w]
  puts $channel "# Sample clock groups: name, step, driver and sink nets"
  dict for {group info} $groups {
    lassign $info nets drivers step
    puts $channel [list $group $step [[lindex $drivers 0] getName] [lmap net $nets {$net getName}]]
  }
  close $channel
}

proc read_clock_groups {file} {
  set block [ord::get_db_block]
  set groups [dict create]
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line group step driver_name net_names
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
      flow_error "clock group $group lost its driver $driver_name"
    }
    set nets [lmap name $net_names {$block findNet $name}]
    if {"NULL" in $nets} {
      flow_error "clock group $group lost a sink net"
    }
    dict set groups $group [list $nets [list $driver] $step]
  }
  close $channel
  return $groups
}

# ----------------------------------------------------------------------------
# Trim on routed estimates
# ----------------------------------------------------------------------------

# Delay cells in front of a group driver, nearest the driver first
proc group_pads {driver} {
  set pads {}
  set input [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]]
  while {1} {
    set source_inst ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set source_inst [$iterm getInst]
      }
    }
    if {$source_inst eq "" || ![string match clock_pad_* [$source_inst getName]]} {
      return $pads
    }
    lappend pads $source_inst
    set input [$source_inst findITerm A]
  }
}

proc pin_arrival {inst pin} {
  set value [clock_arrival [sta::find_pin [$inst getName]/$pin]]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# A pad is taken out by joining its output net to its input net
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  set loads [input_iterms $output_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
  drop_wire $input_net
}

# Delay of each delay cell as the pads in place show it, or its guess
# where none is placed. With guesses alone the trim took out a pad of
# 0.63 ns and put in one guessed at 0.50 ns, round after round.
proc measured_pad_delays {} {
  global delay_cells
  set sum [dict create]
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_pad_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr count $master
    set value [expr {[pin_arrival $inst X] - [pin_arrival $inst A]}]
    dict set sum $master [expr {([dict exists $sum $master] ? [dict get $sum $master] : 0.0) + $value}]
  }
  set delay [dict create]
  foreach {guess master} $delay_cells {
    if {[dict exists $count $master]} {
      set value [expr {[dict get $sum $master] / [dict get $count $master]}]
      puts [format "trim: %-36s %.3f ns over %d pads" $master $value [dict get $count $master]]
    } else {
      set value $guess
    }
    dict set delay $master $value
  }
  return $delay
}

# The balance was judged on placement estimates, which make the long trunk
# wires slower than they are once routed, so groups near the root came out
# late. On extracted parasitics each group is measured again and gets the
# change of pads that brings it closest to its target: a pad taken out, a
# delay cell added, or both. The first ramp step is taken as built where it
# is already later than an even step, and the other steps share the rest.
# Returns the number of cells taken out or added.
set trim_pad_count 0

proc trim_clock_groups {groups} {
  global ramp_steps delay_cells balance_tolerance
  set delay [measured_pad_delays]
  set arrival [dict map {group info} $groups {group_arrival [lindex $info 0]}]
  set port [dict get $arrival ramp_port]

  # The body target is the latest arrival that a body group would have
  # without its pads
  set body 0.0
  set latest ""
  set first_step $port
  dict for {group info} $groups {
    lassign $info nets drivers step
    set pads [group_pads [lindex $drivers 0]]
    set natural [dict get $arrival $group]
    foreach pad $pads {
      set natural [expr {$natural - ([pin_arrival $pad X] - [pin_arrival $pad A])}]
    }
    if {$step == $ramp_steps && $natural > $body} {
      set body $natural
      set latest $group
    }
    if {$step == 1 && ![llength $pads]} {
      set first_step [expr {max($first_step, [dict get $arrival $group])}]
    }
  }
  set first_step [expr {max($first_step, $port + ($body - $port) / $ramp_steps)}]
  puts [format "trim: port registers at %.3f ns, first step %.3f ns, body target %.3f ns set by %s" \
    $port $first_step $body $latest]

  set changes 0
  dict for {group info} $groups {
    lassign $info nets drivers step
    if {$step == 0} {
      continue
    }
    set driver [lindex $drivers 0]
    set target [expr {$first_step + ($step - 1) * ($body - $first_step) / ($ramp_steps - 1)}]
    set excess [expr {[dict get $arrival $group] - $target}]
    if {abs($excess) <= $balance_tolerance} {
      continue
    }

    # Each pad as measured, and each delay cell as guessed
    set removals [list {} 0.0]
    foreach pad [group_pads $driver] {
      lappend removals $pad [expr {[pin_arrival $pad X] - [pin_arrival $pad A]}]
    }
    set additions [list {} 0.0]
    dict for {master guess} $delay {
      lappend additions $master $guess
    }
    set best_error [expr {abs($excess)}]
    set best_pad ""
    set best_cell ""
    set best_change 0.0
    foreach {pad pad_delay} $removals {
      foreach {cell cell_delay} $additions {
        set change [expr {$cell_delay - $pad_delay}]
        if {abs($excess + $change) < $best_error - 0.02} {
          set best_error [expr {abs($excess + $change)}]
          set best_pad $pad
          set best_cell $cell
          set best_change $change
        }
      }
    }
    if {$best_pad ne ""} {
      remove_pad $best_pad
      incr changes
    }
    if {$best_cell ne ""} {
      pad_group $driver $best_cell trim_[incr ::trim_pad_count]
      incr changes
    }
    puts [format "trim: %-26s %.3f ns against %.3f, now about %+.3f" $group \
      [dict get $arrival $group] $target [expr {$excess + $best_change}]]
  }
  puts "trim: $changes cells taken out or added"
  return $changes
}
