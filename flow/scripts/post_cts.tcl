# CONSTRAINTS WITH THE TREE
# The SDC is read again once the tree is built. ORFS has unset SDC_FILE in
# this stage, so the path comes as FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS AND VALVE LANES
source [file join [file dirname [info script]] macro_clock_tap.tcl]
source [file join [file dirname [info script]] valve_lanes.tcl]

# REPAIR
set cells_before [sta::network_leaf_instance_count]
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
# SRAM CLOCK ADVANCE AFTER REPAIR
# Max arrivals are those of the slow corner and min arrivals those of the fast one.
set block [ord::get_db_block]
set stream [open $::env(REPORTS_DIR)/macro_clock.rpt a]
puts $stream "After repair and legalization, advance over the registers around each macro:"
set reported {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  if { [dict exists $reported $inst_name] } {
    continue
  }
  dict set reported $inst_name 1
  set macro [$block findInst $inst_name]
  set registers [macro_tap_register_clocks $macro]
  set clock_pin [list [$macro findITerm $pin_name]]
  set slow [expr { [macro_tap_mean $registers arrival_max_rise] - [macro_tap_mean $clock_pin arrival_max_rise] }]
  set fast [expr { [macro_tap_mean $registers arrival_min_rise] - [macro_tap_mean $clock_pin arrival_min_rise] }]
  puts $stream [format "%-32s slow %.3f ns, fast %.3f ns, macro at %.3f ns (slow)" $inst_name $slow $fast \
    [macro_tap_mean $clock_pin arrival_max_rise]]
}
puts $stream "cells added by repair [expr { [sta::network_leaf_instance_count] - $cells_before }],\
  hold buffers $hold_buffers"
close $stream
puts "Repair after the tree: hold buffers $hold_buffers"
