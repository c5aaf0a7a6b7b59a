# LIBRARIES AND DATABASE
set report_corners {slow fast typ}
define_corners {*}$report_corners
foreach corner $report_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set report_scripts [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# CONSTRAINTS AS IN THE ECO
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {valve_*}]

# GLOBAL ROUTE ESTIMATE
# The guides are not kept in the database, so the global route is run again
# with the flow's settings to estimate from it.
source $report_scripts/layer_rc.tcl
source $report_scripts/eco_limits.tcl
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing

# FIGURES
set stream [open $::env(REPORTS_DIR)/grt_estimate.rpt w]
foreach corner $report_corners {
  set scene [sta::find_scene $corner]
  puts $stream [format "GRT estimate %-5s setup WNS %7.3f TNS %8.3f, hold WNS %7.3f TNS %7.3f" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] \
    [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $scene min] }] \
    [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
}
set counts [dict create slew 0 capacitance 0]
foreach entry [eco_limit_entries 1.0] {
  dict incr counts [lindex $entry 1]
}
puts $stream "GRT estimate limit misses: slew [dict get $counts slew], capacitance [dict get $counts capacitance],\
  fanout [llength [eco_fanout_entries]]"
close $stream
puts [exec cat $::env(REPORTS_DIR)/grt_estimate.rpt]
