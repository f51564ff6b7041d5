# Floorplan and scan targets, held against the placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BIARRITZ_SDC)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign $die_box die_lx die_ly die_ux die_uy

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro: [llength $found] instances of $master_name match $pattern"
    return ""
  }
  return [lindex $found 0]
}

# Self-test: turn u_bank3 over, move in_valid to the south edge, swap two
# flops between the domains' chains and drop the keep-out of u_link, in
# memory only. Each must be reported.
if {[env_var_equals CHECK_FLOORPLAN_PERTURB 1]} {
  set bank3 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank3.u_sram]
  set location [$bank3 getLocation]
  $bank3 setPlacementStatus PLACED
  $bank3 setOrient R0
  $bank3 setLocation [lindex $location 0] [lindex $location 1]

  set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set width [expr {[$shape xMax] - [$shape xMin]}]
  set height [expr {[$shape yMax] - [$shape yMin]}]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [$die yMin] \
    [expr {[$die xMax] / 2 + $height}] [expr {[$die yMin] + $width}]

  set core_flop ""
  set axi_flop ""
  foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      set core_flop $inst
      break
    }
  }
  foreach cell [all_registers -clock axi_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      set axi_flop $inst
      break
    }
  }
  set core_net [[$core_flop findITerm SCD] getNet]
  set axi_net [[$axi_flop findITerm SCD] getNet]
  [$core_flop findITerm SCD] disconnect
  [$axi_flop findITerm SCD] disconnect
  [$core_flop findITerm SCD] connect $axi_net
  [$axi_flop findITerm SCD] connect $core_net

  set link_box [[find_macro RM_IHPSG13_2P_512x16_c2_bm_bist *u_link.u_sram] getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$link_box xMin] && [$area xMax] >= [$link_box xMax] &&
        [$area yMin] <= [$link_box yMin] && [$area yMax] >= [$link_box yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  puts "check_floorplan: database perturbed in memory"
}

# Utilization at the start, from the floorplan's own database. The tie cells
# that the floorplan spreads to their loads are not counted.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/2_floorplan.odb
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
puts [format "check_floorplan: start utilization %.1f%%, core %.1f x %.1f um (%.2f:1)" \
  $utilization [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]
if {abs($utilization - 56.0) > 1.0} {
  fail [format "utilization: %.1f%% at the start, not 56%% within a point" $utilization]
}
if {$aspect < 1.5 || $aspect > 1.7} {
  fail [format "outline: %.2f:1, not about 1.6:1 landscape" $aspect]
}

# macros in their strips and orientations
set single RM_IHPSG13_1P_512x64_c2_bm_bist
set strips [list \
  bitmap_lo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_bitmap_lo.u_sram] R0 \
  bitmap_hi [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_bitmap_hi.u_sram] R0 \
  bank0 [find_macro $single *u_bank0.u_sram] R0 \
  desc [find_macro $single *u_desc.u_sram] MX \
  link [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist *u_link.u_sram] MX \
  bank1 [find_macro $single *u_bank1.u_sram] MX \
  stream [find_macro $single *u_stream.u_sram] R0 \
  bank2 [find_macro $single *u_bank2.u_sram] R0 \
  bank3 [find_macro $single *u_bank3.u_sram] MX]
foreach {name inst orient} $strips {
  if {$inst eq ""} {
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro: $name is [$inst getOrient], its strip needs $orient"
  }
  set box($name) [box_of $inst]
}

