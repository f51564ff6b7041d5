# Clock-tree power by part, at the typical corner, for openroad -exit.
#
# Environment:
#   CLOCK_POWER_ODB       database to read
#   CLOCK_POWER_LIBS      typical Liberty files, standard cells and SRAMs
#                         (default: the flow's TYP_LIB_FILES)
#   CLOCK_POWER_SDC       constraints (read from the project's root)
#   CLOCK_POWER_SPEF      typical-corner SPEF; empty for estimates
#   CLOCK_POWER_ESTIMATE  placement or global_routing, when there is no SPEF
#   CLOCK_POWER_PARASITICS the flow's estimate settings (flow/parasitics.tcl),
#                         which read PLATFORM_DIR
#   CLOCK_POWER_ACTIVITY  per-pin activity file (set "::so::activity(PIN)"
#                         {density duty} lines, pin names with '.' for '/')
#   CLOCK_POWER_MAPPED    0: every pin takes its own activity from the file,
#                         which must be of this netlist; 1: only the clock
#                         network is annotated, each net with the activity
#                         of its clock port or of the GCLK pin of the clock
#                         gate that it is behind (copies under the gate's
#                         name), for a database whose tree differs from the
#                         one simulated
#   CLOCK_POWER_OUT       table to write (tab-separated)
#
# The parts are the cells of the clock network, found by walking from the
# clock ports through buffers, delay cells and clock gates, and the
# capacitance that their nets charge: each net's switching power is shared
# out over its wire and its load pins in proportion to their capacitance,
# and a cell's row holds its internal and leakage power and the switching
# power of its input pins. The rows add up to the clock network's power.

proc need {name} {
  if {![info exists ::env($name)]} {
    puts "clock_power: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

define_corners typ
set libraries [expr {[info exists ::env(CLOCK_POWER_LIBS)] ? $::env(CLOCK_POWER_LIBS) : [need TYP_LIB_FILES]}]
foreach library $libraries {
  read_liberty -corner typ $library
}
read_db [need CLOCK_POWER_ODB]
read_sdc [need CLOCK_POWER_SDC]
set_propagated_clock [all_clocks]
set spef [need CLOCK_POWER_SPEF]
if {$spef ne ""} {
  read_spef $spef
} else {
  # the flow's estimates, with the nominal capacitance
  set ::parasitic_spreads {typ 1.0}
  source [need CLOCK_POWER_PARASITICS]
  estimate_parasitics -[need CLOCK_POWER_ESTIMATE]
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# clock network: walk from the clock ports
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
    return [$inst findITerm A]
  }
  return "NULL"
}

proc clock_output {inst} {
  foreach name {GCLK X} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

array set kind {}
array set gate_of_net {}
set cells {}
set nets {}
set pending {}
foreach port {clk s_axi_aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "clock_power: FAIL, no port $port"
    exit 1
  }
  set net [$bterm getNet]
  set gate_of_net([$net getName]) ""
  set port_of_net([$net getName]) $port
  lappend pending $net
}
set sinks_register 0
set sinks_sram 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      lappend cells $inst
      set out [[clock_output $inst] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        regsub {_clone[0-9]+$} [string map {\\ {}} [$inst getName]] "" gate
        set gate_of_net([$out getName]) $gate
      } else {
        set gate_of_net([$out getName]) $gate_of_net([$net getName])
      }
      set port_of_net([$out getName]) $port_of_net([$net getName])
      lappend pending $out
    }
  }
}

# activity
namespace eval ::so {}
source [need CLOCK_POWER_ACTIVITY]
proc activity_of {key} {
  if {![info exists ::so::activity($key)]} {
    puts "clock_power: FAIL, the activity file has no $key"
    exit 1
  }
  return $::so::activity($key)
}
if {[need CLOCK_POWER_MAPPED]} {
  foreach net $nets {
    set name [$net getName]
    set gate $gate_of_net($name)
    if {$gate eq ""} {
      set activity [activity_of $port_of_net($name)]
    } else {
      set activity [activity_of $gate.GCLK]
    }
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      sta::set_power_pin_activity $pin {*}$activity
    }
  }
  # the clock gates' enables, from the gate that each copy was made of
  foreach inst $cells {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      regsub {_clone[0-9]+$} [string map {\\ {}} [$inst getName]] "" gate
      foreach pin {GATE SCE} {
        sta::set_power_pin_activity [sta::find_pin "[$inst getName]/$pin"] {*}[activity_of $gate.$pin]
      }
    }
  }
} else {
  set missing 0
  foreach object [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($key)]} {
      sta::set_power_pin_activity $object {*}$::so::activity($key)
    } elseif {[get_property $object direction] ne "internal"} {
      incr missing
    }
  }
  foreach port {clk s_axi_aclk} {
    sta::set_power_input_port_activity [get_ports $port] {*}[activity_of $port]
  }
  puts "clock_power: $missing pins without activity in the file"
}

