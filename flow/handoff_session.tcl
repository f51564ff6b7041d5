# Final database and its parasitics, for the hand-off sessions

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

# A placed database, read before routing ends, has neither wires nor a clock
# tree. It is timed on placement estimates with ideal clocks, so no
# reference pin is resolved.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# parasitics, before and again after the SDC, whose port delays ask for arrivals
proc annotate {routed spef} {
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# the hand-off SPEF, or a copy of it at one corner's capacitance
set spef $out/$name.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}
annotate $routed $spef
