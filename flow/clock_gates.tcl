# Clock gates beside their registers, ahead of the clock tree

# Placement sees a clock gate's output as one net among many and keeps the
# gate beside the logic of its enable. In run r11, 150 of the 199 gates stood
# more than 100 um from the centre of their registers, the farthest 1,077 um.
# The tree then ran from the gate back across the core: the egress descriptor
# gate, 554 um from its ten registers and across an SRAM strip, clocked them
# 1.6 ns after the median register. Each gate moves to the centre of its
# registers, and the legalizer gives it the nearest free site. The enable net
# grows instead, and timing repair after the tree buffers it.
set block [ord::get_db_block]
set moved 0
set distance 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$x / $loads - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$y / $loads - ([$box yMax] - [$box yMin]) / 2}]
  set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "clock_gates: %d gates moved to the centre of their registers, %.0f um in all" \
  $moved [ord::dbu_to_microns $distance]]
detailed_placement
check_placement -verbose
