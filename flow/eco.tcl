# Repair of the routed database against extracted parasitics

# Round N reads 5_2_eco_<N-1>.odb (round 1 reads the router's database,
# copied as 5_2_eco_0.odb), extracts it and, if a round is due, repairs it,
# routes what changed and writes 5_2_eco_<N>.odb. A round that is not due
# writes no database, and the stage ends there. The resizer repairs in the
# first rounds, and point repairs in the last (see below).
#
# Each round is a session of its own, because the router crashed in its pin
# access (signal 11, FlexPA::genInstRowPattern) when a repair moved cells
# inside the router's session. A new session reads the routed wires back and
# routes again only where they are missing or broken (run r12).
set round $::env(ECO_ROUND)
set last [expr {$round - 1}]
source $::env(SCRIPTS_DIR)/load.tcl

# The constraints are read once the extraction is in (below), not those
# that the global route wrote.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_eco_$last.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HOOKS_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Nets that a repair makes or changes are estimated from their placement.
# The extracted SPEF, read over these estimates, stands for every other net.
# Without an estimate the resizer took the new nets as wireless (EST-0027):
# run r11's round saw -0.090 ns after its repair and -1.166 ns once routed.
estimate_parasitics -placement

# Extraction runs in an OpenROAD process of its own on a copy of the
# database, because extract_parasitics drops the router's minimum-area
# patches from the wires that it reads, and this session writes its
# database (run r10).
# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one, by the SPEF's unit. The slow corner is read 14%
# high here, so that nets within 2% of a capacitance limit are repaired too,
# because sign-off's timer counted a miss on the same SPEF that this
# session's timer did not (run r20). Setup is repaired against the same
# reading, which costs some slack on paths through long nets.
proc extract {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db ${base}_extract.odb
  set script [open $base.tcl w]
  puts $script "read_db ${base}_extract.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $base.tcl \
    >& $::env(LOG_DIR)/$name.log
  file delete ${base}_extract.odb
  set file [open $base.spef]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.14 fast 0.88} {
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

# Figures that decide whether a round is due
# Hold is checked at both corners, because an SRAM address's hold time is
# longest at the slow corner (run r12). Sign-off's clock-pin slew limit holds
# at the typical corner, which the flow doesn't load. The clock pins sit on
# leaf nets of at most 26 fF behind a clock gate or a buf_1, whose Liberty
# tables give 1.5 times the typical slew at the slow corner there, so 210 ps
# at the slow corner stands for about 140 ps at typical.
set ::clock_slew_limit 0.210

# Sign-off should read every pin at least 5% inside its slew and capacitance
# limit. This session reads the slow corner 2% higher than sign-off does, and
# repairs any pin within 7% of a limit.
set ::electrical_margin 0.07

# Hold is repaired up to 30 ps at both corners. Endpoints between zero and
# that margin count as missed too, because sign-off read hold at +2.4 ps on
# an endpoint that the rounds had left at +0.002 ns (run r33).
set ::hold_margin 0.030

proc clock_slew_misses {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins within the margin of their slew or capacitance limit, as
# {pin kind limit value}. The timer reports the worst pins first, whether
# they are over or not.
proc electrical_near {} {
  set report [file tempfile report_path eco_electrical.rpt]
  close $report
  report_check_types -max_slew -max_capacitance -max_count 2000 -scenes {slow fast} -digits 4 > $report_path
  set file [open $report_path]
  set lines [split [read $file] "\n"]
  close $file
  file delete $report_path

  set near {}
  set kind ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {[regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((VIOLATED|MET)\)$} $line -> name limit value slack]} {
      error "eco: cannot read '$line' in the slew and capacitance report"
    }
    if {$kind eq "" } {
      error "eco: '$line' comes before any section of the slew and capacitance report"
    }
    if {$value > $limit * (1.0 - $::electrical_margin)} {
      lappend near [list $name $kind $limit $value]
    }
  }
  return $near
}

# Skew of the core clock, for the rounds' log
# Taken over the registers of clk that the layout check balances: not the
# SRAM clock pins, and not the registers behind the W3 and first-zero clock
# gates, which are clocked late on purpose. This session keeps the SDC's
# derates and reads the slow corner's capacitance 14% high, so it reads
# about 7% wider than the layout check.
proc gate_of {db_net} {
  while {$db_net ne "NULL"} {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      regsub {_clone[0-9]+$} [$inst getName] "" name
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set db_net [$input getNet]
  }
  return ""
}

