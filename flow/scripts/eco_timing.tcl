source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES
# The typical corner joins the flow's two, for the clock slew limit.
set eco_corners {slow fast typ}
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set eco_dir $::env(ECO_RESULTS_DIR)
set eco_scripts [file dirname [file normalize [info script]]]
file mkdir $eco_dir

# A second pass runs only when a pin is over its limits after the first
# pass's route. It starts again from the routed database, with a margin 0.1
# wider and the first pass's misses repaired from the start, because the
# resizer stopped on the first pass's database (EST-0104).
set eco_pass [expr { [info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1 }]
set eco_fraction [expr { $::env(ECO_LIMIT_FRACTION) - 0.1 * ($eco_pass - 1) }]
set eco_pass1_misses {}
if { $eco_pass > 1 } {
  set stream [open $eco_dir/eco_pass1_misses.txt]
  set eco_pass1_misses [split [string trim [read $stream]] "\n"]
  close $stream
}
# The SRAM tap step runs in a session of its own and hands its database on,
# because the resizer refused every net that odb made in its session, the tap
# step's delay nets included (EST-0104).
set eco_tap_odb $eco_dir/eco_tap.odb
if { [info exists ::env(ECO_TAP_SESSION)] } {
  read_db $::env(RESULTS_DIR)/5_route.odb
} else {
  exec env ECO_TAP_SESSION=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file normalize [info script]] > $eco_dir/eco_tap_session.log 2>@1
  read_db $eco_tap_odb
}

# Only the plain fill goes. remove_fillers would take the decap cells too,
# since their LEF class is CORE SPACER, and they stay where the route saw them.
set fill_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "Fill cells removed: $fill_removed"

# Wire estimates for the nets that the repair makes, with the same
# capacitance scaling per corner as the extracted parasitics below
source $eco_scripts/layer_rc.tcl
source $eco_scripts/eco_limits.tcl

# CONSTRAINTS
# The flow's SDC with scan_en free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# With both corners loaded, valve_clk gets the slow corner's latency at the
# fast one, so its lanes show misses that one corner at a time does not. The
# lanes were balanced by valve_lanes.tcl and are kept from repair here.
set_false_path -to [get_ports {valve_*}]

# EXTRACTION
# Sign-off reads the slow corner with 12% more capacitance and the fast one
# with 12% less, so the extracted SPEF is read with those units per corner.
proc eco_extract { odb name } {
  set nominal $::env(ECO_RESULTS_DIR)/$name.spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$nominal $::env(OPENROAD_EXE) -exit -no_init \
    -no_splash -threads $::env(NUM_CORES) $::eco_scripts/eco_extract.tcl \
    > $::env(ECO_RESULTS_DIR)/$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    set scaled $::env(ECO_RESULTS_DIR)/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $scaled
    read_spef -corner $corner $scaled
  }
}
# CELLS BEFORE REPAIR
# Every cell that was there keeps its place, so only new and resized cells
# move in legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SRAM TAP SESSION
# The nets of every cell that the tap step made, swapped or moved are listed
# for the route of changed nets, because the next session reads those cells
# as old ones.
if { [info exists ::env(ECO_TAP_SESSION)] } {
  eco_extract $::env(RESULTS_DIR)/5_route.odb eco_tap
  source $eco_scripts/eco_macro_clock.tcl
  set stream [open $eco_dir/eco_tap_nets.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == \
           [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        puts $stream [$net getName]
      }
    }
  }
  close $stream
  write_db $eco_tap_odb
  exit
}

# The resizer estimates from global routes the nets that it changes or makes,
# and every other net keeps its extracted parasitics.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
eco_extract $eco_tap_odb eco_before

