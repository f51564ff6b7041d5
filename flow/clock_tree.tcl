# Clock trees of clk and axi_clk, built here in place of the tree builder

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(HOOKS_DIR)/parasitics.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

# Pin capacitance in fF at the typical corner, for the load estimates
set pin_capacitance {
  sg13g2_slgcp_1/CLK 4.98 sg13g2_buf_1/A 2.26 sg13g2_buf_2/A 2.62 sg13g2_buf_4/A 3.70
  sg13g2_buf_8/A 8.57 sg13g2_buf_16/A 17.05 register 2.94 macro 10.0
}
# Clock wire capacitance in fF/um, fitted to the extraction, since the
# platform's 0.145 hid part of the insertion delay (run r24)
set wire_capacitance 0.186

# A leaf net takes at most eight registers and 96 fF of clock pins (2.94 fF
# each) and wire, behind a buf_8 that the leaf tuning below may make
# slower. A buf_8 at 96 fF gives its clock pins about 80 ps of slew at the
# typical corner, against sign-off's limit of 150 ps.
set leaf_count_max 8
set leaf_load_max 96.0
set leaf_master sg13g2_buf_8

# Routed leaf nets of registers spread along their data paths carry more
# wire than the estimate: 114 clock pins came over 210 ps of slew at the
# slow corner once routed, against at most 209 ps estimated (run r25). Leaf
# wire is counted twice.
set leaf_wire_factor 2.0

# A clock-gate copy (or a buf_1 stem) drives at most eight leaf buffers and
# 26 fF of their inputs and wire, which gives the leaf buffers' inputs about
# 115 ps of slew at the typical corner.
set gate_count_max 8
set gate_load_max 26.0
set gate_wire_factor 1.0

# A gate whose enable has less slack than this at placement, with ideal
# clocks, drives its registers itself, at most eight and 26 fF a copy, as
# the gate cell has the drive of a buf_1.
set direct_slack 0.8
set direct_count_max 8
set direct_load_max 26.0

# Upper levels take at most eight loads and 320 fF, which a buf_16 drives
# with the same slew as a buf_1 drives 20 fF.
set node_count_max 8
set node_load_max 320.0

# Deliberate clock offsets against the balanced registers, in ns
# The W3 registers feed the bitmap write port, and the stage registers the
# first-zero result to the assembler, each with slack to spare, while the
# W2 update that they capture is the longest logic of the block.
set offsets {
  u_window.u_w3_gate.u_cell 0.25
  u_window.u_stage_gate.u_cell 0.15
}
# The SRAM clock pins are early by this much (the specification's
# clock-tree section), and are balanced to it like the gated groups.
set sram_offset -0.25

# geometry
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_capacitance {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [dict get $::pin_capacitance macro]
  }
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::pin_capacitance $key]} {
    return [dict get $::pin_capacitance $key]
  }
  return [dict get $::pin_capacitance register]
}

# An item is {x y capacitance iterm}.
proc item {iterm} {
  return [concat [pin_location $iterm] [pin_capacitance $iterm] $iterm]
}

