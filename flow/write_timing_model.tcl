# Liberty model of the block at one corner, in functional mode

source $::env(HOOKS_DIR)/handoff_session.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_timing_model: one corner a session, not $corner"
}
if {![info exists ::env(HANDOFF_SPEF)]} {
  error "write_timing_model: no SPEF at the $corner corner's capacitance (HANDOFF_SPEF)"
}

# The SDC's set_driving_cell is dropped while the model's constraints are
# read. write_timing_model would otherwise add the clock port's driver into
# every arc, and the top's own driver would count twice.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell
annotate $routed $spef

# write_timing_model counts a source latency into the model, so it is cleared
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set lib $out/${name}_$corner.lib
write_timing_model -scene $corner -library_name ${name}_$corner $lib

# The model lists the supply ports as plain inputs. They are taken out, so
# that its pins match the netlist, which has no supply ports.
set file [open $lib]
set text [read $file]
close $file
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    regsub [format {\n *pin\("%s"\) \{[^\}]*\}} [$bterm getName]] $text "" text
  }
}
set file [open $lib w]
puts -nonewline $file $text
close $file
