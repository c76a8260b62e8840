# ============================================================================
# pdn.tcl
# Power grid on met1, met4 and met5
# ============================================================================

set flow_stage pdn
source [file join [file dirname [file normalize [info script]]] setup.tcl]

connect_supplies

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set_voltage_domain -name Core -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains Core
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core_grid -layer $layer -width [dict get $strap_width $layer] \
    -pitch [dict get $strap_pitch $layer] -offset [dict get $strap_offset $layer] -extend_to_boundary
}
add_pdn_connect -grid core_grid -layers [list $rail_layer met4]
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM rings are on met4, so the core met5 straps cross them and drop
# vias onto the ring sides.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Supply pins are made only where the straps meet the die edge (met4 on the
# north and south edges, met5 on the east and west), so the grid is fed from
# its edges as the chip ring will feed it.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net [list $power_net $ground_net] kind {POWER GROUND} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set boxes {}
      if {$layer eq "met4"} {
        set depth [expr {2 * ([$wire xMax] - [$wire xMin])}]
        if {[$wire yMin] == [$die yMin]} {
          lappend boxes [list [$wire xMin] [$die yMin] [$wire xMax] [expr {[$die yMin] + $depth}]]
        }
        if {[$wire yMax] == [$die yMax]} {
          lappend boxes [list [$wire xMin] [expr {[$die yMax] - $depth}] [$wire xMax] [$die yMax]]
        }
      } elseif {$layer eq "met5"} {
        set depth [expr {2 * ([$wire yMax] - [$wire yMin])}]
        if {[$wire xMin] == [$die xMin]} {
          lappend boxes [list [$die xMin] [$wire yMin] [expr {[$die xMin] + $depth}] [$wire yMax]]
        }
        if {[$wire xMax] == [$die xMax]} {
          lappend boxes [list [expr {[$die xMax] - $depth}] [$wire yMin] [$die xMax] [$wire yMax]]
        }
      }
      foreach box $boxes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] {*}$box
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "grid: $pins pins on $net"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    flow_error "grid check of $net: $message"
  }
}

stage_end
