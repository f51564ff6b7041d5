# Block timing of a few Liberty model arcs at one corner, as the model is written

source $::env(HOOKS_DIR)/handoff_session.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "time_model_arcs: one corner a session, not $corner"
}
if {![info exists ::env(HANDOFF_SPEF)]} {
  error "time_model_arcs: no SPEF at the $corner corner's capacitance (HANDOFF_SPEF)"
}

# The conditions of flow/write_timing_model.tcl: the mode's SDC without its
# driving cells, propagated clocks on a routed database, no source latency.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell
annotate $routed $spef
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the port delays, port loads and derates aside
# while it times, and its margins hold no clock uncertainty.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    unset_input_delay $port
  }
}
unset_output_delay [all_outputs]
set_load 0 [all_outputs]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Each arc is kind:port:clock port, with :rise where the model has the
# port's rising edge alone. With the port delay at zero, an input's setup is
# the period less the worst setup slack, its hold the negated worst hold
# slack, and an output's delay the period less the worst slack. A clock's
# latency (min_latency:clk:clk) is the earliest or latest arrival at a
# register clock pin, SRAM clock pins included, less the edge's time.
proc worst_slack {arc args} {
  set slack ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "time_model_arcs: no path for $arc"
  }
  return $slack
}

# A reset's release is bounded in the SDC by set_max_delay
# -ignore_clock_latency, whose slack holds no clock arrival. The model
# counts it as the recovery check against the clock tree instead, so the
# figure is the data arrival less the clock's arrival plus the recovery
# margin, the latest over the synchronizer's flops.
proc latest_release {arc args} {
  set value ""
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set margin [expr {[sta::time_sta_ui [$path_end data_arrival_time]] \
      - [sta::time_sta_ui [$path_end target_clk_delay]] + [sta::time_sta_ui [$path_end margin]]}]
    if {$value eq "" || $margin > $value} {
      set value $margin
    }
  }
  if {$value eq ""} {
    error "time_model_arcs: no path for $arc"
  }
  return $value
}

proc clock_latency {clock edge side} {
  set waveform [$clock waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_${side}_$edge]
  }
  if {![llength $arrivals]} {
    error "time_model_arcs: no register clock pin of [get_full_name $clock]"
  }
  return [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge_time}]
}

set figures $::env(HANDOFF_FIGURES)
set file [open $figures.part w]
if {$routed} {
  set parasitics "extracted parasitics from [file tail $spef] at [exec grep -m 1 {^\*C_UNIT} $spef]"
} else {
  set parasitics "placement parasitics"
}
puts $file "# $::env(DESIGN_NAME) $corner, $::env(HANDOFF_SDC), $parasitics"
foreach arc $::env(HANDOFF_ARCS) {
  lassign [split $arc :] kind name clock_port edges
  if {$edges eq ""} {
    set edges {rise fall}
  }
  if {![dict exists $clock_ports $clock_port]} {
    error "time_model_arcs: $clock_port carries no clock"
  }
  set clock [dict get $clock_ports $clock_port]
  set period [get_property $clock period]
  set port [get_ports $name]
  foreach edge $edges {
    switch $kind {
      setup {
        set_input_delay 0 -clock $clock $port
        set value [expr {$period - [worst_slack "$kind $name $edge" -${edge}_from $port -rise_to $clock -path_delay max]}]
      }
      hold {
        set_input_delay 0 -clock $clock $port
        set value [expr {-[worst_slack "$kind $name $edge" -${edge}_from $port -rise_to $clock -path_delay min]}]
      }
      clock_to_output {
        set_output_delay 0 -clock $clock $port
        set value [expr {$period - [worst_slack "$kind $name $edge" -rise_from $clock -${edge}_to $port -path_delay max]}]
      }
      release {
        set_input_delay 0 -clock $clock $port
        set value [latest_release "$kind $name $edge" -${edge}_from $port -rise_to $clock]
      }
      min_latency {
        set value [clock_latency $clock $edge min]
      }
      max_latency {
        set value [clock_latency $clock $edge max]
      }
      default {
        error "time_model_arcs: unknown kind of arc $kind"
      }
    }
    puts $file [format "%s %s %s %s %.5f" $kind $name $clock_port $edge $value]
  }
}
close $file
file rename -force $figures.part $figures
puts "time_model_arcs: [llength $::env(HANDOFF_ARCS)] arcs at $corner in $figures"