proc clock_groups {} {
  set ::balanced_pins {}
  set ::offset_pins [dict create u_window.u_w3_gate.u_cell {} u_window.u_stage_gate.u_cell {} sram {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend ::offset_pins sram $pin
      continue
    }
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {[dict exists $::offset_pins $gate]} {
      dict lappend ::offset_pins $gate $pin
    } else {
      lappend ::balanced_pins $pin
    }
  }
}

proc clock_skew {} {
  set arrivals [lmap pin $::balanced_pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# The tree's figures that the layout check holds to its budgets: skew over
# the balanced registers, and each offset group's mean against theirs with
# its spread.
proc tree_figures {} {
  set arrivals [lmap pin $::balanced_pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figures [list skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  dict for {group pins} $::offset_pins {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    lappend figures $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  return $figures
}

proc figures {} {
  set near [electrical_near]
  return [list [sta::worst_slack -scene slow -max] \
    [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}] \
    [llength [lsearch -all -index 1 -exact $near slew]] [llength [lsearch -all -index 1 -exact $near capacitance]] \
    [llength [clock_slew_misses]]]
}

proc summary {label} {
  puts [format "eco: %s slow setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns slow, %.3f ns fast" $label \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
  puts [format "eco: %s slew violations %d, capacitance %d, clock pins over %.3f ns %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $::clock_slew_limit \
    [llength [clock_slew_misses]]]
  set near [electrical_near]
  puts [format "eco: %s pins within %.0f%% of the slew limit %d, of the capacitance limit %d" $label \
    [expr {100 * $::electrical_margin}] [llength [lsearch -all -index 1 -exact $near slew]] \
    [llength [lsearch -all -index 1 -exact $near capacitance]]]
  foreach item [lrange $near 0 9] {
    lassign $item name kind limit value
    puts [format "eco: %s   %s %s %.4f of %.4f" $label $name $kind $value $limit]
  }
  puts [format "eco: %s clk skew %.3f ns over %d balanced registers, slow corner with derates" $label \
    [clock_skew] [llength $::balanced_pins]]
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/5_2_eco_$label.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    >> $::env(REPORTS_DIR)/5_2_eco_$label.rpt
}

# A round is due while anything is missed, and is repeated only while the
# last one gained: a better setup or hold slack by 10 ps, or fewer pins near
# a slew or capacitance limit or clock pins over the slew limit.
proc missed {now} {
  lassign $now setup hold slew cap clock
  return [expr {$setup < 0 || $hold < $::hold_margin || $slew > 0 || $cap > 0 || $clock > 0}]
}

proc gained {before now} {
  lassign $before setup0 hold0 slew0 cap0 clock0
  lassign $now setup1 hold1 slew1 cap1 clock1
  return [expr {$setup1 > $setup0 + 0.010 || $hold1 > $hold0 + 0.010 || $slew1 < $slew0 || $cap1 < $cap0
                || $clock1 < $clock0}]
}

# Extract the current database, keeping its figures for the next round
extract 5_2_eco_$last

# Each port delay counts from the register whose clock arrival is the mean,
# found when the SDC is read. The global route's constraints kept the
# registers chosen on the tree's placement estimates, and sign-off, which
# reads the SDC over its extraction, found hold 50 ps short of what the
# rounds saw at a scan input (trial r37).
set ::clock_tree_built 1
read_sdc $::env(BIARRITZ_SDC)
set_propagated_clock [all_clocks]
clock_groups
summary $last
set now [figures]
set file [open $::env(RESULTS_DIR)/5_2_eco_$last.figures w]
puts $file $now
close $file

# Which round comes next
# The resizer's rounds come first and go on while they gain. Point rounds
# follow while anything is still missed, up to ECO_POINT_ROUNDS, and a second
# one only if the first gained. Each round's kind is kept beside its
# database.
proc round_kind {number} {
  set path $::env(RESULTS_DIR)/5_2_eco_$number.kind
  if {![file exists $path]} {
    return none
  }
  set file [open $path]
  set kind [read -nonewline $file]
  close $file
  return $kind
}

set previous [round_kind $last]
set gain 1
if {$last > 0} {
  set file [open $::env(RESULTS_DIR)/5_2_eco_[expr {$last - 1}].figures]
  set before [read -nonewline $file]
  close $file
  set gain [gained $before $now]
}
set point_rounds 0
for {set number 1} {$number < $round} {incr number} {
  if {[round_kind $number] eq "points"} {
    incr point_rounds
  }
}

set kind none
if {![missed $now]} {
  puts "eco: nothing missed after round $last"
} elseif {$round <= $::env(ECO_ROUNDS) && $previous in {none resizer} && $gain} {
  set kind resizer
} elseif {$point_rounds < $::env(ECO_POINT_ROUNDS) && ($previous ne "points" || $gain)} {
  set kind points
} else {
  puts "eco: round $last ($previous) gained nothing, or no round is left"
}

# Repair
# Only new and resized cells move, and every other cell stays where it was
# routed.
proc repair {kind} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::eco_pins_before [net_pins]
  if {$kind eq "resizer"} {
    # New and rebuffered nets are known only by their placement estimate
    # until the next round extracts them, so the repair works 20% inside the
    # slew and capacitance limits.
    set ::env(SLEW_MARGIN) 20
    set ::env(CAP_MARGIN) 20
    repair_design_helper
    repair_timing_helper -setup
    remove_buffer_chains
    repair_timing_helper -hold
  } else {
    # A changed clock net loses its extracted figures, and the placement
    # estimate of the rest of it moves the arrival at its other loads, so
    # timing is left to the next round, which extracts it (run r18). Setup
    # is repaired to a margin because routing the changed nets again moved
    # setup by up to 40 ps against the resizer's estimate in run r17's rounds.
    drive_points
    if {[clock_points] == 0} {
      setup_points 0.050
      hold_points $::hold_margin
    }

    # The resizer's next insertion after a clock driver is resized stops on
    # the estimator's state (EST-0104), so the tree's sizes come last.
    if {$::round == 1} {
      trunk_points
      upper_points
      extreme_points
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $placed
}

# Setup repair leaves chains of single-load rebuffer cells on the window's
# update paths (run r14), and one chain of ten buf_1 took 1.1 ns of run r13's
# worst path. Every rebuffer cell whose only load is another rebuffer cell is
# removed, so that the last of each chain still drives the loads. The hold
# repair runs after it.
proc remove_buffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chain [$inst getName]
    }
  }
  # remove_buffers with no argument strips every buffer in the design
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  puts "eco: [llength $chain] chained rebuffer cells removed"
}

# Point repairs
# The resizer estimates from placement every net that it touches, so its
# rounds end on a few misses that only the extraction shows (run r17). A
# point round works from the extracted figures alone, one change at a time,
# and keeps a change only if the timer agrees.

# The next drive strength of a cell, or nothing. Delay cells and clock gates
# keep their size.
proc stronger {cell} {
  if {![info exists ::drive_strengths]} {
    set ::drive_strengths [dict create]
    foreach library [get_libs *] {
      foreach lib_cell [get_lib_cells [get_name $library]/*] {
        set name [get_name $lib_cell]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
          continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $name]} {
            set usable 0
          }
        }
        if {$usable} {
          dict set ::drive_strengths $family $drive $name
        }
      }
    }
  }
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family drive]
      || [string match *dlygate* $family] || [string match *lgcp* $family]
      || ![dict exists $::drive_strengths $family]} {
    return ""
  }
  foreach next [lsort -integer [dict keys [dict get $::drive_strengths $family]]] {
    if {$next > $drive} {
      return [dict get $::drive_strengths $family $next]
    }
  }
  return ""
}

# The resizer appends a number to the name given to insert_buffer, so a new
# buffer is found as the driver of the pin that it was put ahead of.
proc driver_of {pin} {
  return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}

proc instance_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A buffer at an SRAM pin goes 2 um outside the macro edge nearest the pin,
# since two SRAM data outputs drove up to 81 fF against 64 fF once routed
# (run r28), and a buffer at the macro's origin took up to 1.2 ns of hold on
# its wire alone (trial r37).
proc beside_macro_pin {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [ord::microns_to_dbu 2.0]
  set edges [list [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]] \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [beside_macro_pin $iterm]
  }
  return [instance_location [$iterm getInst]]
}

# Each net whose driver or loads are within the margin of their slew or
# capacitance limit gets a sg13g2_buf_8 beside its driver, which then drives
# only the buffer.
proc drive_points {} {
  set nets [dict create]
  foreach item [electrical_near] {
    set name [lindex $item 0]
    set net [get_nets -of_objects [get_pins $name]]
    dict lappend nets [get_full_name $net] $name
  }

  set count 0
  dict for {net_name pin_names} $nets {
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      puts "eco: $net_name ([lindex $pin_names 0]) has no cell to buffer it; left as it is"
      continue
    }

    # An SRAM input behind a buffer already gets a buffer of its own beside
    # the macro, since a still stronger driver at the far end of a long net
    # leaves the wire's own slew.
    set loads {}
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      foreach pin_name $pin_names {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] > 0} {
      foreach iterm $loads {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_8 \
          -location [beside_macro_pin $iterm] -buffer_name drive_point_$count -net_name drive_point_net_$count
        puts "eco: sg13g2_buf_8 ahead of $pin_name on $net_name"
        incr count
      }
      continue
    }

    insert_buffer -net [$db_net getName] -buffer_cell sg13g2_buf_8 -location [pin_location $driver] \
      -buffer_name drive_point_$count -net_name drive_point_net_$count
    puts "eco: sg13g2_buf_8 after [[$driver getInst] getName] on $net_name ([lindex $pin_names 0])"
    incr count
  }
  puts "eco: $count drive points"
}

# Trunk drivers
# The tree stage balances on global-route estimates, which leave out the
# trunk's double width. Routed with its rule, the north half came 0.033 ns
# earlier and the south half 0.015 ns later than routed at single width, and
# skew and the SRAM spread grew from 0.334 and 0.327 ns to 0.383 and 0.377 ns
# (run r34's router database against its final one, trial r37). Each set of
# sizes of the two trunk drivers and band B's top buffer is timed on the
# extracted trunk, and the set with the least of the larger of skew and SRAM
# spread is kept, with every offset group within 0.08 ns of its stated
# offset. A smaller south trunk driver delays band A, and a smaller top
# buffer delays band B. Only the masters change, and the trunk nets are
# routed again in every round anyway. This is done in the first round only,
# after its timing repairs, so that the next round repairs timing on the new
# arrivals.
set ::stated_offsets {u_window.u_w3_gate.u_cell 0.25 u_window.u_stage_gate.u_cell 0.15 sram -0.25}

proc trunk_score {} {
  set figures [tree_figures]
  set score [expr {max([dict get $figures skew], [lindex [dict get $figures sram] 1])}]
  dict for {group stated} $::stated_offsets {
    if {abs([lindex [dict get $figures $group] 0] - $stated) > 0.08} {
      set score [expr {$score + 1.0}]
    }
  }
  return $score
}

proc trunk_points {} {
  set drivers {clkbuf_trunk_south clkbuf_trunk_north clkbuf_south_top}
  set kept {}
  foreach name $drivers {
    lappend kept [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  set kept_score [trunk_score]
  set best $kept
  set best_score $kept_score
  foreach south {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
    foreach north {sg13g2_buf_16 sg13g2_buf_8} {
      foreach band {sg13g2_buf_16 sg13g2_buf_8} {
        foreach name $drivers cell [list $south $north $band] {
          replace_cell $name $cell
        }
        set score [trunk_score]
        puts [format "eco: trunk %s %s, band B top %s, skew or SRAM spread %.3f ns" $south $north $band $score]
        if {$score < $best_score - 0.005} {
          set best [list $south $north $band]
          set best_score $score
        }
      }
    }
  }
  foreach name $drivers cell $best {
    replace_cell $name $cell
  }
  puts [format "eco: trunk drivers %s, %.3f ns, were %s, %.3f ns" $best $best_score $kept $kept_score]
}

# Upper tree levels
# Once the trunk is sized, each buffer and delay cell of the tree that feeds
# at least 200 balanced registers is resized in turn, the largest subtree
# first, to the size with the least score. The trunk sizes alone took skew
# only from 0.399 to 0.353 ns as this session reads it, and the rerouted
# trunk moved it by up to 0.02 ns again (trial r37), so the leaves' own
# spread needs these finer steps.
# the clock input of a tree buffer, delay cell or clock gate
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc upper_counts {} {
  set counts [dict create]
  foreach pin $::balanced_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      dict incr counts [$inst getName]
      set input [clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $counts
}

proc upper_points {} {
  set block [ord::get_db_block]
  set fixed {clkbuf_root clkbuf_trunk_south clkbuf_trunk_north clkbuf_south_top clkbuf_axi_root}
  set candidates {}
  dict for {name count} [upper_counts] {
    if {$count >= 200 && $name ni $fixed} {
      lappend candidates [list $name $count]
    }
  }
  set candidates [lrange [lsort -integer -decreasing -index 1 $candidates] 0 23]
  set score [trunk_score]
  set changes 0
  foreach candidate $candidates {
    lassign $candidate name count
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell] && ![string match clkdelay_* $name]} {
      set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
    } elseif {[regexp {^sg13g2_(buf_[12]|dlygate4sd[123]_1)$} $cell]} {
      set sizes {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    } else {
      continue
    }
    set best $cell
    foreach size $sizes {
      if {$size eq $cell} {
        continue
      }
      replace_cell $name $size
      set tried [trunk_score]
      if {$tried < $score - 0.002} {
        set best $size
        set score $tried
      }
    }
    replace_cell $name $best
    if {$best ne $cell} {
      puts [format "eco: %s (%d balanced registers) %s to %s, skew or SRAM spread %.3f ns" $name $count $cell $best $score]
      incr changes
    }
  }
  puts [format "eco: %d upper tree cells resized, skew or SRAM spread %.3f ns" $changes $score]
}

# Extreme leaves
# Skew is set by a few leaves at either end: on trial r37's final layout the
# balanced registers spread over 0.351 ns, and over 0.306 ns without the
# earliest and latest 0.2%. The latest balanced register's nearest tree cell
# with at most 100 registers below it is made one step faster, and the
# earliest one's one step slower, while the score falls. Only masters
# change, and only the nets at those cells are routed again. A leaf buffer
# drives its registers' clock pins, where a delay cell's slew would miss the
# clock-pin limit, so it stays a buffer: faster is buf_1 to buf_2 and buf_2
# or buf_4 to buf_8 (a buf_4 is slower than a buf_2 below 24 fF at the slow
# corner), slower the reverse steps, within its load limit below.
set ::leaf_steps {
  clkleaf_ {faster {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8}
    slower {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}}
  clkdelay_ {faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
      sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_2}
    slower {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
      sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}}
  clkbuf_ {faster {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    slower {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}}
}

# A leaf buffer drives its registers' clock pins, so it takes at most 24 fF
# of extracted load a unit of drive, as the tree stage allows (a buf_1 at
# 24 fF gives about 110 ps of slew at the typical corner), read at the slow
# corner, where the rounds read the capacitance 14% high.
proc leaf_load_allows {inst cell} {
  if {![string match clkleaf_* [$inst getName]] || ![regexp {^sg13g2_buf_([0-9]+)$} $cell -> size]} {
    return 1
  }
  set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
  return [expr {[$net capacitance [sta::find_scene slow] max] <= 24e-15 * $size}]
}

proc leaf_step {pin direction counts tried} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $counts $name] || [dict get $counts $name] > 100} {
      return ""
    }
    set cell [[$inst getMaster] getName]
    if {[regexp {^(clkleaf_|clkdelay_|clkbuf_)} $name -> kind] && ![dict exists $tried $name]} {
      set steps [dict get $::leaf_steps $kind $direction]
      if {[dict exists $steps $cell] && [leaf_load_allows $inst [dict get $steps $cell]]} {
        return [list $name $cell [dict get $steps $cell]]
      }
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc extreme_points {} {
  set counts [upper_counts]
  set tried [dict create]
  set score [trunk_score]
  puts "eco: tree figures [tree_figures]"
  set changes 0
  for {set step 0} {$step < 60} {incr step} {
    set arrivals [lsort -real -index 1 [lmap pin $::balanced_pins { list $pin [get_property $pin arrival_max_rise] }]]
    set gained 0
    foreach {end direction} [list [lindex $arrivals end 0] faster [lindex $arrivals 0 0] slower] {
      set found [leaf_step $end $direction $counts $tried]
      if {$found eq ""} {
        continue
      }
      lassign $found name cell next
      dict set tried $name 1
      replace_cell $name $next
      set tried_score [trunk_score]
      set verdict [expr {$tried_score < $score - 0.001 ? "kept" : "undone"}]
      puts [format "eco: %s %s to %s for %s at %.3f ns, skew or SRAM spread %.3f ns, %s" $name $cell $next \
        [get_full_name $end] [get_property $end arrival_max_rise] $tried_score $verdict]
      if {$verdict eq "kept"} {
        set score $tried_score
        incr changes
        set gained 1
        break
      }
      replace_cell $name $cell
    }
    if {!$gained && [leaf_step [lindex $arrivals end 0] faster $counts $tried] eq ""
        && [leaf_step [lindex $arrivals 0 0] slower $counts $tried] eq ""} {
      break
    }
  }
  puts [format "eco: %d leaf cells resized, skew or SRAM spread %.3f ns" $changes $score]
}

# A register or SRAM clock pin over the clock-pin slew limit gets a
# sg13g2_buf_8 of its own beside it, for the few registers that hang far
# from their cluster straight on a trunk net (run r17).
proc clock_points {} {
  set count 0
  foreach pin [clock_slew_misses] {
    set slew [get_property $pin slew_max]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 \
      -location [pin_location [sta::sta_to_db_pin $pin]] \
      -buffer_name clock_point_$count -net_name clock_point_net_$count
    puts [format "eco: sg13g2_buf_8 %s ahead of %s (%.3f ns), now %.3f ns" [[driver_of $pin] getName] \
      [get_full_name $pin] $slew [get_property $pin slew_max]]
    incr count
  }
  puts "eco: $count clock points"
  return $count
}

# The slowest stage of the worst failing path is worked on, one at a time.
# A buffer is sized up, and any other cell gets a sg13g2_buf_4 beside it that
# takes over its loads, so the cell drives a short net. The changed nets are
# known only by their placement estimate, and a larger cell also slows the
# stage before it, so a change is kept only if its path gains 20 ps and the
# worst slack doesn't lose (run r18).
proc setup_points {margin} {
  set tried [dict create]
  set changes 0
  while {$changes < 20} {
    set worst [sta::worst_slack -scene slow -max]
    if {$worst >= $margin} {
      break
    }
    set candidate ""
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
                        -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
      set longest 0
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          set name [get_full_name $inst]
          set cell [get_property $inst ref_name]
          set usable [expr {![string match sg13g2_buf_* $cell] || [stronger $cell] ne ""}]
          if {$usable && ![dict exists $tried $name] && $arrival - $previous > $longest} {
            set longest [expr {$arrival - $previous}]
            set candidate [list $name $cell $pin]
            set endpoint [get_property $path_end endpoint]
          }
        }
        set previous $arrival
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    lassign $candidate name cell pin
    dict set tried $name 1
    set path_slack [get_property $endpoint slack_max]
    set output [sta::sta_to_db_pin $pin]
    if {[string match sg13g2_buf_* $cell]} {
      set change "$cell to [stronger $cell]"
      replace_cell $name [stronger $cell]
    } else {
      set change "sg13g2_buf_4 after $cell"
      insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_4 \
        -location [pin_location $output] -buffer_name setup_point_$changes \
        -net_name setup_point_net_$changes
    }
    set path_now [get_property $endpoint slack_max]
    set worst_now [sta::worst_slack -scene slow -max]
    if {$path_now >= $path_slack + 0.020 && $worst_now >= $worst - 0.001} {
      puts [format "eco: %s, %s, path %.3f to %.3f ns, worst %.3f to %.3f ns" $name $change \
        $path_slack $path_now $worst $worst_now]
      incr changes
    } elseif {[string match sg13g2_buf_* $cell]} {
      replace_cell $name $cell
    } else {
      set buffer ""
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
          set buffer [[$iterm getInst] getName]
        }
      }
      if {$buffer eq ""} {
        error "eco: no buffer after $name to take out"
      }
      remove_buffers $buffer
    }
  }
  puts "eco: $changes setup points"
}

# Each hold endpoint under the margin gets a buffer ahead of it, then longer
# delay cells, until hold is met with the margin or setup at the endpoint
# would fail.
proc hold_points {margin} {
  # Path ends don't outlive a change to the netlist, so the endpoints are
  # taken first.
  set endpoints [lmap path_end [find_timing_paths -path_delay min -scenes {slow fast} -group_path_count 1000 \
                                  -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
    get_property $path_end endpoint
  }]
  set count 0
  foreach pin $endpoints {
    set pin_name [get_full_name $pin]
    if {[get_property $pin slack_min] >= $margin} {
      continue
    }
    # An output port's hold is its budget's, and a port has no instance pin
    # to buffer (run r42's third round stopped on one).
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      puts [format "eco: hold at port %s, %.3f ns, not repaired" $pin_name [get_property $pin slack_min]]
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -location [pin_location [sta::sta_to_db_pin $pin]] \
      -buffer_name hold_point_$count -net_name hold_point_net_$count
    set buffer [[driver_of $pin] getName]
    incr count
    set kept sg13g2_buf_1
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      if {[get_property $pin slack_min] >= $margin} {
        break
      }
      replace_cell $buffer $cell
      if {[get_property $pin slack_max] < $margin} {
        replace_cell $buffer $kept
        break
      }
      set kept $cell
    }
    if {[get_property $pin slack_max] < $margin} {
      remove_buffers $buffer
      puts "eco: no delay fits ahead of $pin_name; left at [format %.3f [get_property $pin slack_min]] ns"
      continue
    }
    puts [format "eco: %s %s ahead of %s, hold %.3f ns, setup %.3f ns" $kept $buffer $pin_name \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "eco: $count hold points"
}

# The pins of each signal net, by instance and pin name
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Each congested guide is destroyed and made again, unmarked, with its
# layers, box and flags.
proc unmark_congested_guides {round} {
  set remade 0
  foreach net [[ord::get_db_block] getNets] {
    set congested {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend congested $guide
      }
    }
    foreach guide $congested {
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set connected [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set made [odb::dbGuide_create $net $layer $via_layer $box 0]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
      incr remade
    }
  }
  puts "eco: round $round, $remade congested guides made again unmarked"
}

# The trunk nets keep the guides of the flow's own global route, which
# every round carries on in its database. A round's global router does not
# count the kept wires, and its overflow removal once took the trunk round
# the SRAM rows (run r42, round 2: a guide 870 um east of the channel, the
# trunk's capacitance from 66 to 229 fF and band A 0.34 ns later).
proc rule_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] == 0} {
      error "eco: [$net getName] has a non-default rule and no guides to keep"
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc restore_rule_guides {round saved} {
  set block [ord::get_db_block]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer box jumper connected
      set made [odb::dbGuide_create $net $layer $via_layer $box 0]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
    }
  }
  puts "eco: round $round, [dict size $saved] trunk nets on their kept guides"
}

# Wires of nets whose pins are new, moved or resized are routed again, and so
# are the wires of nets that gained or lost a pin. Buffer removal and pin
# swaps change a net without moving any of its cells, and a kept wire that
# misses a pin stops the router (DRT-0206, run r12).
proc route_again {round placed} {
  set block [ord::get_db_block]
  set touched [dict create]

  # The detailed router's connectivity check fails on a kept wire of a net
  # with a non-default rule (DRT-0206 on the clock root net, run r25), so
  # such nets are routed again, with their rule, in every round.
  set kept_guides [rule_guides]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name names} [net_pins] {
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne $names} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: round $round, [dict size $touched] nets touched, $destroyed of their wires taken up"

  # The global router routes only the nets without wires and does not count
  # the kept wires, so congestion is allowed, since even a small overflow
  # would stop it (run r12). The detailed router works round the wires that
  # are there.
  source $::env(HOOKS_DIR)/grt_setup.tcl
  global_route -verbose -allow_congestion
  unmark_congested_guides $round
  restore_rule_guides $round $kept_guides

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args

  # Antenna repair routes its diodes' nets globally again, and the global
  # router, which does not count the detailed wires around them, marks some
  # of their guides congested. The detailed router refuses any congested
  # guide (DRT-0352), whether congestion was allowed or not (run r12), so
  # those guides are made again unmarked. What the detailed router then
  # leaves shows as violations in its report and in sign-off.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    unmark_congested_guides $round
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_${round}_antennas.log
  if {![design_is_routed]} {
    error "eco: round $round left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_$round.odb
}

if {$kind ne "none"} {
  puts "eco: round $round, $kind"
  route_again $round [repair $kind]
  set file [open $::env(RESULTS_DIR)/5_2_eco_$round.kind w]
  puts $file $kind
  close $file
} else {
  puts "eco: no round $round"
}
