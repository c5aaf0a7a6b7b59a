# OUTLINE FIXED AT RTL FREEZE
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline fixed by DIE_AREA $::env(DIE_AREA) and CORE_AREA $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set site_height [expr { double([$site getHeight]) / $dbu }]

# MEASURED AREA
# Buffers from ABC and dead logic are removed in this stage, and every flop
# becomes its scan twin before the grid is built, so the core is sized for
# that netlist.
eliminate_dead_logic

set cell_area 0.0
set macro_area 0.0
set macro_widths {}
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macro_widths [expr { double([$master getWidth]) / $dbu }]
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  set name [$master getName]
  if { $::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name] } {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { [string match sg13g2_df* $name] && $twin != "NULL" } {
    set area [expr { double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) }]
    incr flop_count
  }
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
}

# CORE
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The north and south rows hold the two widest macros side by side, with
# their halos and a channel of 100 um for logic between them.
set widths [lsort -real -decreasing $macro_widths]
set min_width [expr { [lindex $widths 0] + [lindex $widths 1] + 2 * $halo_x + 100.0 }]
set core_width [expr { max(sqrt($core_area), $min_width) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $site_height) * $site_height }]

# DIE
set pads_per_side 0
set pad_file [open $::env(PAD_TABLE)]
set sides {}
gets $pad_file
while { [gets $pad_file line] >= 0 } {
  set side [lindex [split $line \t] 0]
  if { $side == "" } {
    continue
  }
  dict incr sides $side
}
close $pad_file
dict for {side count} $sides {
  set pads_per_side [expr { max($pads_per_side, $count) }]
}

set io_offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
set ring_depth [expr { $io_offset + $::env(IO_LENGTH) }]
set margin [expr { $ring_depth + $::env(IO_CORE_GAP) }]
set pad_need [expr { $pads_per_side * $::env(IO_WIDTH) + 2 * $ring_depth }]
set die_width [expr { max(ceil($core_width + 2 * $margin), $pad_need) }]
set die_height [expr { max(ceil($core_height + 2 * $margin), $pad_need) }]

set core_x [expr { floor(($die_width - $core_width) / 2 / $site_width) * $site_width }]
set core_y [expr { floor(($die_height - $core_height) / 2 / $site_height) * $site_height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]

set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach {label value} [list \
    "standard cells" $cell_count \
    "flops counted as scan flops" $flop_count \
    "cell area um2" [format %.0f $cell_area] \
    "macro area um2" [format %.0f $macro_area] \
    "target utilization" $utilization \
    "core um" [format "%.2f x %.2f" $core_width $core_height] \
    "pads per side" $pads_per_side \
    "die um" [format "%.0f x %.0f" $die_width $die_height] \
    "DIE_AREA" $::env(DIE_AREA) \
    "CORE_AREA" $::env(CORE_AREA)] {
  puts $report [format "%-30s %s" $label $value]
  puts [format "%-30s %s" $label $value]
}
close $report
