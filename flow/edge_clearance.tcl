# ============================================================================
# edge_clearance.tcl
# Routing blockages along the die edges
# ============================================================================

# Spans of one layer's pins on one die edge, as pairs of low and high ends,
# each widened by the layer's spacing. A blockage that abutted a pin was
# reported by the router as a short against it, 659 times, and every
# detailed route tried again to mend them.
proc edge_pin_spans {layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set spans {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          west  { if {[$box xMin] <= [$die xMin]} { lappend spans [list [$box yMin] [$box yMax]] } }
          east  { if {[$box xMax] >= [$die xMax]} { lappend spans [list [$box yMin] [$box yMax]] } }
          south { if {[$box yMin] <= [$die yMin]} { lappend spans [list [$box xMin] [$box xMax]] } }
          north { if {[$box yMax] >= [$die yMax]} { lappend spans [list [$box xMin] [$box xMax]] } }
        }
      }
    }
  }
  set spans [lmap span $spans {list [expr {[lindex $span 0] - $depth}] [expr {[lindex $span 1] + $depth}]}]
  return [lsort -integer -index 0 $spans]
}

# Every routing layer is blocked along the four die edges as deep as its
# minimum spacing, except across its own pins, which the nets must reach.
# Returns the number of blockages.
proc block_die_edges {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set depth [$layer getSpacing]
    foreach edge {west east south north} {
      if {$edge in {west east}} {
        set start [$die yMin]
        set end [$die yMax]
      } else {
        set start [$die xMin]
        set end [$die xMax]
      }
      set runs {}
      foreach span [edge_pin_spans [$layer getName] $edge] {
        lassign $span low high
        if {$low > $start} {
          lappend runs [list $start $low]
        }
        set start [expr {max($start, $high)}]
      }
      if {$start < $end} {
        lappend runs [list $start $end]
      }
      foreach run $runs {
        lassign $run from to
        switch $edge {
          west  { set box [list [$die xMin] $from [expr {[$die xMin] + $depth}] $to] }
          east  { set box [list [expr {[$die xMax] - $depth}] $from [$die xMax] $to] }
          south { set box [list $from [$die yMin] $to [expr {[$die yMin] + $depth}]] }
          north { set box [list $from [expr {[$die yMax] - $depth}] $to [$die yMax]] }
        }
        odb::dbObstruction_create $block $layer {*}$box
        incr count
      }
    }
  }
  puts "edge clearance: $count routing blockages along the die edges"
  return $count
}

# The blockages serve the router only, and are taken out before the layout
# is written, so that the DEF that the GDS merge reads holds none
proc clear_die_edges {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {$box ne "NULL" && [$box getTechLayer] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "edge clearance: $count routing blockages taken out"
}
