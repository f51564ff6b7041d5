# One mode's constraints as read on the final database, reference pins resolved

source $::env(HOOKS_DIR)/handoff_session.tcl

set mode $::env(HANDOFF_MODE)

set ::clock_tree_built $routed
read_sdc $::env(HANDOFF_SDC)
annotate $routed $spef

write_sdc -no_timestamp $out/${name}_$mode.sdc
