# Clock trunk nets of the final database keep their non-default rule

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file readable $odb_file]} {
  puts "FAIL trunk rule: cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# The self-test takes the rule off the root net in this session only.
if {[info exists ::env(CHECK_TRUNK_PLANT)]} {
  set inst [$block findInst clkbuf_root]
  if {$inst ne "NULL"} {
    [[$inst findITerm X] getNet] setNonDefaultRule NULL
  }
}

set failures 0
foreach driver {clkbuf_root clkbuf_trunk_south clkbuf_trunk_north} {
  set inst [$block findInst $driver]
  if {$inst eq "NULL" || [$inst findITerm X] eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} {
    puts "FAIL trunk rule: no net driven by $driver"
    incr failures
    continue
  }
  set net [[$inst findITerm X] getNet]
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    puts "FAIL trunk rule: $name has no clock_trunk rule"
    incr failures
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL trunk rule: $name has no routed wire"
    incr failures
    continue
  }

  # segment widths against each layer's default width
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set segments 0
  set double 0
  set length 0
  set double_length 0
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set span [expr {max([$shape getDX], [$shape getDY])}]
      incr segments
      incr length $span
      if {$width >= 2 * [[$shape getTechLayer] getWidth]} {
        incr double
        incr double_length $span
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  puts [format "trunk rule: %s rule %s, %d of %d segments at double width, %.1f of %.1f um" $name \
    [expr {$rule eq "NULL" ? "none" : [$rule getName]}] $double $segments \
    [expr {double($double_length) / $units}] [expr {double($length) / $units}]]
  if {$double == 0} {
    puts "FAIL trunk rule: $name has no double-width segment"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL trunk rule: $failures faults on the clock trunk in $odb_file"
  exit 1
}
puts "PASS trunk rule: the three trunk nets keep clock_trunk and double-width wire"
