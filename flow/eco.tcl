# Repair of the routed database against extracted parasitics

# This runs in the detailed router's session, after its antenna rounds. The
# router keeps its own copy of the routing here and routes again only what
# the repair changes, as it does after antenna repair. A new session would
# read the routed database back and route every net again (739,018
# violations 90% through the first pass when that was tried on run r08).
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

source $::env(HOOKS_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Nets that a repair makes or changes are estimated from their placement.
# The extracted SPEF, read over these estimates, stands for every other net.
# Without an estimate the resizer took the new nets as wireless (EST-0027):
# run r11's round saw -0.090 ns after its repair and -1.166 ns once routed.
estimate_parasitics -placement

# Extraction runs in an OpenROAD process of its own, on a copy of the
# database. extract_parasitics rewrites the wires that it reads and leaves
# out the router's minimum-area patches (4,763 on the first 4,000 nets of
# run r10 before it, none after), which the router does not draw again.
# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one, by the SPEF's unit.
proc extract {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $base.tcl \
    >& $::env(LOG_DIR)/$name.log
  file delete $base.odb
  set file [open $base.spef]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
      error "eco: no capacitance unit in $base.spef"
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner ${base}_$corner.spef
  }
  file delete $base.spef
}

# The figures that decide whether another round is due
proc figures {} {
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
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

# A round is due while anything is missed, and is repeated only while the
# last one gained: a better setup or hold slack by 10 ps, or fewer slew or
# capacitance violations.
proc missed {now} {
  lassign $now setup hold slew cap
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

proc gained {before now} {
  lassign $before setup0 hold0 slew0 cap0
  lassign $now setup1 hold1 slew1 cap1
  return [expr {$setup1 > $setup0 + 0.010 || $hold1 > $hold0 + 0.010 || $slew1 < $slew0 || $cap1 < $cap0}]
}

# The flow's detailed routing settings, then its antenna rounds. The hook is
# sourced inside a procedure, so the rounds read the settings as a global.
set ::route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var ::route_args OR_SEED -or_seed 1
append_env_var ::route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc repair_round {} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }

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

  detailed_route {*}$::route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::route_args
    incr antenna_rounds
  }
}

# The routed wires as extracted, then the rounds
extract 5_2_eco_0
summary 0
set now [figures]
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [missed $now]} {incr round} {
  repair_round
  extract 5_2_eco_$round
  summary $round
  set before $now
  set now [figures]
  if {![gained $before $now]} {
    puts "eco: round $round gained nothing; no further round"
    break
  }
}
