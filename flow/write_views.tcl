# Abstract, netlist, parasitics and pin order of the final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

# netlist
write_verilog -remove_cells [find_physical_only_masters] $out/$name.v

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
} else {
  puts "write_views: $::env(HANDOFF_DB) has no detailed routing, so no SPEF is written"
}

# signal pins by edge, with a notch one pitch wider than the pin
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set edges {west {} east {} south {} north {}}
set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == 0} {
        lassign [list west [expr {-$y}] [$box yMin] [$box yMax] [$box xMax]] edge along low high depth
      } elseif {[$box xMax] == $die_x} {
        lassign [list east [expr {-$y}] [$box yMin] [$box yMax] [expr {$die_x - [$box xMin]}]] \
          edge along low high depth
      } elseif {[$box yMin] == 0} {
        lassign [list south $x [$box xMin] [$box xMax] [$box yMax]] edge along low high depth
      } elseif {[$box yMax] == $die_y} {
        lassign [list north $x [$box xMin] [$box xMax] [expr {$die_y - [$box yMin]}]] \
          edge along low high depth
      } else {
        error "write_views: [$bterm getName] is not on the die edge"
      }
      dict lappend edges $edge [list $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [$layer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      dict lappend notches [list [$layer getName] $edge] \
        [list [expr {$low - $pitch}] [expr {$high + $pitch}] [expr {$depth + $pitch}]]
    }
  }
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# The abstract's obstructions cover its own pins, where the top's router
# finds no access. They are written again over the whole die on Metal1 to
# TopMetal1, less the pin notches. TopMetal2 stays free for the chip grid.
proc rect {dbu x0 y0 x1 y1} {
  return [format "      RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obstruction "    LAYER $layer ;\n"
  set cuts {}
  set depth {}
  foreach edge {west east south north} {
    dict set cuts $edge {}
    dict set depth $edge 0
    if {[dict exists $notches [list $layer $edge]]} {
      dict set cuts $edge [dict get $notches [list $layer $edge]]
    }
    foreach notch [dict get $cuts $edge] {
      dict set depth $edge [expr {max([dict get $depth $edge], [lindex $notch 2])}]
    }
  }
  set west [dict get $depth west]
  set east [expr {$die_x - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$die_y - [dict get $depth north]}]
  append obstruction [rect $dbu $west $south $east $north]

  # the edge strips between the notches
  foreach {edge start end} [list south 0 $die_x north 0 $die_x west $south $north east $south $north] {
    if {![llength [dict get $cuts $edge]]} {
      continue
    }
    set cursor $start
    set spans {}
    foreach notch [lsort -integer -index 0 [dict get $cuts $edge]] {
      lassign $notch low high
      if {$low > $cursor} {
        lappend spans $cursor $low
      }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $end} {
      lappend spans $cursor $end
    }
    foreach {low high} $spans {
      switch $edge {
        south { append obstruction [rect $dbu $low 0 $high $south] }
        north { append obstruction [rect $dbu $low $north $high $die_y] }
        west { append obstruction [rect $dbu 0 $low $west $high] }
        east { append obstruction [rect $dbu $east $low $die_x $high] }
      }
    }
  }
}
append obstruction "  END\n"

set file [open $out/$name.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $name\n" $text]
if {$start < 0 || $end < $start} {
  error "write_views: no obstructions in the abstract"
}
set file [open $out/$name.lef w]
puts -nonewline $file [string replace $text [expr {$start + 1}] $end $obstruction]
close $file

# Pin order along each edge, north to south on the west and east edges and
# west to east on the south edge.
set neighbours {west "classifier" east "host DMA" south "chip"}
dict for {edge pins} $edges {
  if {$edge eq "north"} {
    if {[llength $pins]} {
      error "write_views: [llength $pins] pins on the north edge"
    }
    continue
  }
  set file [open $out/${name}_$edge.pins w]
  puts $file "# $name $edge edge, facing the [dict get $neighbours $edge]: pin direction layer x y (um, pin centre)"
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin along port direction layer x y
    puts $file [format "%-18s %-6s %-8s %9.3f %9.3f" $port $direction $layer $x $y]
  }
  close $file
  puts "write_views: [llength $pins] pins on the $edge edge"
}
