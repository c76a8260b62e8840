# ============================================================================
# scan.tcl
# Scan flop swap, chain stitching and scan enable tree
# ============================================================================

proc scan_master {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> base drive]} {
    return NULL
  }
  set db [ord::get_db]
  foreach name [list sky130_fd_sc_hd__s${base}_$drive sky130_fd_sc_hd__s${base}_1] {
    set scan [$db findMaster $name]
    if {$scan ne "NULL"} {
      return $scan
    }
  }
  flow_error "no scan flop for [$master getName]"
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The master cannot be swapped in place because the scan flop has two more
# pins, so each flop is rebuilt under its own name and wired as before.
proc swap_scan_flops {} {
  global clock_mux_path
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan [scan_master [$inst getMaster]]
    if {$scan eq "NULL" || [string match $clock_mux_path [plain_name [$inst getName]]]} {
      continue
    }
    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend wiring [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $wiring {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc serpentine_order {insts} {
  global scan_stripe_height
  set block [ord::get_db_block]
  set stripe [expr {round($scan_stripe_height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc driving_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set input [$inst findITerm A]
      if {[$input getNet] eq "NULL"} {
        return [list none {}]
      }
      set net [$input getNet]
      continue
    }
    if {[string match *__conb_* $master]} {
      return [list tie $inst]
    }
    return [list cell $inst]
  }
}

# A synchronizer's first stage has a foreign source on D and feeds exactly
# one register, its second stage. Returns first stage name -> second stage.
proc synchronizer_pairs {domains} {
  global async_inputs
  set block [ord::get_db_block]
  set pairs [dict create]
  dict for {name domain} $domains {
    set inst [$block findInst $name]
    if {![is_scan_flop $inst]} {
      continue
    }
    set q [$inst findITerm Q]
    set d [$inst findITerm D]
    if {$q eq "NULL" || [$q getNet] eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$q getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [[$q getNet] getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domains [$next getName]]} {
      continue
    }
    if {[dict get $domains [$next getName]] ne $domain} {
      continue
    }
    lassign [driving_source [$d getNet]] kind source
    set foreign 0
    if {$kind eq "tie"} {
      set foreign 1
    } elseif {$kind eq "port"} {
      set foreign [expr {[$source getName] in $async_inputs}]
    } elseif {$kind eq "cell" && [dict exists $domains [$source getName]]} {
      set foreign [expr {[dict get $domains [$source getName]] ne $domain}]
    }
    if {$foreign} {
      dict set pairs $name [$next getName]
    }
  }
  return $pairs
}

proc chain_net {inst chain index} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_chain_${chain}_$index]
    $q connect $net
  }
  return [$q getNet]
}

proc scan_out_gate {chain} {
  global scan_out_gate_pattern
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match $scan_out_gate_pattern $name] && [string first "\[$chain\]" $name] >= 0} {
      return $inst
    }
  }
  flow_error "no scan output gate for chain $chain"
}

# The registers of the input ramp come first, one clock step after the
# other, and then the body, each part by location. A shift path then joins
# registers of one step or of neighbouring steps only.
proc ramp_order {insts} {
  global clock_ramp ramp_steps
  set parts [dict create]
  foreach inst $insts {
    set step $ramp_steps
    set name [plain_name [$inst getName]]
    foreach {group group_step patterns} $clock_ramp {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set step $group_step
          break
        }
      }
      if {$step != $ramp_steps} {
        break
      }
    }
    dict lappend parts $step $inst
  }
  set order {}
  foreach step [lsort -integer [dict keys $parts]] {
    if {$step == $ramp_steps} {
      lappend order {*}[gate_group_order [dict get $parts $step]]
    } else {
      lappend order {*}[serpentine_order [dict get $parts $step]]
    }
  }
  return $order
}

