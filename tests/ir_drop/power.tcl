# LIBRARIES AND DESIGN
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# CLOCKS
# Pins of the clock network take the rate of their SDC clock and ignore the annotation below,
# so every clock is made IR_SCALE times faster. Generated clocks follow their master.
set scale $::env(IR_SCALE)
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    continue
  }
  create_clock -name [get_name $clock] -period [expr { [get_property $clock period] / $scale }] \
    [get_property $clock sources]
}

# ACTIVITY
# Each line is a pin or port, its transitions per second and its share of time high. Names that
# are no pin, such as nets and the inner signals of the cell models, are counted and skipped.
# Every density is multiplied by IR_SCALE.
set annotated 0
set skipped 0
set handle [open $::env(IR_ACTIVITY)]
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] name density duty
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    incr skipped
    continue
  }
  sta::set_power_pin_activity $pin [expr { $density * $scale }] $duty
  incr annotated
}
close $handle
puts "ACTIVITY names $annotated annotated $skipped skipped scale $scale"
report_activity_annotation

# POWER
report_power
set groups [sta::design_power [sta::cmd_scene]]
puts "POWER total [lindex $groups 3] pad [lindex $groups 23]"

# SUPPLY NETS
# The core rails are the supply nets that reach the standard cells.
set block [ord::get_db_block]
set rails {}
foreach type {POWER GROUND} {
  set best ""
  set most 0
  foreach net [$block getNets] {
    if { [$net getSigType] != $type } {
      continue
    }
    set cells 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getType] == "CORE" } {
        incr cells
      }
    }
    if { $cells > $most } {
      set best $net
      set most $cells
    }
  }
  if { $best == "" } {
    puts "RAIL FAIL: no $type net reaches the standard cells"
    exit 1
  }
  lappend rails $best
}

# SOURCES
# The supply enters at the bond pad side of each core supply pad. The analysis joins all pin
# shapes of a pad terminal, so the source also feeds the pad ring rails of that pad.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_layer [[ord::get_db_tech] findRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]]
foreach net $rails {
  set name [$net getName]
  if { [$net getSigType] == "POWER" } {
    lassign [list sg13g2_IOPadVdd vdd $::env(IR_VOLTAGE)] pad_cell pad_pin voltage
  } else {
    lassign [list sg13g2_IOPadVss vss 0.0] pad_cell pad_pin voltage
  }
  set sources [open $::env(IR_OUT)/sources_$name.loc w]
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] != $pad_cell || [[$iterm getMTerm] getName] != $pad_pin } {
      continue
    }
    set far ""
    set distance -1
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if { $layer != $top_layer } {
        continue
      }
      set away [expr { hypot([$rect xCenter] - [$core xCenter], [$rect yCenter] - [$core yCenter]) }]
      if { $away > $distance } {
        set far $rect
        set distance $away
      }
    }
    if { $far == "" } {
      puts "RAIL FAIL: pad [$inst getName] has no $pad_pin shape on [$top_layer getName]"
      exit 1
    }
    set x [expr { [$far xCenter] / double($dbu) }]
    set y [expr { [$far yCenter] / double($dbu) }]
    set size [expr { max([$far dx], [$far dy]) / double($dbu) }]
    puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
    puts "SOURCE $name [$inst getName] $x $y"
    incr count
  }
  close $sources
  if { $count == 0 } {
    puts "RAIL FAIL: no $pad_cell pad on $name"
    exit 1
  }
  set_pdnsim_net_voltage -net $name -voltage $voltage
}

# IR DROP
foreach net $rails {
  set name [$net getName]
  puts "RAIL $name [$net getSigType]"
  analyze_power_grid -net $name -vsrc $::env(IR_OUT)/sources_$name.loc \
    -error_file $::env(IR_OUT)/errors_$name.rpt
}
puts "IR DONE"
