source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set runs $::env(RUNS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING AT PLACEMENT
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/place_timing_full.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $timing

# The scene queries return seconds
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr { 1e9 * [sta::worst_slack_scene $slow max] }]
set setup_tns [expr { 1e9 * [sta::total_negative_slack_scene_cmd $slow max] }]
set hold_wns [expr { 1e9 * [sta::worst_slack_scene $fast min] }]
set hold_tns [expr { 1e9 * [sta::total_negative_slack_scene_cmd $fast min] }]
set violations [sta::endpoint_violation_count max]

# EXCERPT FOR THE RUN RECORD
set excerpt [open $runs/place_timing.txt w]
puts $excerpt "Placed design with placement parasitics and ideal clocks"
puts $excerpt [format "setup at slow: WNS %.3f ns, TNS %.3f ns, %d endpoints failing" \
  $setup_wns $setup_tns $violations]
puts $excerpt [format "hold at fast: WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
puts $excerpt ""
close $excerpt
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -format end \
  -digits 3 >> $runs/place_timing.txt
report_checks -path_delay max -scenes slow -path_group clk -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 >> $runs/place_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -format end \
  -digits 3 >> $runs/place_timing.txt

# AREA
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    incr cells
  }
}

# CONGESTION FROM A GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
set route_log $::env(REPORTS_DIR)/place_global_route.log
utl::teeFileBegin $route_log
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
utl::teeFileEnd
set overflow "unknown"
set usage "unknown"
set handle [open $route_log]
while { [gets $handle line] >= 0 } {
  regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow
}
close $handle

# PICTURE
# Without the GUI neither display controls nor heat maps are available, so
# the image names its controls through save_image.
set die_height [expr { double([[$block getDieArea] dy]) / $dbu }]
save_image -resolution [expr { $die_height / 1600 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $runs/placed.png

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach {label value} [list \
    "cells" $cells \
    "cell area um2" [format %.0f $cell_area] \
    "setup WNS ns" [format %.3f $setup_wns] \
    "setup TNS ns" [format %.3f $setup_tns] \
    "hold WNS ns" [format %.3f $hold_wns] \
    "global route usage" $usage \
    "global route overflow" $overflow] {
  puts $summary [format "%-24s %s" $label $value]
  puts [format "%-24s %s" $label $value]
}
close $summary