# A revision may keep the registers behind some clock gates together in
# the chain, gate by gate, so that a shift path crosses from one gated
# group to another only where the gate changes
proc gate_group_order {insts} {
  if {![info exists ::scan_gate_groups]} {
    return [serpentine_order $insts]
  }
  set rest {}
  set gated [dict create]
  foreach inst $insts {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
          set gate [plain_name [[$iterm getInst] getName]]
        }
      }
    }
    if {$gate ne "" && [matches_any $gate $::scan_gate_groups]} {
      dict lappend gated $gate $inst
    } else {
      lappend rest $inst
    }
  }
  set order [serpentine_order $rest]
  foreach gate [lsort -dictionary [dict keys $gated]] {
    lappend order {*}[serpentine_order [dict get $gated $gate]]
  }
  puts "scan: [dict size $gated] gated groups kept together in the chain order"
  return $order
}

proc stitch_scan_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set domains [trace_clock_domains]

  # Scan flops by domain
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set domain [expr {[dict exists $domains $name] ? [dict get $domains $name] : "unclocked"}]
    if {![dict exists $scan_chains $domain]} {
      flow_error "scan flop $name is in domain $domain, which has no chain"
    }
    # Chains are stitched for one clock edge and carry no lockup latches
    if {[regexp {__sdf[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
      flow_error "scan flop $name takes the falling edge"
    }
    dict lappend members $domain $inst
  }
  set pairs [synchronizer_pairs $domains]

  dict for {domain chains} $scan_chains {
    # Order by location, the input ramp first in its step order, then pull
    # each second stage behind its first
    set order [ramp_order [dict get $members $domain]]
    foreach {first second} $pairs {
      set second_inst [$block findInst $second]
      set first_inst [$block findInst $first]
      if {[lsearch -exact $order $first_inst] < 0} {
        continue
      }
      set order [lsearch -all -inline -not -exact $order $second_inst]
      set order [linsert $order [expr {[lsearch -exact $order $first_inst] + 1}] $second_inst]
    }

    # Cut into chains of equal length, never after a first stage
    set total [llength $order]
    set start 0
    set count [llength $chains]
    foreach chain $chains {
      set end [expr {$start + ($total - $start) / $count - 1}]
      incr count -1
      while {$end < $total - 1 && [dict exists $pairs [[lindex $order $end] getName]]} {
        incr end
      }
      set segment [lrange $order $start $end]
      set start [expr {$end + 1}]

      set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set index 0
      foreach inst $segment {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $source
        set source [chain_net $inst $chain $index]
        incr index
      }
      set gate [scan_out_gate $chain]
      set tail_pin [$gate findITerm B]
      set tie [$tail_pin getNet]
      $tail_pin disconnect
      $tail_pin connect $source
      if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
      puts "scan: chain $chain ($domain) has [llength $segment] flops, tail [[lindex $segment end] getName]"
    }
  }
  build_scan_enable_tree
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The shift enable is scan_mode AND scan_en, from one gate of the RTL. Every
# SCE pin hangs on the output of that gate.
proc scan_enable_net {} {
  global scan_enable_gate
  set gate [[ord::get_db_block] findInst $scan_enable_gate]
  if {$gate eq "NULL"} {
    flow_error "no scan enable gate $scan_enable_gate"
  }
  return [[$gate findITerm X] getNet]
}

proc scan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the box around the points, in database units
proc point_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Two halves of equal count, cut across the longer side of their box
proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc leaf_group {points} {
  global scan_enable_fanout scan_enable_leaf_span
  return [expr {[llength $points] <= $scan_enable_fanout
                && [point_span $points] <= [scan_dbu $scan_enable_leaf_span]}]
}

# A point inside a macro or its halo moves to the nearest edge of it, so
# that legalization does not carry a buffer far from its place. A repeater
# on a chain that runs across the macro moves to one of its flanks instead.
# Repeaters on the far edges would leave a wire over the macro, which the
# router takes round it, too long for one buffer.
proc clear_of_macros {x y {axis {}}} {
  global scan_enable_macros
  foreach box $scan_enable_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set flanks {}
      if {$axis ne "y"} {
        lappend flanks [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]
      }
      if {$axis ne "x"} {
        lappend flanks [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]
      }
      lassign [lindex [lsort -integer -index 0 $flanks] 0] distance x y
    }
  }
  return [list $x $y]
}

