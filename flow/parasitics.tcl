# Parasitic estimates at the sign-off corners

# The platform estimates 2 ohms a cut on Via1 to Via4, while the technology
# LEF and extraction count 20. Routed nets change layer often around the
# SRAM strips, so the estimates use the LEF's figures (run r10).
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022

# Wire capacitance as extracted: a least-squares fit of the extracted
# capacitance of 366 routed nets of run r11 (every 40th signal net, before its
# repair round) against their routed length on each layer gave these figures
# in pF/um. The platform gives Metal5 0.086e-3, half of what extraction
# finds, and long nets run there (routed nets of 1.1 to 1.3 mm read 2 to 3
# times their placement estimate in r11). Signal and clock wires without a
# layer take the mean over the same nets, since the clock routes on the same
# layers (the platform gives clock wires 0.145e-3).
set fitted_capacitance {Metal2 1.59e-04 Metal3 1.93e-04 Metal4 1.94e-04 Metal5 1.82e-04 signal 1.86e-04 clock 1.86e-04}

# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one. The wire figures are nominal, so each corner gets
# them again with that spread. A session of other corners (the clock-power
# table's, at the typical corner) sets ::parasitic_spreads first.
if {![info exists ::parasitic_spreads]} {
  set ::parasitic_spreads {slow 1.12 fast 0.88}
}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach {corner spread} $::parasitic_spreads {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [string match *-via* $line]} {
      continue
    }
    set command [lindex $line 0]
    set arguments [lrange $line 1 end]
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      set capacitance [lindex $arguments [expr {$index + 1}]]
      foreach {key value} $fitted_capacitance {
        if {[lsearch -exact $arguments $key] >= 0 || [lsearch -exact $arguments -$key] >= 0} {
          set capacitance $value
        }
      }
      lset arguments [expr {$index + 1}] [expr {$capacitance * $spread}]
    }
    $command -corner $corner {*}$arguments
  }
}
