# Slew and capacitance margins of the final database, one corner and mode a session

set margin_pct [expr {[info exists ::env(CHECK_MARGIN_PCT)] ? $::env(CHECK_MARGIN_PCT) : 5.0}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "margins $mode/$corner"

proc stop {message} {
  puts "FAIL $::label: $message"
  exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SPEF) constraints/$mode.sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set libraries_variable "[string toupper $corner]_LIB_FILES"
if {![env_var_exists_and_non_empty $libraries_variable]} {
  stop "no $libraries_variable for corner $corner"
}
foreach library $::env($libraries_variable) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one.
set spreads {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $spreads $corner]} {
  stop "no capacitance spread for corner $corner"
}
set file [open $::env(CHECK_SPEF)]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $spreads $corner] PF" text] != 1} {
  stop "no capacitance unit in $::env(CHECK_SPEF)"
}
set spef_file [file tempfile spef_path margins.spef]
puts -nonewline $spef_file $text
close $spef_file
read_spef $spef_path
file delete $spef_path

# every pin with a limit, worst first
set report [file tempfile report_path margins.rpt]
close $report
report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 5 > $report_path
set file [open $report_path]
set lines [split [read $file] "\n"]
close $file
file delete $report_path

set kind ""
set pins [dict create slew 0 capacitance 0]
set worst [dict create]
set failures 0
foreach line $lines {
  if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
    continue
  }
  if {[regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} {
    continue
  }
  if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((VIOLATED|MET)\)$} $line \
                         -> pin limit value slack]} {
    stop "cannot read '$line'"
  }
  dict incr pins $kind
  set ratio [expr {$value / $limit}]
  if {![dict exists $worst $kind] || $ratio > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $ratio $pin $value $limit]
  }
  if {$ratio > 1.0 - $margin_pct / 100.0} {
    puts [format "FAIL %s: %s %s %.4g of %.4g (%.1f%% under)" $label $pin $kind $value $limit \
      [expr {100.0 * (1.0 - $ratio)}]]
    incr failures
  }
}
foreach kind {slew capacitance} {
  if {[dict get $pins $kind] == 0 || ![dict exists $worst $kind]} {
    stop "no $kind figures in the report"
  }
  lassign [dict get $worst $kind] ratio pin value limit
  puts [format "margins: %s %s on %d pins, closest %s %.4g of %.4g (%.1f%% under)" $label $kind \
    [dict get $pins $kind] $pin $value $limit [expr {100.0 * (1.0 - $ratio)}]]
}
if {$failures > 0} {
  stop "$failures pins less than $margin_pct% under a slew or capacitance limit"
}
puts "PASS $label: every pin at least $margin_pct% under its slew and capacitance limit"
