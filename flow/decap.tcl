# Decap cells in the row gaps of the routed database (PRE_FILLCELL_TCL)
#
# The fill step (the flow's fillcell.tcl) sources this after it loads
# 5_2_route.odb, and runs filler_placement $FILL_CELLS on what is left.
# Every gap between placed cells is walked from the left, and the widest
# decap of BIARRITZ_DECAP_CELLS that fits is placed where its Metal1 keeps
# the kit's spacing to every other Metal1 shape: the neighbours' pins and
# obstructions, the router's via enclosures and patches, and the decaps
# placed before it. Where none fits, the gap keeps one site for plain fill
# and the walk goes on. Placed cells, wires and vias are only read.
#
# Beside every master of the design the decaps are clean under the kit's
# decks, on either side and in both row orientations (tests/cases/decap).
# What could still break M1.b is the router's Metal1: a Via1 enclosure
# (0.29 x 0.21 um) on a pin near a cell's edge, or a patch, within 0.18 um of
# a decap's supply fingers, which stand 0.13 um (decap_4) and 0.155 to
# 0.175 um (decap_8) inside the decap's edges. So each spot is checked
# against the routed shapes as well (run r35).
#
# Spacing: Metal1 0.18 um (M1.b, the technology LEF's table at width 0 and
# any run), 0.22 um where either shape is 0.30 um wide or more and the two run
# side by side over more than 1.0 um (M1.e, the table's second row).
# Distances are Euclidean, as in the kit's deck. The supply rails of the row
# (0.22 um either side of its edges) are left out on both sides: the decap's
# rails lie on them and are of their net.

