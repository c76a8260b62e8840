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
  global clock_mux_path scan_enable_port
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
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
    lappend order {*}[serpentine_order [dict get $parts $step]]
  }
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

# Buffers that placement already put on scan_en are taken out first, so
# that the tree built here is the only one.
proc build_scan_enable_tree {} {
  global scan_enable_port scan_enable_leaf_cell scan_enable_trunk_cell scan_enable_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [[$block findBTerm $scan_enable_port] getNet]

  # Loads behind existing buffers and inverter pairs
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
        flow_error "scan_en reaches [$inst getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $spent {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    $iterm connect $root
  }

  # Tree by location, leaves first
  set level 0
  set master [$db findMaster $scan_enable_leaf_cell]
  while {[llength $loads] > $scan_enable_fanout} {
    set insts {}
    foreach iterm $loads {
      lappend insts [$iterm getInst]
      set by_inst([$iterm getInst]) $iterm
    }
    set ordered [serpentine_order $insts]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
      set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
      set index [llength $next]
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        set iterm $by_inst($inst)
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    array unset by_inst
    set loads $next
    set master [$db findMaster $scan_enable_trunk_cell]
    incr level
  }
  puts "scan: scan enable tree of [llength $spent] placement buffers replaced by $level levels"
}
