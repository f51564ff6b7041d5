# Placed database: constraints, macro placement and supply connections

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# A query that matches nothing is only a warning in OpenSTA. While the SDC is
# read, each one is recorded as a failure.
set ::unmatched {}
rename sta::sta_warn sta::sta_warn_as_usual
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  sta::sta_warn_as_usual $id $message
}
if {[catch {read_sdc $::env(BIARRITZ_SDC)} message]} {
  lappend failures "sdc: $message"
}
rename sta::sta_warn ""
rename sta::sta_warn_as_usual sta::sta_warn
foreach message $::unmatched {
  lappend failures "sdc: $message"
}

# Self-test: take the reset ports' bound away, so that the synchronizer
# input of u_csr_reset must be reported unconstrained.
if {[info exists ::env(CHECK_PLACE_PERTURB)]} {
  unset_path_exceptions -setup -from [get_ports {rst_n s_axi_aresetn}]
}

# Every endpoint constrained, every register clocked, no loop. The reset
# ports are asynchronous and carry a set_max_delay instead of an input delay,
# so check_setup's report of missing input delays is left out. check_setup
# also lists an endpoint whose only constraint is such a bound (the D pin of
# u_csr_reset.sync1), so each listed endpoint is passed only where a timed
# path of the path delay group ends at it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set warning ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
    set warning unconstrained
  } elseif {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    lappend failures "check_setup: [string trim $line]"
    set warning other
  } elseif {$warning eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set bounded 0
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins]} {
      foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        if {[$path_end is_path_delay] && ![$path_end is_unconstrained]} {
          set bounded 1
        }
      }
    }
    if {$bounded} {
      puts "check_place: $name has no clocked check, bounded by set_max_delay"
    } else {
      lappend failures "check_setup: unconstrained endpoint $name"
    }
  } elseif {[string trim $line] ne "" && $warning ne "other"} {
    lappend failures "check_setup: unread line '[string trim $line]'"
  }
}
puts "check_place: check_setup\n$setup_report"

# macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the 0.005 um grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
puts "check_place: [llength $macros] macros"

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply pin on its net, and each net a connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "check_place: $open_supplies supply pins off their nets"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/place_grid_$net.rpt} message]} {
    lappend failures "grid: $net: $message"
  }
}

# instantiated clock gates, kept as sg13g2_slgcp_1
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [llength [regexp -all -inline {\msg13g2_slgcp_1\M} [read $netlist]]]
close $netlist
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr placed
  }
}
if {$placed != $synthesized} {
  lappend failures "clock gates: $synthesized sg13g2_slgcp_1 after synthesis, $placed placed"
}
puts "check_place: $placed clock gates"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_place: [llength $failures] failures"
}
puts "check_place: passed"
