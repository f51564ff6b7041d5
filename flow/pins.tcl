# Pins beside the logic that uses them, placed after the macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]

proc edge_of {inst side} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box $side] / double($dbu)}]
}

proc bus {name high} {
  set names {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads the pins evenly from low to high along one edge, on the routing
# tracks of their layer (0.42 um in y on Metal3, 0.48 um in x on Metal4).
proc spread {names layer edge position low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "south"} {
      set x [expr {0.48 * round($along / 0.48)}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] \
        -pin_size {0.24 1.0} -force_to_die_boundary
    } else {
      set y [expr {0.42 * round($along / 0.42)}]
      place_pin -pin_name $name -layer $layer -location [list $position $y] \
        -pin_size {1.0 0.24} -force_to_die_boundary
    }
    incr index
  }
  puts [format "pins: %3d on the %s edge from %7.1f to %7.1f um, %.2f um apart" \
    $count $edge $low $high $step]
}

set bitmap_lo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_bitmap_lo.u_sram]
set desc [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_desc.u_sram]
set bank1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank1.u_sram]
set bank2 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank2.u_sram]
set bank3 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank3.u_sram]
set margin 20.0

# ingress, west edge along band A, listed north to south
set ingress [concat in_valid in_ready [bus in_data 63] [bus in_keep 7] in_first in_last [bus in_ctx 5]]
spread [lreverse $ingress] Metal3 west 0 \
  [expr {[edge_of $desc yMax] + $margin}] [expr {[edge_of $bitmap_lo yMin] - $margin}]

# egress, east edge beside the east channel, listed north to south
set egress [concat out_valid out_ready [bus out_data 63] [bus out_keep 7] out_first out_last]
spread [lreverse $egress] Metal3 east $die_ux \
  [expr {[edge_of $bank2 yMin] + $margin}] [expr {[edge_of $bank1 yMax] - $margin}]

# scan, AXI, clocks and resets, south edge west of u_bank3, listed west to east
set south [concat [bus scan_in 7] [bus scan_out 7] scan_en test_mode \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 11] [bus s_axi_awprot 2] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 31] [bus s_axi_wstrb 3] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 1] \
  s_axi_aclk s_axi_aresetn clk rst_n \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 11] [bus s_axi_arprot 2] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 31] [bus s_axi_rresp 1] irq]
spread $south Metal4 south 0 \
  [expr {[$core xMin] / double($dbu) + $margin}] [expr {[edge_of $bank3 xMin] - $margin}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports placed"
}