proc bounds {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# Load of a net from its centroid: pins plus a Steiner estimate of the wire
proc load {items {wire_factor 1.0}} {
  lassign [bounds $items] lx ly ux uy
  set width [um [expr {$ux - $lx}]]
  set height [um [expr {$uy - $ly}]]
  set count [llength $items]
  set wire [expr {max($width + $height, 0.8 * sqrt($count * $width * $height))}]
  set pins 0
  foreach item $items {
    set pins [expr {$pins + [lindex $item 2]}]
  }
  return [expr {$pins + $::wire_capacitance * $wire_factor * $wire}]
}

# A group that spans a macro would route round it.
proc spans_macro {items} {
  lassign [bounds $items] lx ly ux uy
  foreach box $::macro_boxes {
    lassign $box mx1 my1 mx2 my2
    if {$lx < $mx2 && $ux > $mx1 && $ly < $my2 && $uy > $my1} {
      return 1
    }
  }
  return 0
}

# Split items into groups by position, halving along the longer side in the
# proportion of the groups that each half needs.
proc partition {items count_max load_max {keep_apart 1} {wire_factor 1.0}} {
  if {[llength $items] == 0} {
    return {}
  }
  set groups {}
  set pending [list $items]
  while {[llength $pending] > 0} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set count [llength $group]
    set needed [expr {max(int(ceil(double($count) / $count_max)), int(ceil([load $group $wire_factor] / $load_max)))}]
    if {$count == 1 || ($needed <= 1 && !($keep_apart && [spans_macro $group])) || (!$keep_apart && $count == 2)} {
      lappend groups $group
      continue
    }
    set needed [expr {max($needed, 2)}]
    lassign [bounds $group] lx ly ux uy
    set axis [expr {($ux - $lx) >= ($uy - $ly) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set split [expr {max(1, min($count - 1, round(double($count) * ($needed / 2) / $needed)))}]
    lappend pending [lrange $sorted 0 $split-1] [lrange $sorted $split end]
  }
  return $groups
}

# Move loads onto a new driver placed at their centroid.
proc new_driver {master_name name input_net loads} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "clock_tree: cannot create $name"
  }
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  foreach load $loads {
    [lindex $load 3] disconnect
    [lindex $load 3] connect $net
  }
  set ::driver_load($name) [load $loads]
  lassign [centroid $loads] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [input_of $inst] connect $input_net
  [output_of $inst] connect $net
  return $inst
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_tree: no clock input on [$inst getName]"
}

proc output_of {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_tree: no clock output on [$inst getName]"
}

proc buffer_for {load} {
  foreach size {2 4 8 16} {
    if {$load <= 12.0 * $size} {
      return sg13g2_buf_$size
    }
  }
  return sg13g2_buf_16
}

proc sta_pins {items} {
  set pins {}
  foreach item $items {
    set iterm [lindex $item 3]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_tree: no timing pin for $name"
    }
    lappend pins $pin
  }
  return $pins
}

# tree records: parent and children of each driver, registers of each leaf
array set parent {}
array set children {}
array set leaf_pins {}
array set leaf_offset {}

# A load is named by its instance, and an SRAM clock pin by its instance
# and pin, since a two-port SRAM has two clock pins on different branches.
proc load_name {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [$inst getName]
}

proc record {iterm parent_name} {
  set name [load_name $iterm]
  set ::parent($name) $parent_name
  lappend ::children($parent_name) $name
}

# Leaf drivers
# Registers are grouped by position into leaf nets, each behind a leaf
# buffer, and the leaf buffers of one clock gate are grouped again under
# copies of the gate, so that a copy serves up to eight leaf nets. Below the gates the clock runs only while they are enabled,
# which on the sustained workload is about an eighth of the cycles, so the
# buffers and wire there cost little power, and the tree above sees one
# sink for each copy in place of one for every two registers. Registers on
# a clock port get the same two stages, with a buf_1 in place of the gate.
# A gate whose enable arrives with little slack keeps driving its
# registers itself, since the two-stage form takes its clock a leaf
# buffer's delay earlier than the registers'.
set clone_count 0
set leaf_count 0
set stem_count 0
set direct_count 0

# enable slack of each gate at placement, with ideal clocks
estimate_parasitics -placement
# (all read before the tree changes the netlist, which makes each later
# query time the design again)
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/GATE"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_tree: no enable pin on [$inst getName]"
    }
    set enable_slack([$inst getName]) [get_property $pin slack_max]
  }
}

# Leaf buffers for groups of registers, their inputs on input_net
proc leaf_buffers {registers input_net offset} {
  set items {}
  foreach group [partition $registers $::leaf_count_max $::leaf_load_max 1 $::leaf_wire_factor] {
    set name clkleaf_$::leaf_count
    set driver [new_driver $::leaf_master $name $input_net $group]
    set ::leaf_pins($name) [sta_pins $group]
    set ::leaf_offset($name) $offset
    set ::leaf_load($name) [load $group $::leaf_wire_factor]
    lappend items [item [input_of $driver]]
    incr ::leaf_count
  }
  return $items
}