# part of each cell
proc part_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return "clock-gate copies"
  }
  if {[string match clkleaf_* $name]} {
    return "leaf buffers"
  }
  if {[string match clkstem_* $name]} {
    return "stems of ungated leaf buffers"
  }
  if {[string match clkdelay_* $name]} {
    # named by what the chain of delay cells feeds
    set iterm [clock_output $inst]
    while {1} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      set first [lindex $loads 0]
      set next [$first getInst]
      if {[llength $loads] == 1 && [string match clkdelay_* [$next getName]]} {
        set iterm [clock_output $next]
        continue
      }
      break
    }
    if {[llength $loads] != 1} {
      return "delay cells, ahead of a net of several loads"
    }
    if {[[$next getMaster] isBlock]} {
      return "delay cells, ahead of SRAM clock pins"
    }
    if {[string match *lgcp* [[$next getMaster] getName]]} {
      return "delay cells, ahead of clock-gate copies"
    }
    if {[string match clkleaf_* [$next getName]]} {
      return "delay cells, ahead of leaf buffers"
    }
    if {[string match clkstem_* [$next getName]]} {
      return "delay cells, ahead of stems"
    }
    if {[string match clkbuf_* [$next getName]]} {
      return "delay cells, ahead of upper-level buffers"
    }
    return "delay cells, ahead of other cells"
  }
  if {[regexp {^clkbuf_(north|south|axi)_([0-9]+)_[0-9]+$} $name -> band level]} {
    return "upper-level buffers, level $level"
  }
  if {[regexp {^clkbuf_(root|trunk_north|trunk_south|south_top|axi_root)$} $name]} {
    return "root, trunk and band tops"
  }
  return "other clock cells ([string range $master 7 end])"
}

proc add {part count cap power} {
  if {![info exists ::rows($part)]} {
    set ::rows($part) {0 0.0 0.0}
    lappend ::order $part
  }
  lassign $::rows($part) c f p
  set ::rows($part) [list [expr {$c + $count}] [expr {$f + $cap}] [expr {$p + $power}]]
}
set order {}
array set rows {}
array set cell_part {}
foreach inst $cells {
  set cell_part([$inst getName]) [part_of $inst]
}

set total 0.0
set internal_total 0.0
foreach inst $cells {
  set sta_inst [sta::find_instance [$inst getName]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage all
  set total [expr {$total + $all}]
  set internal_total [expr {$internal_total + $internal}]
  add $cell_part([$inst getName]) 1 0.0 [expr {$internal + $leakage}]
  # the switching power of the cell's output net, over its wire and loads
  set out [clock_output $inst]
  set net [sta::find_net [[$out getNet] getName]]
  set wire [$net wire_capacitance $scene max]
  set pins [$net pin_capacitance $scene max]
  set sum [expr {$wire + $pins}]
  if {$sum <= 0} {
    puts "clock_power: FAIL, net [get_full_name $net] has no capacitance"
    exit 1
  }
  add "clock wire: [string map {{clock-gate copies} {gate outputs} {leaf buffers} {leaf buffer outputs} {stems of ungated leaf buffers} {stem outputs}} [regsub {, ahead of.*} $cell_part([$inst getName]) {}]]" \
    1 [expr {$wire * 1e15}] [expr {$switching * $wire / $sum}]
  # the timer's pin capacitance is shared over the load pins in proportion
  # to their Liberty capacitance (its own figure differs from their sum by
  # under 1%, from the rise and fall values)
  set loads {}
  set counted 0.0
  foreach load [[$out getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} {
      puts "clock_power: FAIL, no Liberty pin for [get_full_name $pin]"
      exit 1
    }
    set cap [$port capacitance $scene max]
    set counted [expr {$counted + $cap}]
    lappend loads $load $cap
  }
  if {$counted <= 0 || abs($counted - $pins) > 0.02 * $pins} {
    puts [format "clock_power: FAIL, net %s: load pins %.4g F against the timer's %.4g F" \
      [get_full_name $net] $counted $pins]
    exit 1
  }
  foreach {load cap} $loads {
    set cap [expr {$cap * $pins / $counted}]
    set load_inst [$load getInst]
    if {[info exists cell_part([$load_inst getName])] && $load eq [clock_input $load_inst]} {
      set part $cell_part([$load_inst getName])
      add $part 0 [expr {$cap * 1e15}] [expr {$switching * $cap / $sum}]
    } elseif {[[$load_inst getMaster] isBlock]} {
      add "SRAM clock pins" 1 [expr {$cap * 1e15}] [expr {$switching * $cap / $sum}]
    } elseif {[string match *antenna* [[$load_inst getMaster] getName]]} {
      add "antenna diodes on clock nets" 1 [expr {$cap * 1e15}] [expr {$switching * $cap / $sum}]
    } else {
      add "register clock pins" 1 [expr {$cap * 1e15}] [expr {$switching * $cap / $sum}]
    }
  }
}

set sum 0.0
foreach part $order {
  set sum [expr {$sum + [lindex $rows($part) 2]}]
}
if {abs($sum - $total) > 1e-9} {
  puts [format "clock_power: FAIL, the rows add up to %.6f mW, the cells to %.6f mW" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
  exit 1
}

set out [open [need CLOCK_POWER_OUT] w]
puts $out "part\tcount\tcapacitance_ff\tpower_mw"
foreach part [lsort $order] {
  lassign $rows($part) count cap power
  puts $out [format "%s\t%d\t%.1f\t%.3f" $part $count $cap [expr {$power * 1e3}]]
}
puts $out [format "total\t%d\t\t%.3f" [llength $cells] [expr {$total * 1e3}]]
close $out
puts [format "clock_power: %d clock cells, %d nets, %.3f mW (internal %.3f mW)" \
  [llength $cells] [llength $nets] [expr {$total * 1e3}] [expr {$internal_total * 1e3}]]
