# Parasitic estimates at the sign-off corners

# The platform estimates 2 ohms a cut on Via1 to Via4, while the technology
# LEF and extraction count 20. Routed nets change layer often around the
# SRAM strips, so the estimates use the LEF's figures.
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022

# Sign-off reads the extracted capacitance 12% high at the slow corner and
# 12% low at the fast one. The platform's wire figures are nominal, so each
# corner gets them again with that spread.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach {corner spread} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [string match *-via* $line]} {
      continue
    }
    set command [lindex $line 0]
    set arguments [lrange $line 1 end]
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $spread}]
    }
    $command -corner $corner {*}$arguments
  }
}
