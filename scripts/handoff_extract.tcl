# ============================================================================
# handoff_extract.tcl
# Hand-off parasitics of one corner, as sign-off extracts
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl

set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)

# Slow with maximum RC, fast with minimum and typical with nominal RC, as
# the flow and sign-off pair them
set rules ""
foreach {name pvt model} [concat $timing_corners $typical_corner] {
  if {$name eq $corner} {
    set rules $rc_rules_dir/rules.openrcx.sky130A.$model.calibre
  }
}
if {$rules eq ""} {
  puts "ERROR: unknown corner $corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Resistance of one cut, in ohms, as sign-off sets it on the technology
# before it extracts. These equal the kit's technology LEF, and are set
# here so that the result does not depend on the LEF that was read.
set cut_resistance {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

puts "handoff: $corner parasitics with [file tail $rules] written to $spef"