proc eco_report { label } {
  foreach corner $::eco_corners {
    set scene [sta::find_scene $corner]
    puts [format "ECO %-7s %-5s setup WNS %7.3f TNS %8.3f, hold WNS %7.3f TNS %7.3f" $label $corner \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e9 * [sta::worst_slack_scene $scene min] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

if { [info exists ::env(ECO_REPORT_ONLY)] } {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} -digits 3
  exit
}



# CLOCK PIN SLEW
# A few leaf nets of the tree reach registers far from their buffer, and the
# slew at those pins exceeds the 150 ps allowed at the typical corner. Their
# far pins get a buffer of their own next to them.
# insert_buffer legalizes each new cell, and the legalizer's grid must be
# built first.
check_placement
set typ_scene [list [sta::find_scene typ]]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if { [[sta::sta_to_db_inst [$pin instance]] isBlock] } {
    continue
  }
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $typ_scene max 0 4]) }]
    }
  }
  if { $slew > 0.14 } {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set x [expr { $x + [lindex $location 0] }]
    set y [expr { $y + [lindex $location 1] }]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr { $x / $count / $units }] [expr { $y / $count / $units }]] \
    -buffer_name eco_clock_slew_$clock_buffers -net_name eco_clock_slew_net_$clock_buffers
  puts "ECO clock buffer on $net_name for [llength $pins] pins"
  incr clock_buffers
}

# ELECTRICAL LIMITS
# Pins above ECO_LIMIT_FRACTION of their limit are repaired, because a net
# that is routed again can come out longer than its estimate.
# repair_design splits the wide nets of the queue's timestamp bus into
# chains of weak buffers, which cost a nanosecond after routing, so the few
# slew and capacitance misses get a stronger driver instead. A macro output,
# or a cell that comes in no larger size, gets a buffer next to its pin.
proc eco_stronger { inst } {
  set master [get_property $inst ref_name]
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if { [regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size \
           && ($best == "" || $other < [lindex $best 0]) } {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}

# Every net on a macro is routed again below, and the new route of an SRAM
# output can come out several femtofarads longer (67.9 fF against 64 fF in
# the first ECO). An SRAM output that already carries more than
# ECO_MACRO_LOAD_FF of routed load therefore gets its buffer now.
proc eco_heavy_macro_outputs {} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if { ![[sta::sta_to_db_inst $inst] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net == "" } {
        continue
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 4 [get_full_name $net]
      set text [sta::redirect_string_end]
      if { ![regexp {Total capacitance: \S+-(\S+)} $text -> load] } {
        error "ECO: no load read for [get_full_name $net]"
      }
      if { $load * 1000 > $::env(ECO_MACRO_LOAD_FF) } {
        puts "ECO macro output [get_full_name $pin] [format %.1f [expr { $load * 1000 }]] fF"
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set eco_limit_buffers 0
proc eco_fix_limits { label rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set misses [eco_limit_misses $::eco_fraction]
    if { $label == "first" && $round == 0 } {
      set misses [lsort -unique [concat $misses [eco_heavy_macro_outputs]]]
      foreach pin_name $::eco_pass1_misses {
        if { [get_pins -quiet $pin_name] != "" } {
          lappend misses $pin_name
        }
      }
      set misses [lsort -unique $misses]
    }
    puts "ECO limit round $round ($label): [llength $misses] pins over"
    if { $misses == {} } {
      break
    }
    set drivers [dict create]
    foreach pin_name $misses {
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
    dict for {name driver} $drivers {
      set inst [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]
      set bigger ""
      # A register is buffered instead of resized, since the hold repair
      # has run and a stronger register would reach its loads sooner.
      if { ![$db_inst isBlock] && ![$db_inst isPad] && ![string match {sg13g2_*df*} [get_property $inst ref_name]] } {
        set bigger [eco_stronger $inst]
      }
      if { $bigger != "" } {
        puts "ECO resize [get_full_name $inst] [get_property $inst ref_name] -> $bigger"
        replace_cell $inst $bigger
        continue
      }
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set pin_box [[sta::sta_to_db_pin $driver] getBBox]
      # With a single load pin, insert_buffer ignores -net, buffers in front
      # of that pin and stops on the extracted parasitics (EST-0104), so such
      # a net is buffered from its driver.
      # A pin that still cannot be buffered stays for the limit check at the
      # end of the stage (tests/eco_limits) and sign-off's electrical check.
      set load_args [expr { [llength $loads] > 1 ? [list -load_pins $loads] : {} }]
      if { [catch { insert_buffer -buffer_cell sg13g2_buf_4 -net $net {*}$load_args \
          -location [list [expr { [$pin_box xCenter] / $::units }] [expr { [$pin_box yCenter] / $::units }]] \
          -buffer_name eco_limit_$::eco_limit_buffers -net_name eco_limit_net_$::eco_limit_buffers } message] } {
        puts "ECO buffer refused on $name ([get_property $inst ref_name]): $message"
        continue
      }
      puts "ECO buffer on $name ([get_property $inst ref_name])"
      incr ::eco_limit_buffers
    }
  }
}

# FANOUT
# The tree builder can leave a clock buffer with more loads than the
# Liberty limit (clkbuf_0_core_jtag_tck drove 16 of 8). Such a driver gets a
# twin of its own cell on the same input, placed beside it, which takes the
# loads on one side, so every load stays one level below the same net.
# Antenna diodes are not counted, as sign-off counts them as capacitance only.
proc eco_split_fanout {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> pin_name limit fanout] } {
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst [$driver getInst]
    if { [$inst isPad] || [$inst isBlock] } {
      continue
    }
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]] } {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$inst getMaster] "${name}_twin"]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType [$net getSigType]
    foreach iterm [$inst getITerms] {
      set twin_iterm [$twin findITerm [[$iterm getMTerm] getName]]
      if { [$iterm isInputSignal] } {
        $twin_iterm connect [$iterm getNet]
      } elseif { $iterm == $driver } {
        $twin_iterm connect $twin_net
      }
    }
    set loads [lsort -real -index 0 $loads]
    set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
    foreach load $moved {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend ::eco_rewired_nets $net
    puts "ECO fanout $pin_name [llength $loads] loads: [llength $moved] moved to ${name}_twin"
  }
}