# Record each leaf buffer under the driver that its input now hangs on.
proc record_loads {driver_name items} {
  foreach load $items {
    record [lindex $load 3] $driver_name
  }
}

foreach clock_port {clk s_axi_aclk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set sinks($clock_port) {}
  set registers {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks($clock_port) [item $iterm]
      set name [load_name $iterm]
      set leaf_pins($name) [sta_pins [list [item $iterm]]]
      set leaf_offset($name) $sram_offset
      set sram_input($name) $iterm
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers [item $iterm]
    }
  }

  # registers on the port: leaf buffers under buf_1 stems
  set buffers [leaf_buffers $registers $port_net 0.0]
  foreach group [partition $buffers $gate_count_max $gate_load_max 1 $gate_wire_factor] {
    set name clkstem_$stem_count
    set stem [new_driver sg13g2_buf_1 $name $port_net $group]
    record_loads $name $group
    lappend sinks($clock_port) [item [input_of $stem]]
    incr stem_count
  }

  foreach gate $gates {
    set gate_name [$gate getName]
    set gate_seen($gate_name) 1
    set offset [expr {[dict exists $offsets $gate_name] ? [dict get $offsets $gate_name] : 0.0}]
    set output_net [[$gate findITerm GCLK] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set registers {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend registers [item $iterm]
      }
    }
    set slack $enable_slack($gate_name)
    set direct [expr {$slack < $direct_slack}]
    puts [format "clock_tree: gate %s, %d registers, enable slack %.3f ns%s" $gate_name \
      [llength $registers] $slack [expr {$direct ? ", drives its registers" : ""}]]
    if {$direct} {
      set loads $registers
      set groups [partition $registers $direct_count_max $direct_load_max 1 $leaf_wire_factor]
    } else {
      set loads [leaf_buffers $registers $output_net $offset]
      set groups [partition $loads $gate_count_max $gate_load_max 1 $gate_wire_factor]
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set driver $gate
        lassign [centroid $group] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] \
          [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
      } else {
        set driver [new_driver [[$gate getMaster] getName] ${gate_name}_clone$index \
          [[$gate findITerm CLK] getNet] $group]
        foreach pin {GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        incr clone_count
      }
      if {$direct} {
        set leaf_pins([$driver getName]) [sta_pins $group]
        set leaf_offset([$driver getName]) $offset
        incr direct_count
      } else {
        record_loads [$driver getName] $group
      }
      lappend sinks($clock_port) [item [$driver findITerm CLK]]
      incr index
    }
  }
}
foreach {gate_name offset} $offsets {
  if {![info exists gate_seen($gate_name)]} {
    error "clock_tree: no clock gate $gate_name for its offset"
  }
}
puts "clock_tree: $leaf_count leaf buffers under $stem_count stems and [expr {$clone_count + [llength [array names gate_seen]] - $direct_count}] gate copies, $direct_count gate copies on their registers, $clone_count copies in all"

# Upper levels
# Loads are grouped by position, level by level, each group behind a buffer
# at its centroid, until one buffer is left. The core clock's tree is built
# for the two logic bands apart, split at the middle of the centre strip,
# since no net of the tree should cross the SRAM rows except the trunk.
set centre_low [um [$core yMax]]
set centre_high [um [$core yMin]]
foreach box $macro_boxes {
  lassign $box mx1 my1 mx2 my2
  if {$my1 > [$core yMin] + [dbu 50] && $my2 < [$core yMax] - [dbu 50]} {
    set centre_low [expr {min($centre_low, [um $my1])}]
    set centre_high [expr {max($centre_high, [um $my2])}]
  }
}
set split_y [dbu [expr {($centre_low + $centre_high) / 2}]]
puts [format "clock_tree: centre strip from %.1f to %.1f um" $centre_low $centre_high]

