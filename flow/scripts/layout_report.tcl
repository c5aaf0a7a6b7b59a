source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The final database is the ECO variant's (LAYOUT_ODB from make layout-report)
read_db [expr { [info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(RESULTS_DIR)/6_final.odb" }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set cells 0
set fill 0
set cell_area 0.0
set fill_area 0.0
set buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [string match sg13g2_fill_* [$master getName]] } {
    incr fill
    set fill_area [expr { $fill_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match sg13g2_buf_* [$master getName]] } {
    incr buffers
  }
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

# WIRES AND ANTENNAS
# The router's own last figure, from the log of the detailed route
set wire "unknown"
set route_log $::env(LOG_DIR)/5_2_route.log
if { [file exists $route_log] } {
  set handle [open $route_log]
  foreach line [split [read $handle] "\n"] {
    regexp {^Total wire length = (\d+) um} $line -> wire
  }
  close $handle
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/layout_antennas.rpt]

set drc_markers "unknown"
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_report] } {
  set handle [open $drc_report]
  set drc_markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

set summary [open $::env(REPORTS_DIR)/layout_summary.txt w]
foreach {label value} [list \
    "standard cells" $cells \
    "of them buffers" $buffers \
    "hold buffers" $hold_buffers \
    "fill cells" $fill \
    "cell area um2" [format %.0f $cell_area] \
    "utilization (cells and macros)" [format "%.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]] \
    "signal wire um" $wire \
    "router markers" $drc_markers \
    "antenna nets" $antenna_nets] {
  puts $summary [format "%-32s %s" $label $value]
  puts [format "%-32s %s" $label $value]
}
close $summary

# PICTURE
set die_height [expr { double([[$block getDieArea] dy]) / $dbu }]
save_image -resolution [expr { $die_height / 1600 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(RUNS_DIR)/routed.png
