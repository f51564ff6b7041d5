# Repair of the routed database against extracted parasitics

# This runs in the detailed router's session, after its antenna rounds. The
# router keeps its own copy of the routing here and routes again only what
# the repair changes, as it does after antenna repair. A new session would
# read the routed database back and route every net again (739,018
# violations after the first pass when that was tried on run r08).
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

source $::env(HOOKS_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one, by the SPEF's unit.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
      error "eco: no capacitance unit in $nominal"
    }
    set file [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc summary {label} {
  puts [format "eco: %s slow setup WNS %.3f ns TNS %.2f ns, fast hold WNS %.3f ns TNS %.2f ns" $label \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
  puts [format "eco: %s slew violations %d, capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/5_2_eco_$label.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    >> $::env(REPORTS_DIR)/5_2_eco_$label.rpt
}

# The routed wires as extracted
extract 5_2_eco_before
summary before

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

# Repair. Nets that it changes are estimated from their global routes, and
# the extracted figures stand for the rest.
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move. Every other cell stays where it was
# routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# The flow's detailed routing settings, then its antenna rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# The result as extracted
extract 5_2_eco_after
summary after