# HOLD AFTER THE LIMIT ROUNDS
# The limit rounds follow the hold repair (see REPAIR), and a limit buffer
# next to a register reaches the register's far loads sooner: on the release
# 1.3 layout, the buffer on u_view_a/u_ot din_q[12] left its SRAM's A_DIN[12]
# at -23.5 ps of hold at the fast corner in sign-off. So each endpoint whose
# hold slack fell in the limit rounds below ECO_HOLD_MARGIN gets a delay cell
# next to it, the smallest that brings back the margin (or its slack before
# the rounds, if lower) within the endpoint's setup slack.
# Each cell with its Liberty delay at 0.1 ns input slew: at 1 fF (fast
# corner, the least hold that it adds) and at 23 fF (slow corner, the most
# setup that it takes).
set eco_hold_cells {
  sg13g2_buf_1         0.060 0.218
  sg13g2_dlygate4sd1_1 0.103 0.327
  sg13g2_dlygate4sd2_1 0.144 0.407
  sg13g2_dlygate4sd3_1 0.273 0.709
}
proc eco_hold_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
set eco_hold_buffers 0
proc eco_fix_hold_after_limits { before } {
  set margin $::env(ECO_HOLD_MARGIN)
  set after [eco_hold_slacks]
  set fixed 0
  dict for {pin_name slack} $after {
    set target $margin
    if { [dict exists $before $pin_name] } {
      set target [expr { min($margin, [dict get $before $pin_name]) }]
    }
    set need [expr { $target - $slack }]
    if { $need <= 0.001 } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      puts "ECO hold after limits: $pin_name at [format %.3f $slack] ns is no cell pin, left"
      continue
    }
    set setup [get_property $pin slack_max]
    set cell ""
    foreach {name hold_add setup_cost} $::eco_hold_cells {
      if { $setup - $setup_cost < $::env(ECO_SETUP_MARGIN) } {
        break
      }
      set cell $name
      if { $hold_add >= $need } {
        break
      }
    }
    if { $cell == "" } {
      puts "ECO hold after limits: $pin_name at [format %.3f $slack] ns, setup slack [format %.3f $setup] ns leaves no room, left"
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr { [$box xCenter] / $::units }] [expr { [$box yCenter] / $::units }]]
    # A net with one load is buffered from its driver, with the cell placed
    # at the load (see the limit rounds on insert_buffer).
    set load_args [expr { [llength $loads] > 1 ? [list -load_pins $pin] : {} }]
    if { [catch { insert_buffer -buffer_cell $cell -net $net {*}$load_args -location $location \
        -buffer_name eco_hold_$::eco_hold_buffers -net_name eco_hold_net_$::eco_hold_buffers } message] } {
      puts "ECO hold after limits: delay cell refused on $pin_name: $message"
      continue
    }
    incr ::eco_hold_buffers
    incr fixed
    puts [format "ECO hold after limits: %s %.3f ns (%.3f before the rounds), %s added, now hold %.3f setup %.3f" \
      $pin_name $slack [expr { [dict exists $before $pin_name] ? [dict get $before $pin_name] : $margin }] \
      $cell [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "ECO hold after limits: [dict size $after] endpoints under the margin, $fixed delay cells"
}

# REPAIR
# The repair runs before the limit rounds, because the resizer refuses any
# command after replace_cell or odb have changed nets in its session
# (EST-0104). A limit buffer that it then refuses is reported and left to the
# limit check at the end of the stage.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report repaired
set hold_before_limits [eco_hold_slacks]
eco_fix_limits first 3
set eco_rewired_nets {}
set stream [open $eco_dir/eco_tap_nets.txt]
foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend eco_rewired_nets $net
  }
}
close $stream
eco_split_fanout