# A buffer at the centre of its loads, or at the given point. A load further
# away than the link length is reached through a chain of repeaters, the
# first beside the buffer and the rest spaced evenly on the line to the
# load. Each long wire, such as one across a macro, then has a net and a
# driver of its own. Each point is {x y iterm}, and so is the result, for
# the buffer's input.
proc enable_buffer {master_name points {at {}}} {
  global scan_enable_count scan_enable_link_length scan_enable_trunk_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[llength $at]} {
    lassign $at x y
  } else {
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points])}]
    lassign [clear_of_macros $x $y] x y
  }
  set link [scan_dbu $scan_enable_link_length]

  set buffer [odb::dbInst_create $block [$db findMaster $master_name] scan_enable_buffer_[incr scan_enable_count]]
  set source [odb::dbNet_create $block scan_enable_$scan_enable_count]
  [$buffer findITerm X] connect $source
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach point $points {
    lassign $point load_x load_y iterm
    set steps [expr {int(ceil(double(abs($load_x - $x) + abs($load_y - $y)) / $link))}]
    if {$steps < 2} {
      set steps 0
    }
    set axis [expr {abs($load_y - $y) >= abs($load_x - $x) ? "x" : "y"}]
    set net $source
    for {set step 0} {$step < $steps} {incr step} {
      set repeater [odb::dbInst_create $block [$db findMaster $scan_enable_trunk_cell] \
        scan_enable_buffer_[incr scan_enable_count]]
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $block scan_enable_$scan_enable_count]
      [$repeater findITerm X] connect $net
      $repeater setLocation {*}[clear_of_macros [expr {$x + ($load_x - $x) * $step / $steps}] \
                                                [expr {$y + ($load_y - $y) * $step / $steps}] $axis]
      $repeater setPlacementStatus PLACED
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

# Leaf groups are cut by count and by distance. Above them every buffer
# drives the two halves of its loads, or their four quarters where the
# whole group is small enough for one short net.
proc enable_subtree {points} {
  global scan_enable_leaf_cell scan_enable_trunk_cell scan_enable_quarter_span
  if {[leaf_group $points]} {
    return [enable_buffer $scan_enable_leaf_cell $points]
  }
  set parts [halves $points]
  if {[point_span $points] <= [scan_dbu $scan_enable_quarter_span]} {
    set parts [concat {*}[lmap part $parts {expr {[leaf_group $part] ? [list $part] : [halves $part]}}]]
  }
  set children [lmap part $parts {enable_subtree $part}]
  return [enable_buffer $scan_enable_trunk_cell $children]
}

# Buffers already on the enable, from placement or an earlier tree, are
# taken out first, so that the tree built here is the only one. The gate
# is drawn to the scan_en pin and drives one buffer beside it.
proc build_scan_enable_tree {} {
  global scan_enable_gate scan_enable_trunk_cell scan_enable_count scan_enable_macros macro_halo
  set block [ord::get_db_block]
  set root [scan_enable_net]

  # Loads behind existing buffers and inverter pairs
  hold_scan_enable_tree 0
  set loads {}
  set spent {}
  set nets [list $root 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        set flip 0
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
          set flip 1
        }
        lappend nets [$output getNet] [expr {$inverted ^ $flip}]
        lappend spent $inst
      } elseif {$inverted} {
        flow_error "scan enable reaches [$inst getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set spent_nets {}
  foreach inst $spent {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    lappend spent_nets [$output getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $spent_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # Gate by the pin
  set gate [$block findInst $scan_enable_gate]
  set pin [[$block findBTerm scan_en] getBBox]
  set gate_x [$pin xMin]
  set gate_y [expr {[[$block getCoreArea] yMin] + [scan_dbu 10.0]}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # Tree from the leaves up
  set halo [scan_dbu $macro_halo]
  set scan_enable_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend scan_enable_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set scan_enable_count 0
  set points [lmap iterm $loads {concat [pin_point $iterm] [list $iterm]}]
  set top [enable_subtree $points]
  set first [enable_buffer $scan_enable_trunk_cell [list $top] [list $gate_x $gate_y]]
  [lindex $first 2] connect $root

  puts "scan: [llength $spent] buffers on the enable replaced by a tree of $scan_enable_count buffers\
for [llength $loads] loads"
}
