# An outline given as DIE_AREA and CORE_AREA (fixed at RTL freeze) wins
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline fixed by DIE_AREA $::env(DIE_AREA) and CORE_AREA $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_w [expr { double([$site getWidth]) / $dbu }]
set site_h [expr { double([$site getHeight]) / $dbu }]

# MEASURED AREA
# Dead logic goes first, as the floorplan step would remove it next
eliminate_dead_logic

# Buffers from ABC are removed in this stage and every flop becomes its scan
# twin before the grid is built, so the core is sized for that netlist.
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
set util [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $util }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The north and south rows hold the two widest macros side by side, with
# their halos and a channel of 100 um for logic between them.
set widths [lsort -real -decreasing $macro_widths]
set min_width [expr { [lindex $widths 0] + [lindex $widths 1] + 2 * $halo_x + 100.0 }]
set core_w [expr { max(sqrt($core_area), $min_width) }]
set core_w [expr { ceil($core_w / $site_w) * $site_w }]
set core_h [expr { ceil($core_area / $core_w / $site_h) * $site_h }]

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
set die_w [expr { max(ceil($core_w + 2 * $margin), $pad_need) }]
set die_h [expr { max(ceil($core_h + 2 * $margin), $pad_need) }]

set core_x [expr { floor(($die_w - $core_w) / 2 / $site_w) * $site_w }]
set core_y [expr { floor(($die_h - $core_h) / 2 / $site_h) * $site_h }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $core_x $core_y [expr { $core_x + $core_w }] [expr { $core_y + $core_h }]]

set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach {label value} [list \
    "standard cells" $cell_count \
    "flops counted as scan flops" $flop_count \
    "cell area um2" [format %.0f $cell_area] \
    "macro area um2" [format %.0f $macro_area] \
    "target utilization" $util \
    "core um" [format "%.2f x %.2f" $core_w $core_h] \
    "pads per side" $pads_per_side \
    "die um" [format "%.0f x %.0f" $die_w $die_h] \
    "DIE_AREA" $::env(DIE_AREA) \
    "CORE_AREA" $::env(CORE_AREA)] {
  puts $report [format "%-30s %s" $label $value]
  puts [format "%-30s %s" $label $value]
}
close $report
