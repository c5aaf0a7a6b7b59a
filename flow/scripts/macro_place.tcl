set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set west_gap $::env(MACRO_WEST_GAP)
set column_gap $::env(MACRO_COLUMN_GAP)
set back_gap $::env(MACRO_BACK_GAP)

# FLOORPLAN
# The signal pins of both SRAMs lie on the bottom edge in R0, so R0 faces
# them south and MX faces them north. Each entry gives the instance, its
# corner of reference and the orientation.
set plan {
  u_view_a/u_ct/u_macro  north_west  R0
  u_view_a/u_ot/u_macro  north_east  R0
  u_view_a/u_lb0/u_macro upper_left  MX
  u_view_a/u_lb1/u_macro upper_right MX
  u_view_b/u_lb0/u_macro lower_left  R0
  u_view_b/u_lb1/u_macro lower_right R0
  u_view_b/u_ct/u_macro  south_west  MX
  u_view_b/u_ot/u_macro  south_east  MX
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

set placed {}
foreach {pattern slot orient} $plan {
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match *$pattern [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 821 "[llength $matches] macros match $pattern, one expected."
  }
  set inst [lindex $matches 0]
  set width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  set core_mid [expr { ($core_y0 + $core_y1) / 2 }]

  switch $slot {
    north_west  { set x $core_x0; set y [expr { $core_y1 - $height }] }
    north_east  { set x [expr { $core_x1 - $width }]; set y [expr { $core_y1 - $height }] }
    south_west  { set x $core_x0; set y $core_y0 }
    south_east  { set x [expr { $core_x1 - $width }]; set y $core_y0 }
    upper_left  { set x [expr { $core_x0 + $west_gap }]; set y [expr { $core_mid + $back_gap / 2 }] }
    upper_right { set x [expr { $core_x0 + $west_gap + $width + $column_gap }]; set y [expr { $core_mid + $back_gap / 2 }] }
    lower_left  { set x [expr { $core_x0 + $west_gap }]; set y [expr { $core_mid - $back_gap / 2 - $height }] }
    lower_right { set x [expr { $core_x0 + $west_gap + $width + $column_gap }]; set y [expr { $core_mid - $back_gap / 2 - $height }] }
  }

  # Inner macros keep to the 0.48 um site grid, edge macros to the core edge
  if { $slot in {upper_left upper_right lower_left lower_right} } {
    set x [expr { $core_x0 + [snap [expr { $x - $core_x0 }] 0.48] }]
  }
  set y [snap $y 0.005]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst \
    [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }] \
    [expr { round($halo_x * $dbu) }] [expr { round($halo_y * $dbu) }]
  lappend placed $inst
}

# CHANNEL BLOCKAGES
# A gap between two facing macros that is narrower than MACRO_CHANNEL_MAX
# gets a soft blockage, so that global placement leaves it to buffers.
set channel_max [expr { round($::env(MACRO_CHANNEL_MAX) * $dbu) }]
set channels 0
foreach first $placed {
  foreach second $placed {
    if { $first == $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set y_low [expr { max([$a yMin], [$b yMin]) }]
    set y_high [expr { min([$a yMax], [$b yMax]) }]
    set x_low [expr { max([$a xMin], [$b xMin]) }]
    set x_high [expr { min([$a xMax], [$b xMax]) }]
    set gap_x [expr { [$b xMin] - [$a xMax] }]
    set gap_y [expr { [$b yMin] - [$a yMax] }]
    if { $gap_x > 0 && $gap_x <= $channel_max && $y_high > $y_low } {
      set blockage [odb::dbBlockage_create $block [$a xMax] $y_low [$b xMin] $y_high]
      $blockage setSoft
      incr channels
    }
    if { $gap_y > 0 && $gap_y <= $channel_max && $x_high > $x_low } {
      set blockage [odb::dbBlockage_create $block $x_low [$a yMax] $x_high [$b yMin]]
      $blockage setSoft
      incr channels
    }
  }
}
puts "Placed [llength $placed] macros, $channels soft channel blockages"