proc build_levels {items input_net label} {
  set level 1
  while {1} {
    set groups [partition $items $::node_count_max $::node_load_max 0]
    if {[llength $groups] == 1} {
      break
    }
    set next {}
    foreach group $groups {
      set name clkbuf_${label}_${level}_$::buffer_count
      set driver [new_driver [buffer_for [load $group]] $name $input_net $group]
      foreach load $group {
        record [lindex $load 3] $name
      }
      lappend next [item [input_of $driver]]
      incr ::buffer_count
    }
    set items $next
    incr level
  }
  puts "clock_tree: $label tree of [expr {$level - 1}] levels below [llength $items] top loads"
  return $items
}

# Put a driver beside a pin or a point, not at the centroid of its loads.
proc new_root {name input_net loads x y} {
  set driver [new_driver sg13g2_buf_16 $name $input_net $loads]
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
  foreach load $loads {
    record [lindex $load 3] $name
  }
  return $driver
}

proc pin_x {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set clk_net [[$block findBTerm clk] getNet]
set buffer_count 0
set north {}
set south {}
foreach item $sinks(clk) {
  if {[lindex $item 1] > $split_y} {
    lappend north $item
  } else {
    lappend south $item
  }
}
set north_top [build_levels $north $clk_net north]
set south_top [build_levels $south $clk_net south]
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set axi_top [build_levels $sinks(s_axi_aclk) $axi_net axi]
set axi_root [new_root clkbuf_axi_root $axi_net $axi_top [pin_x s_axi_aclk] [expr {[$core yMin] + [dbu 4]}]]

# Trunk
# A buffer beside the clk pin drives the south band's tree and the trunk, a
# pair of buffers at the two mouths of the widest channel that runs straight
# through the centre strip. The net between them runs up that channel with
# double width and spacing, and the upper one drives the north band's tree.
set covered {}
foreach box $macro_boxes {
  lassign $box mx1 my1 mx2 my2
  if {[um $my2] > $centre_low + 1 && [um $my1] < $centre_high - 1} {
    lappend covered [list $mx1 $mx2]
  }
}
set covered [lsort -integer -index 0 $covered]
set gaps {}
set reach [lindex $covered 0 1]
foreach span [lrange $covered 1 end] {
  lassign $span from to
  if {$from > $reach} {
    lappend gaps [list [expr {$from - $reach}] [expr {($from + $reach) / 2}]]
  }
  set reach [expr {max($reach, $to)}]
}
if {[llength $gaps] == 0} {
  error "clock_tree: no straight channel through the centre strip"
}
lassign [lindex [lsort -integer -index 0 -decreasing $gaps] 0] channel_width channel_x
puts [format "clock_tree: trunk channel at x %.1f um, %.1f um wide" [um $channel_x] [um $channel_width]]

set trunk_north [new_root clkbuf_trunk_north $clk_net $north_top $channel_x [dbu [expr {$centre_high + 8}]]]
set trunk_south [new_root clkbuf_trunk_south $clk_net [list [item [input_of $trunk_north]]] \
  $channel_x [dbu [expr {$centre_low - 12}]]]
set south_driver [new_driver sg13g2_buf_16 clkbuf_south_top $clk_net $south_top]
foreach load $south_top {
  record [lindex $load 3] clkbuf_south_top
}
set root [new_root clkbuf_root $clk_net [list [item [input_of $south_driver]] [item [input_of $trunk_south]]] \
  [pin_x clk] [expr {[$core yMin] + [dbu 4]}]]

create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [list [[output_of $root] getNet] [[output_of $trunk_south] getNet] [[output_of $trunk_north] getNet]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Each driver's loads are brought to the arrival of its latest load, from the
# root down: a load whose registers come early gets delay cells ahead of its
# input. Each leaf aims at its offset above the balanced registers.
# The delays given to each cell are slightly above what it adds in the tree
# at the slow corner, so that the passes approach the target from below.
set delay_cells {sg13g2_dlygate4sd3_1 0.68 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.17}
set tolerance 0.03
set delay_count 0

proc lateness {name} {
  if {[info exists ::leaf_pins($name)]} {
    set latest -1e9
    foreach pin $::leaf_pins($name) {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
    }
    set ::late($name) [expr {$latest - $::leaf_offset($name)}]
  } else {
    set latest -1e9
    if {![info exists ::children($name)]} {
      set ::children($name) {}
    }
    # An SRAM clock pin is brought up to its branch's arrival but never sets
    # it, since delay can be added ahead of a pin and not taken away. A
    # driver of SRAM pins alone is balanced as such a pin, at the arrival of
    # its latest pin, so that its pins are brought up too.
    set pins_latest -1e9
    foreach child $::children($name) {
      set child_late [lateness $child]
      if {[info exists ::sram_input($child)] || [info exists ::pins_only($child)]} {
        set pins_latest [expr {max($pins_latest, $child_late)}]
      } else {
        set latest [expr {max($latest, $child_late)}]
      }
    }
    if {$latest < -1e8 && $pins_latest > -1e8} {
      set ::pins_only($name) 1
      set latest $pins_latest
    }
    set ::late($name) $latest
  }
  return $::late($name)
}

proc delay_ahead {name delay} {
  set inst [$::block findInst $name]
  if {[info exists ::sram_input($name)]} {
    # at the macro's clock pin; the legalizer moves it to the nearest row
    set input $::sram_input($name)
    set location [pin_location $input]
  } else {
    set input [input_of $inst]
    set location [$inst getLocation]
  }
  while {$delay >= $::tolerance} {
    set cell ""
    foreach {candidate estimate} $::delay_cells {
      if {$estimate <= $delay} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    set master [$::db findMaster $cell]
    set delay_inst [odb::dbInst_create $::block $master clkdelay_$::delay_count]
    set net [odb::dbNet_create $::block clknet_delay_$::delay_count]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$delay_inst findITerm A] connect $upstream
    [$delay_inst findITerm X] connect $net
    $delay_inst setLocation {*}$location
    $delay_inst setPlacementStatus PLACED
    set input [$delay_inst findITerm A]
    set delay [expr {$delay - [dict get $::delay_cells $cell]}]
    incr ::delay_count
  }
  return $delay
}

# A shortfall below the smallest delay cell is carried down to the loads,
# where it adds to theirs, so that it is made up as soon as the sum reaches
# a cell's delay and the residue never grows from level to level.
proc balance {name carried} {
  if {[info exists ::leaf_pins($name)]} {
    return
  }
  foreach child $::children($name) {
    if {$::late($child) < -1e8} {
      continue
    }
    set short [expr {$carried + $::late($name) - $::late($child)}]
    if {$short > $::tolerance} {
      set short [delay_ahead $child $short]
    }
    balance $child $short
  }
}

# Leaf tuning
# Delay cells come in steps of at least 0.17 ns, so the balance leaves each
# leaf up to that much short of its target. Every leaf buffer starts as a
# buf_8, whose delay hardly depends on its load (0.139 to 0.167 ns at the
# slow corner from 3 to 48 fF, in the kit's Liberty at 0.12 ns of input
# slew), and a leaf left short gets the slower of buf_4, buf_2 and buf_1
# that brings it closest to its target without passing it by more than
# 10 ps, each tried on the timer. In the same tables they add 0.044, 0.042
# and 0.078 ns at 24 fF, and 0.059 and 0.084 ns (buf_4, buf_2) at 48 fF. A
# size takes at most 24 fF of pins and doubly counted wire a unit of drive,
# which keeps its clock pins under 110 ps of slew at the typical corner.
set tune_short 0.02
set tune_over 0.01
set tune_load_per_unit 24.0
proc tune_leaves {target} {
  set count 0
  foreach name [lsort [array names ::leaf_load]] {
    set short [expr {$target - [lateness $name]}]
    if {$short < $::tune_short} {
      continue
    }
    set inst [$::block findInst $name]
    set original [[$inst getMaster] getName]
    set best $original
    set best_short $short
    foreach size {4 2 1} {
      if {$::leaf_load($name) > $::tune_load_per_unit * $size} {
        continue
      }
      $inst swapMaster [$::db findMaster sg13g2_buf_$size]
      set left [expr {$target - [lateness $name]}]
      if {$left >= -$::tune_over && abs($left) < abs($best_short)} {
        set best sg13g2_buf_$size
        set best_short $left
      }
    }
    $inst swapMaster [$::db findMaster $best]
    if {$best ne $original} {
      incr count
    }
  }
  return $count
}

# The latest leaf of the first pass stays the target. A cell that adds a
# little more than its estimate makes its branch the latest by that much,
# and the other branches are not padded to follow it.
foreach pass {1 2 3} {
  foreach top [list clkbuf_root clkbuf_axi_root] {
    lateness $top
  }
  if {$pass == 1} {
    set target $late(clkbuf_root)
  }
  set spread 0
  foreach name [array names leaf_pins] {
    set spread [expr {max($spread, $late(clkbuf_root) - $late($name))}]
  }

  # The AXI registers exchange data with the core registers every access, so
  # their tree is delayed to the core tree's target.
  set axi_short [expr {$target - $late(clkbuf_axi_root)}]
  puts [format "clock_tree: pass %d, latest leaf %.3f ns, earliest %.3f ns before it, AXI %.3f ns early" \
    $pass $late(clkbuf_root) $spread $axi_short]
  if {$axi_short < -$tolerance} {
    puts "clock_tree: the AXI tree arrives after the core tree, and nothing delays the core tree"
  }
  if {$axi_short > $tolerance} {
    delay_ahead clkbuf_axi_root $axi_short
  }
  balance clkbuf_root [expr {$target - $late(clkbuf_root)}]
  balance clkbuf_axi_root 0.0
  detailed_placement
  estimate_parasitics -placement
}
foreach top [list clkbuf_root clkbuf_axi_root] {
  lateness $top
}
set spread 0
foreach name [array names leaf_pins] {
  set spread [expr {max($spread, $late(clkbuf_root) - $late($name))}]
}
puts [format "clock_tree: %d delay cells, latest leaf %.3f ns, earliest %.3f ns before it" \
  $delay_count $late(clkbuf_root) $spread]

# Balance on a global route
# Once routed, the leaves' arrivals followed the global-route estimate
# more closely than the placement estimate (correlation 0.87 against 0.69,
# run r27), so two more passes are made on a global route of the tree. The
# routing stage routes the whole block again.
source $::env(HOOKS_DIR)/grt_setup.tcl
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -allow_congestion
foreach pass {4 5} {
  estimate_parasitics -global_routing
  foreach top [list clkbuf_root clkbuf_axi_root] {
    lateness $top
  }
  if {$pass == 4} {
    set target $late(clkbuf_root)
  }
  set spread 0
  foreach name [array names leaf_pins] {
    set spread [expr {max($spread, $late(clkbuf_root) - $late($name))}]
  }
  set axi_short [expr {$target - $late(clkbuf_axi_root)}]
  puts [format "clock_tree: pass %d on global routes, latest leaf %.3f ns, earliest %.3f ns before it, AXI %.3f ns early" \
    $pass $late(clkbuf_root) $spread $axi_short]
  global_route -start_incremental
  if {$axi_short > $tolerance} {
    delay_ahead clkbuf_axi_root $axi_short
  }
  balance clkbuf_root [expr {$target - $late(clkbuf_root)}]
  balance clkbuf_axi_root 0.0
  detailed_placement
  global_route -end_incremental
}

# leaf tuning on the global routes of the balanced tree
estimate_parasitics -global_routing
global_route -start_incremental
puts "clock_tree: [tune_leaves $target] leaf buffers slower, on global routes"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach top [list clkbuf_root clkbuf_axi_root] {
  lateness $top
}
set spread 0
foreach name [array names leaf_pins] {
  set spread [expr {max($spread, $late(clkbuf_root) - $late($name))}]
}
puts [format "clock_tree: %d delay cells, latest leaf %.3f ns, earliest %.3f ns before it, on global routes" \
  $delay_count $late(clkbuf_root) $spread]

global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair_hold_setup.odb

# Timing repair against the built tree
source $::env(HOOKS_DIR)/post_cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