if {[llength [array names box]] == 9} {
  lassign $box(bank0) - - bank0_ux bank0_uy
  lassign $box(bank3) bank3_lx bank3_ly bank3_ux -
  set edge_slack 4.0
  foreach name {bitmap_lo bitmap_hi bank0} {
    if {$core_uy - [lindex $box($name) 3] > $edge_slack} {
      fail "macro: $name is not on the north edge"
    }
  }
  if {$core_ux - $bank0_ux > $edge_slack || $core_ux - $bank3_ux > $edge_slack} {
    fail "macro: u_bank0 and u_bank3 must close the east end of the edge strips"
  }
  if {$bank3_ly - $core_ly > $edge_slack} {
    fail "macro: u_bank3 is not on the south edge"
  }

  # rows west to east with 20 um between neighbours
  foreach row {{bitmap_lo bitmap_hi bank0} {desc link bank1} {stream bank2}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
      if {$gap < 19.5} {
        fail [format "macro: %.1f um between %s and %s, below 20" $gap $west $east]
      }
    }
  }

  # centre strip: tops of the upper row and bottoms of the lower row aligned
  foreach name {link bank1} {
    if {abs([lindex $box($name) 3] - [lindex $box(desc) 3]) > 0.01} {
      fail "macro: $name is out of line with the upper centre row"
    }
  }
  if {abs([lindex $box(bank2) 1] - [lindex $box(stream) 1]) > 0.01} {
    fail "macro: bank2 is out of line with the lower centre row"
  }
  if {[lindex $box(stream) 3] > [lindex $box(desc) 1]} {
    fail "macro: the lower centre row overlaps the upper one"
  }
  set north_bottom [lindex $box(bank0) 1]
  if {[lindex $box(desc) 3] >= $north_bottom || [lindex $box(stream) 1] <= [lindex $box(bank3) 3]} {
    fail "macro: the centre strip does not lie between the edge strips"
  }

  set east_channel [expr {$core_ux - max([lindex $box(bank1) 2], [lindex $box(bank2) 2])}]
  set west_opening [expr {min([lindex $box(desc) 0], [lindex $box(stream) 0]) - $core_lx}]
  puts [format "check_floorplan: east channel %.1f um, west opening %.1f um" $east_channel $west_opening]
  if {$east_channel < 150.0} {
    fail [format "macro: east channel %.1f um, below 150" $east_channel]
  }
  if {$west_opening < 100.0} {
    fail [format "macro: west opening %.1f um, below 100" $west_opening]
  }
}

# keep-outs: a hard blockage over each macro with its halo, and over every
# channel under 60 um between macros or to the core edge
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_of $blockage]
  }
}

proc covered {region} {
  lassign $region x1 y1 x2 y2
  foreach box $::blockages {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 0.01 && $by1 <= $y1 + 0.01 && $bx2 >= $x2 - 0.01 && $by2 >= $y2 - 0.01} {
      return 1
    }
  }
  return 0
}

proc clip {region} {
  lassign $region x1 y1 x2 y2
  lassign $::core_box cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

set halo 5.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x1 y1 x2 y2
    lappend macro_boxes [list $x1 $y1 $x2 $y2]
    if {![covered [clip [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]]} {
      fail "keep-out: [$inst getName] has no hard blockage over it and $halo um around it"
    }
  }
}
set edges [list \
  [list -1e9 $core_ly $core_lx $core_uy] [list $core_ux $core_ly 1e9 $core_uy] \
  [list $core_lx -1e9 $core_ux $core_ly] [list $core_lx $core_uy $core_ux 1e9]]
set channels 0
foreach first [concat $macro_boxes $edges] {
  lassign $first ax1 ay1 ax2 ay2
  foreach second [concat $macro_boxes $edges] {
    lassign $second bx1 by1 bx2 by2
    if {$first eq $second || ($first in $edges && $second in $edges)} {
      continue
    }
    set y_low [expr {max($ay1, $by1)}]
    set y_high [expr {min($ay2, $by2)}]
    set x_gap [expr {$bx1 - $ax2}]
    set x_low [expr {max($ax1, $bx1)}]
    set x_high [expr {min($ax2, $bx2)}]
    set y_gap [expr {$by1 - $ay2}]
    set region ""
    if {$y_high > $y_low && $x_gap > 0 && $x_gap < 60.0} {
      set region [clip [list $ax2 $y_low $bx1 $y_high]]
    } elseif {$x_high > $x_low && $y_gap > 0 && $y_gap < 60.0} {
      set region [clip [list $x_low $ay2 $x_high $by1]]
    }
    if {$region ne ""} {
      incr channels
      if {![covered $region]} {
        fail [format "keep-out: channel %.1f %.1f %.1f %.1f is not blocked" {*}$region]
      }
    }
  }
}
puts "check_floorplan: $channels narrow channels"