# The flow sources hooks inside a procedure; the walk keeps its state in
# global variables named decap_*, which its procedures read.
uplevel #0 {
  set decap_start [clock seconds]
  set decap_block [ord::get_db_block]
  set decap_db [ord::get_db]
  set decap_tech [$decap_db getTech]
  set decap_units [$decap_block getDbUnitsPerMicron]
  set decap_m1 [$decap_tech findLayer Metal1]

  proc decap_um {value} {
    return [expr {round($value * $::decap_units)}]
  }

  # BIARRITZ_DECAP_M1_SPACE (um) widens the check, for its self-test only
  # (tests/cases/decap/run.sh).
  if {[info exists ::env(BIARRITZ_DECAP_M1_SPACE)] && $::env(BIARRITZ_DECAP_M1_SPACE) ne ""} {
    set decap_space [decap_um $::env(BIARRITZ_DECAP_M1_SPACE)]
  } else {
    set decap_space [decap_um 0.18]
  }
  set decap_wide_space [decap_um 0.22]
  set decap_wide [decap_um 0.30]
  set decap_run [decap_um 1.0]
  set decap_rail [decap_um 0.22]
  set decap_reach [expr {max($decap_space, $decap_wide_space)}]
  set decap_bin [decap_um 4.0]

  if {[info exists ::env(BIARRITZ_DECAP_CELLS)] && $::env(BIARRITZ_DECAP_CELLS) ne ""} {
    set decap_names $::env(BIARRITZ_DECAP_CELLS)
  } else {
    set decap_names {sg13g2_decap_8 sg13g2_decap_4}
  }

  # Metal1 boxes of a master in its own frame: pins and obstructions
  proc decap_master_boxes {master} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $::decap_m1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $::decap_m1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  # A master's box placed at (x, y) in an orientation, as DEF places it:
  # (x, y) is the lower left corner of the placed cell.
  proc decap_place_box {box orient x y w h} {
    lassign $box x0 y0 x1 y1
    switch -- $orient {
      R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
      MX { return [list [expr {$x + $x0}] [expr {$y + $h - $y1}] [expr {$x + $x1}] [expr {$y + $h - $y0}]] }
      MY { return [list [expr {$x + $w - $x1}] [expr {$y + $y0}] [expr {$x + $w - $x0}] [expr {$y + $y1}]] }
      R180 { return [list [expr {$x + $w - $x1}] [expr {$y + $h - $y1}] [expr {$x + $w - $x0}] [expr {$y + $h - $y0}]] }
      default { error "decap.tcl: orientation $orient is not handled" }
    }
  }

  # Too close: closer than the spacing that applies, overlapping included
  proc decap_too_close {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    set need $::decap_space
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) >= $::decap_wide || min($bx1 - $bx0, $by1 - $by0) >= $::decap_wide}]
    if {$wide} {
      # parallel run: the overlap of the two boxes' projections
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      if {($dy == 0 && $run_y > $::decap_run) || ($dx == 0 && $run_x > $::decap_run)} {
        set need $::decap_wide_space
      }
    }
    return [expr {$dx * $dx + $dy * $dy < $need * $need}]
  }

  # --- rows: their band without the rails, and an index by origin y
  set decap_rows {}
  foreach row [$decap_block getRows] {
    lassign [$row getOrigin] rx ry
    set site [$row getSite]
    set sw [$site getWidth]
    set sh [$site getHeight]
    set count [$row getSiteCount]
    if {[$row getDirection] ne "HORIZONTAL" || [$row getSpacing] != $sw} {
      error "decap.tcl: row [$row getName] is not a plain horizontal row"
    }
    lappend decap_rows [list $ry $rx [$row getName] [$row getOrient] $sw $sh $count]
  }
  set decap_rows [lsort -integer -index 1 [lsort -integer -index 0 $decap_rows]]
  set decap_row_h [lindex $decap_rows 0 5]
  set decap_row_y0 [lindex $decap_rows 0 0]
  foreach row $decap_rows {
    if {[lindex $row 5] != $decap_row_h || ([lindex $row 0] - $decap_row_y0) % $decap_row_h != 0} {
      error "decap.tcl: rows are not on one pitch"
    }
  }

  # bins: row index and x bin -> shapes {box what}
  array unset decap_shapes
  proc decap_add_shape {box what} {
    lassign $box x0 y0 x1 y1
    set r $::decap_reach
    set k0 [expr {int(floor(double($y0 - $r - $::decap_row_y0) / $::decap_row_h))}]
    set k1 [expr {int(floor(double($y1 + $r - $::decap_row_y0) / $::decap_row_h))}]
    set b0 [expr {int(floor(double($x0 - $r) / $::decap_bin))}]
    set b1 [expr {int(floor(double($x1 + $r) / $::decap_bin))}]
    for {set k $k0} {$k <= $k1} {incr k} {
      # only the row's band between its rails
      set band0 [expr {$::decap_row_y0 + $k * $::decap_row_h + $::decap_rail}]
      set band1 [expr {$::decap_row_y0 + ($k + 1) * $::decap_row_h - $::decap_rail}]
      set cy0 [expr {max($y0, $band0)}]
      set cy1 [expr {min($y1, $band1)}]
      if {$cy0 >= $cy1} {
        # beyond the rails of this row, so at least a rail away from its cells
        continue
      }
      for {set b $b0} {$b <= $b1} {incr b} {
        lappend ::decap_shapes($k,$b) [list $box $what]
      }
    }
  }

  # --- routed Metal1: vias, paths and patches of every net's wire, and the
  # supply nets' special wires
  set decap_dec [odb::dbWireDecoder]
  set decap_routed 0
  foreach net [$decap_block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decap_dec begin $wire
      set layer NULL
      set prev {}
      set width 0
      while {1} {
        set op [$decap_dec next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
          break
        }
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
          set layer [$decap_dec getLayer]
          set width [$layer getWidth]
          set prev {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
          set point [$decap_dec getPoint]
          if {$layer eq $decap_m1 && $prev ne {}} {
            # a Metal1 segment, taken with half its width past both ends
            set half [expr {$width / 2}]
            lassign $prev px py
            lassign $point qx qy
            decap_add_shape [list [expr {min($px, $qx) - $half}] [expr {min($py, $qy) - $half}] \
              [expr {max($px, $qx) + $half}] [expr {max($py, $qy) + $half}]] "[$net getName] Metal1 wire"
            incr decap_routed
          }
          set prev [lrange $point 0 1]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
          set point [$decap_dec getPoint]
          lassign $point px py
          if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decap_dec getTechVia]
          } else {
            set via [$decap_dec getVia]
          }
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $decap_m1} {
              decap_add_shape [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]] "[$net getName] [$via getName]"
              incr decap_routed
            }
          }
          # the path goes on from the via, on its other layer
          set layer [$decap_dec getLayer]
          if {$layer ne "NULL"} {
            set width [$layer getWidth]
          }
          set prev [lrange $point 0 1]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
          if {$layer eq $decap_m1 && $prev ne {}} {
            lassign [$decap_dec getRect] dx0 dy0 dx1 dy1
            lassign $prev px py
            decap_add_shape [list [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]] \
              "[$net getName] Metal1 patch"
            incr decap_routed
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] px py
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $decap_m1} {
              decap_add_shape [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]] "[$net getName] [$via getName]"
              incr decap_routed
            }
          }
        } elseif {[$sbox getTechLayer] eq $decap_m1} {
          decap_add_shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] "[$net getName] Metal1 stripe"
          incr decap_routed
        }
      }
    }
  }

  # --- placed instances: their sites in each row, and their Metal1
  array unset decap_used
  array unset decap_owner
  array unset decap_master_m1
  set decap_insts 0
  proc decap_inst_boxes {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::decap_master_m1($name)]} {
      set ::decap_master_m1($name) [decap_master_boxes $master]
    }
    lassign [$inst getLocation] x y
    set boxes {}
    foreach box $::decap_master_m1($name) {
      lappend boxes [decap_place_box $box [$inst getOrient] $x $y [$master getWidth] [$master getHeight]]
    }
    return $boxes
  }

  # Each row is a list of occupied site spans {first last owner}.
  array unset decap_spans
  set decap_row_index {}
  foreach row $decap_rows {
    lassign $row ry rx name
    lappend decap_row_index $name
    set decap_spans($name) {}
  }
  # rows by origin y
  array unset decap_rows_at
  foreach row $decap_rows {
    lappend decap_rows_at([lindex $row 0]) $row
  }
  proc decap_occupy {x0 y0 x1 y1 owner} {
    set k0 [expr {int(floor(double($y0 - $::decap_row_y0) / $::decap_row_h))}]
    set k1 [expr {int(ceil(double($y1 - $::decap_row_y0) / $::decap_row_h)) - 1}]
    for {set k $k0} {$k <= $k1} {incr k} {
      set y [expr {$::decap_row_y0 + $k * $::decap_row_h}]
      if {![info exists ::decap_rows_at($y)]} {
        continue
      }
      foreach row $::decap_rows_at($y) {
        lassign $row ry rx name orient sw sh count
        set s0 [expr {int(floor(double($x0 - $rx) / $sw))}]
        set s1 [expr {int(ceil(double($x1 - $rx) / $sw)) - 1}]
        set s0 [expr {max($s0, 0)}]
        set s1 [expr {min($s1, $count - 1)}]
        if {$s0 <= $s1} {
          lappend ::decap_spans($name) [list $s0 $s1 $owner]
        }
      }
    }
  }
  foreach inst [$decap_block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    decap_occupy [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $inst
    incr decap_insts
  }
  set decap_blocked 0
  foreach blockage [$decap_block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set bbox [$blockage getBBox]
    decap_occupy [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] blockage
    incr decap_blocked
  }

  # --- the decap masters, widest first
  set decap_masters {}
  foreach name $decap_names {
    set master [$decap_db findMaster $name]
    if {$master eq "NULL"} {
      error "decap.tcl: no master $name"
    }
    lappend decap_masters [list $name $master [$master getWidth]]
    set decap_master_m1($name) [decap_master_boxes $master]
  }
  set decap_masters [lsort -integer -decreasing -index 2 $decap_masters]
  set decap_vdd [$decap_block findNet VDD]
  set decap_vss [$decap_block findNet VSS]
  if {$decap_vdd eq "NULL" || $decap_vss eq "NULL"} {
    error "decap.tcl: no net VDD or VSS"
  }

  # The candidate's fingers (its Metal1 between the rails) against the shapes
  # of its bins and the two neighbours' Metal1. Returns {} or the reason.
  proc decap_blocker {master x y orient k left right placed} {
    set w [$master getWidth]
    set h [$master getHeight]
    set band0 [expr {$y + $::decap_rail}]
    set band1 [expr {$y + $h - $::decap_rail}]
    set fingers {}
    foreach box $::decap_master_m1([$master getName]) {
      lassign [decap_place_box $box $orient $x $y $w $h] x0 y0 x1 y1
      set y0 [expr {max($y0, $band0)}]
      set y1 [expr {min($y1, $band1)}]
      if {$y0 < $y1} {
        lappend fingers [list $x0 $y0 $x1 $y1]
      }
    }
    set others {}
    set reach0 [expr {$x - $::decap_reach}]
    set reach1 [expr {$x + $w + $::decap_reach}]
    set b0 [expr {int(floor(double($reach0) / $::decap_bin))}]
    set b1 [expr {int(floor(double($reach1) / $::decap_bin))}]
    for {set b $b0} {$b <= $b1} {incr b} {
      if {[info exists ::decap_shapes($k,$b)]} {
        foreach shape $::decap_shapes($k,$b) {
          lassign $shape box what
          if {[lindex $box 2] > $reach0 && [lindex $box 0] < $reach1} {
            lappend others [list $box "routed $what"]
          }
        }
      }
    }
    foreach {inst side} [list $left left $right right] {
      if {$inst ne "" && $inst ne "blockage"} {
        foreach box [decap_inst_boxes $inst] {
          if {[lindex $box 2] > $reach0 && [lindex $box 0] < $reach1} {
            lappend others [list $box "$side neighbour [[$inst getMaster] getName]"]
          }
        }
      }
    }
    foreach box $placed {
      lappend others [list $box "decap"]
    }
    foreach shape $others {
      lassign $shape box what
      lassign $box ox0 oy0 ox1 oy1
      set oy0 [expr {max($oy0, $band0)}]
      set oy1 [expr {min($oy1, $band1)}]
      if {$oy0 >= $oy1} {
        # beyond the rails: at least a rail's width away
        continue
      }
      foreach finger $fingers {
        if {[decap_too_close $finger [list $ox0 $oy0 $ox1 $oy1]]} {
          return $what
        }
      }
    }
    return {}
  }

  proc decap_master_name {inst} {
    if {$inst eq "" || $inst eq "blockage"} {
      return [expr {$inst eq "" ? "row_end" : "blockage"}]
    }
    return [[$inst getMaster] getName]
  }

  # --- walk the gaps
  set decap_count 0
  array unset decap_placed_of
  array unset decap_refused
  set decap_gap_sites 0
  set decap_decap_sites 0
  set decap_report {}
  set decap_site_w [lindex $decap_rows 0 4]
  foreach row $decap_rows {
    lassign $row ry rx rname orient sw sh count
    set k [expr {($ry - $decap_row_y0) / $decap_row_h}]
    # free spans between the occupied ones
    set spans [lsort -integer -index 0 $decap_spans($rname)]
    set gaps {}
    set next 0
    set left ""
    foreach span $spans {
      lassign $span s0 s1 owner
      if {$s0 > $next} {
        lappend gaps [list $next $s0 $left $owner]
      }
      if {$s1 + 1 > $next} {
        set next [expr {$s1 + 1}]
        set left $owner
      }
    }
    if {$next < $count} {
      lappend gaps [list $next $count $left ""]
    }
    foreach gap $gaps {
      lassign $gap g0 g1 left right
      set placed_boxes {}
      incr decap_gap_sites [expr {$g1 - $g0}]
      set p $g0
      while {$p < $g1} {
        set done 0
        foreach entry $decap_masters {
          lassign $entry name master w
          set sites [expr {$w / $sw}]
          if {$p + $sites > $g1} {
            continue
          }
          set x [expr {$rx + $p * $sw}]
          set why [decap_blocker $master $x $ry $orient $k $left $right $placed_boxes]
          if {$why ne {}} {
            set edge [expr {$p == $g0 ? "left" : ($p + $sites == $g1 ? "right" : "inside")}]
            incr decap_refused($name,[lindex [split $why] 0],$edge)
            lappend decap_report [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $name $orient \
              [expr {double($x) / $decap_units}] [expr {double($ry) / $decap_units}] $edge \
              [decap_master_name $left] [decap_master_name $right] $why]
            continue
          }
          set inst [odb::dbInst_create $decap_block $master [format "DECAP_%d" $decap_count]]
          $inst setOrient $orient
          $inst setLocation $x $ry
          $inst setPlacementStatus PLACED
          # supplies as global_connect ties them: special connections
          foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
              $iterm connect $decap_vdd
              $iterm setSpecial
            } elseif {$type eq "GROUND"} {
              $iterm connect $decap_vss
              $iterm setSpecial
            }
          }
          set placed_boxes {}
          foreach box $decap_master_m1($name) {
            lappend placed_boxes [decap_place_box $box $orient $x $ry $w $sh]
          }
          incr decap_count
          incr decap_placed_of($name)
          incr decap_decap_sites $sites
          incr p $sites
          set done 1
          break
        }
        if {!$done} {
          incr p
        }
      }
    }
  }

  # --- report
  set decap_row_area [expr {double($decap_site_w) * $decap_row_h / $decap_units / $decap_units}]
  puts [format "decap: %d placed instances read, %d hard blockages, %d routed Metal1 shapes" $decap_insts $decap_blocked $decap_routed]
  foreach entry $decap_masters {
    set name [lindex $entry 0]
    set n [expr {[info exists decap_placed_of($name)] ? $decap_placed_of($name) : 0}]
    puts [format "decap: placed %d %s" $n $name]
  }
  foreach key [lsort [array names decap_refused]] {
    lassign [split $key ,] name cause edge
    puts [format "decap: refused %s at a %s spot for a %s shape: %d" $name $edge $cause $decap_refused($key)]
  }
  puts [format "decap: row gaps %d sites (%.1f um2), decaps %d sites (%.1f um2), left to plain fill %d sites (%.1f um2)" \
    $decap_gap_sites [expr {$decap_gap_sites * $decap_row_area}] \
    $decap_decap_sites [expr {$decap_decap_sites * $decap_row_area}] \
    [expr {$decap_gap_sites - $decap_decap_sites}] [expr {($decap_gap_sites - $decap_decap_sites) * $decap_row_area}]]
  if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/5_3_decap_refused.tsv w]
    puts $file "decap\torient\tx_um\ty_um\tspot\tleft\tright\tshape"
    foreach line $decap_report {
      puts $file $line
    }
    close $file
    puts "decap: refused spots in $::env(REPORTS_DIR)/5_3_decap_refused.tsv"
  }
  puts "decap: [expr {[clock seconds] - $decap_start}] s"
}
