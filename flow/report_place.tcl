# Placed timing at the slow corner, area and routing congestion

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BIARRITZ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
set period 8.55

# timing, with the SDC's derates and uncertainty
set wns [sta::worst_slack -scene slow -max]
set tns [sta::total_negative_slack -scene slow -max]
set hold [sta::worst_slack -scene fast -min]
puts [format "report_place: slow setup WNS %.3f ns (%.1f%% of the period), TNS %.2f ns, fast hold WNS %.3f ns" \
  $wns [expr {100.0 * $wns / $period}] $tns $hold]

report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst endpoints by start and end point, for the RTL
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  if {[get_property $path slack] >= 0} {
    break
  }
  puts [format "report_place: %8.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# area
report_design_area
report_design_area >> $report

# picture of the placement, supplies hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/place.png

# Congestion from a global route that is thrown away again, with the
# platform's layer adjustment.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt \
  -verbose