# pins on their edges
proc pin_side {bterm} {
  lassign [box_of $bterm] x1 y1 x2 y2
  lassign $::die_box lx ly ux uy
  if {$x1 <= $lx + 0.01} {
    return [list west [expr {($y1 + $y2) / 2}]]
  }
  if {$x2 >= $ux - 0.01} {
    return [list east [expr {($y1 + $y2) / 2}]]
  }
  if {$y1 <= $ly + 0.01} {
    return [list south [expr {($x1 + $x2) / 2}]]
  }
  if {$y2 >= $uy - 0.01} {
    return [list north [expr {($x1 + $x2) / 2}]]
  }
  return [list inside 0]
}

set pins_checked 0
set bterms [$block getBTerms]
if {[llength [array names box]] != 9} {
  fail "pin: edges not checked, since macros are missing"
  set bterms {}
}
foreach bterm $bterms {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin: $name is not placed"
    continue
  }
  lassign [pin_side $bterm] side along
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin: $name is on $layer"
      }
    }
  }
  if {[string match in_* $name]} {
    set wanted west
    set low [lindex $box(desc) 3]
    set high [lindex $box(bitmap_lo) 1]
  } elseif {[string match out_* $name]} {
    set wanted east
    set low [lindex $box(bank2) 1]
    set high [lindex $box(bank1) 3]
  } else {
    set wanted south
    set low $core_lx
    set high [lindex $box(bank3) 0]
  }
  if {$side ne $wanted || $along < $low || $along > $high} {
    fail [format "pin: %s is on the %s edge at %.1f um, not on the %s edge between %.1f and %.1f" \
      $name $side $along $wanted $low $high]
  }
  incr pins_checked
}
puts "check_floorplan: $pins_checked pins"

# signal layers Metal2 to Metal5, and nothing of the grid on TopMetal2
set tech [[ord::get_db] getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} {
  fail "layers: signals route on $min_layer to $max_layer, not Metal2 to Metal5"
}
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "layers: the flow sets $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
  foreach wire [list [$net getWire]] {
    if {$wire ne "NULL"} {
      fail "layers: [$net getName] is already routed"
    }
  }
}
if {$top_shapes} {
  fail "layers: $top_shapes grid shapes on TopMetal2"
}

# scan: eight chains, one clock each, never ending on a synchronizer's first stage
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc first_stage {inst} {
  if {[regexp {(^|\.)stage1($|\$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set domain([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chained 0
foreach chain {0 1 2 3 4 5 6 7} {
  set wanted [expr {$chain == 7 ? "axi_clk" : "clk"}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "scan: chain $chain has no ports"
    continue
  }
  set loads [scan_loads [$in_port getNet]]
  set length 0
  set last ""
  set mixed 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan: chain $chain branches or breaks after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends on [$load getName]"
      }
      break
    }
    set last [$load getInst]
    incr length
    if {$length > $scan_flops} {
      fail "scan: chain $chain loops"
      break
    }
    set name [$last getName]
    if {![info exists domain($name)] || $domain($name) ne $wanted} {
      incr mixed
      if {$mixed <= 5} {
        fail "scan: chain $chain holds $name, which is not clocked by $wanted"
      }
    }
    set q [$last findITerm Q]
    if {[$q getNet] eq "NULL"} {
      fail "scan: chain $chain stops at $name"
      break
    }
    set loads [scan_loads [$q getNet]]
  }
  if {$length == 0} {
    fail "scan: chain $chain is empty"
  } elseif {[first_stage $last]} {
    fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  puts "check_floorplan: scan chain $chain, $length flops on $wanted"
}
if {$chained != $scan_flops} {
  fail "scan: $chained flops in chains, $scan_flops scan flops in the design"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