# The repair resizes loads too, which can put a net over its limit again
# (u_split/_155_ at 348 fF of 300 after the first run of this stage).
eco_fix_limits last 2
eco_report limits
eco_fix_hold_after_limits $hold_before_limits
eco_report held

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] \
         && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] != "NONE" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![$inst isBlock] && ![$inst isPad] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net loses its wires when a cell on it is new, resized or moved.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}

foreach net $eco_rewired_nets {
  dict set changed_nets [$net getName] $net
}

# The router reads some wires at SRAM and pad pins back as diagonal
# (DRT-1010) and stops, so every net on a macro or pad is routed again too.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set on_macro 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [$master isPad] } {
      set on_macro 1
    }
  }
  set unrouted [expr { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
  if { $on_macro || $unrouted } {
    dict set changed_nets [$net getName] $net
  }
}
foreach net [dict values $changed_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO changed cells $changed_cells, nets to route [dict size $changed_nets]"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 \
                  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
source $::eco_scripts/final_supply.tcl

# RESULT
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/6_1_fill.sdc
set after_name [expr { $eco_pass == 1 ? "eco_after" : "eco_after_pass2" }]
eco_extract $eco_dir/6_1_fill.odb $after_name
eco_report after

# SRAM CLOCK TAPS AFTER THE ROUTE
# The route rebuilds every net on a macro, the tap nets too, and a longer tap
# net delays the macro clock. On the layout of bde6883 the tap net of
# u_view_a/u_ct grew from 4.9 to 11.0 fF, which left 27 of its pins under
# 0.06 ns of hold at fast (A_DIN[30] at -0.010 ns). A tap whose macro pins
# fall under ECO_TAP_HOLD_MARGIN of hold gets the cell of its own size, among
# MACRO_CLOCK_ECO_CELLS, that gives those pins the most hold without a setup
# loss at them. Only a cell whose pins hold every Metal1 point of the route on
# the tap is taken, so the wires stay as they are. Spacing to the new cell's
# shapes is left to DRC.
proc eco_tap_slacks { macro } {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if { [string is double -strict $pin_hold] } {
      set hold [expr { min($hold, $pin_hold) }]
    }
    if { [string is double -strict $pin_setup] } {
      set setup [expr { min($setup, $pin_setup) }]
    }
  }
  return [list $hold $setup]
}
proc eco_tap_route_points { def_file } {
  set points [dict create]
  set stream [open $def_file]
  set in_nets 0
  set net ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^NETS } $line] } {
      set in_nets 1
    }
    if { !$in_nets } {
      continue
    }
    if { [regexp {^END NETS} $line] } {
      break
    }
    if { [regexp {^\s*- (\S+) } $line match name] } {
      set net [expr { [dict exists $::eco_tap_nets $name] ? $name : "" }]
    }
    if { $net == "" } {
      continue
    }
    # Metal1 wires and every Via1, which DEF may write after Metal2
    set point {\( (\d+) (\d+)(?: \d+)? \)}
    if { [regexp "Metal1(?: TAPER| STYLE \\d+)* ${point}(?: \\( (\\S+) (\\S+)(?: \\S+)? \\))?" $line \
            match x1 y1 x2 y2] } {
      dict lappend points $net [list $x1 $y1]
      if { $x2 != "" } {
        dict lappend points $net [list [expr { $x2 == "*" ? $x1 : $x2 }] [expr { $y2 == "*" ? $y1 : $y2 }]]
      }
    }
    if { [regexp "${point} Via1_" $line match x1 y1] } {
      dict lappend points $net [list $x1 $y1]
    }
  }
  close $stream
  return $points
}
proc eco_tap_pins_hold { inst master points } {
  set box [$inst getBBox]
  set width [expr { [$box xMax] - [$box xMin] }]
  set height [expr { [$box yMax] - [$box yMin] }]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set rects {}
    foreach mpin [[$master findMTerm [[$iterm getMTerm] getName]] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] == "Metal1" } {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set net_points [expr { [dict exists $points [$net getName]] ? [dict get $points [$net getName]] : {} }]
    foreach point $net_points {
      lassign $point x y
      if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
        continue
      }
      set local_x [expr { $orient in {MY R180} ? [$box xMax] - $x : $x - [$box xMin] }]
      set local_y [expr { $orient in {MX R180} ? [$box yMax] - $y : $y - [$box yMin] }]
      set inside 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if { $local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1 } {
          set inside 1
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}
set eco_tap_moves {}
foreach tap [$block getInsts] {
  if { ![regexp {^macro_clock_tap_[0-9]+$} [$tap getName]] } {
    continue
  }
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if { [[$iterm getInst] isBlock] } {
      set macro [$iterm getInst]
    }
  }
  lassign [eco_tap_slacks $macro] hold setup
  if { $hold >= $::env(ECO_TAP_HOLD_MARGIN) } {
    continue
  }
  lappend eco_tap_moves [list $tap $macro $hold $setup]
}
if { $eco_tap_moves != {} } {
  set eco_tap_def $eco_dir/eco_tap_route.def
  write_def $eco_tap_def
  set eco_tap_nets [dict create]
  foreach move $eco_tap_moves {
    foreach iterm [[lindex $move 0] getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set eco_tap_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set eco_tap_points [eco_tap_route_points $eco_tap_def]
  set db [ord::get_db]
  foreach move $eco_tap_moves {
    lassign $move tap macro hold setup
    set original [$tap getMaster]
    set best [list $original $hold $setup]
    puts [format "ECO tap after the route: %s (%s) hold %.3f ns, setup %.3f ns at the macro pins" \
      [$tap getName] [$original getName] $hold $setup]
    $tap setDoNotTouch 0
    foreach name $::env(MACRO_CLOCK_ECO_CELLS) {
      set master [$db findMaster $name]
      if { $master == $original || [$master getWidth] != [$original getWidth] \
             || [$master getHeight] != [$original getHeight] } {
        continue
      }
      if { ![eco_tap_pins_hold $tap $master $eco_tap_points] } {
        puts "  $name: a route point is off its pins, not taken"
        continue
      }
      $tap swapMaster $master
      lassign [eco_tap_slacks $macro] new_hold new_setup
      puts [format "  %s: hold %.3f ns, setup %.3f ns" $name $new_hold $new_setup]
      if { $new_hold > [lindex $best 1] && $new_setup >= min($setup, $::env(ECO_SETUP_MARGIN)) } {
        set best [list $master $new_hold $new_setup]
      }
      $tap swapMaster $original
    }
    $tap swapMaster [lindex $best 0]
    $tap setDoNotTouch 1
    puts "ECO tap after the route: [$tap getName] is [[lindex $best 0] getName]"
  }
  file delete $eco_tap_def
  write_db $eco_dir/6_1_fill.odb
  eco_report taps
}

# LIMITS AFTER THE ROUTE
# The extracted database is held to the limits themselves. A miss gets a
# second pass, and a miss after that stops the stage.
set routed_misses [eco_routed_misses $eco_corners]
if { $routed_misses == {} } {
  puts "ECO limits after the route of pass $eco_pass: no pin over its limits"
} elseif { $eco_pass == 1 } {
  puts "ECO limits after the route of pass 1: [llength $routed_misses] pins over, second pass"
  set stream [open $eco_dir/eco_pass1_misses.txt w]
  puts $stream [join $routed_misses "\n"]
  close $stream
  exec env ECO_PASS=2 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [info script] >@ stdout 2>@ stderr
} else {
  error "ECO: [llength $routed_misses] pins over their limits after the second pass"
}
