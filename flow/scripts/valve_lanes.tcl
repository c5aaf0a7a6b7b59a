# VALVE LANE HOLD
# With both corners loaded, the timer gives valve_clk the slow corner's
# latency at the fast one too, and repair would chase hold misses that do not
# exist. The lanes are therefore balanced here from data path arrivals, which
# are right at each corner. The valve_clk pin is taken at the arrival of the
# divider bit plus the delay of a lane's pad, since the pads are alike and the
# timer does not time the path into a clock's own source as data. Delay cells
# go in ahead of each lane's pad until hold holds at both corners with this
# margin, and the lanes are then kept from repair.
set block [ord::get_db_block]
set margin 0.2
set delay_master sg13g2_dlygate4sd3_1

# Arrivals at the points of the worst path from or to a pin, by pin name, in
# path order. A path through the divider bit stops the timer, as valve_clk
# starts there, so the bit is taken as the first point of a path from its clock.
proc valve_lane_points { option pin min_max corner } {
  set path [lindex [find_timing_paths $option $pin -path_delay $min_max -corner $corner] 0]
  if { $path == "" } {
    utl::error FLW 862 "No $min_max path at $corner $option [get_full_name $pin]."
  }
  set points {}
  foreach point [get_property $path points] {
    dict set points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $points
}

proc valve_lane_pad_input { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set input [[$iterm getInst] findITerm c2p]
    if { $input != "NULL" } {
      return $input
    }
  }
  utl::error FLW 861 "No output pad drives port $port."
}

# The divider bit is the register behind the valve_clk pad, through buffers if any
set net [[valve_lane_pad_input $block valve_clk] getNet]
while { 1 } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if { $driver == "NULL" || [[$driver getInst] findITerm CLK] == "NULL" } {
  utl::error FLW 863 "No register drives the valve_clk pad."
}
set divider_clock [get_pins "[[$driver getInst] getName]/CLK"]
foreach port [get_ports {valve_data[*] valve_latch}] {
  set lane_port([get_full_name $port]) $port
}
set lanes [lsort [array names lane_port]]
estimate_parasitics -placement
set added 0
for { set round 0 } { $round < 8 } { incr round } {
  set pending {}
  foreach lane $lanes {
    set deficit -1e9
    set pad_input "[[[valve_lane_pad_input $block $lane] getInst] getName]/c2p"
    foreach corner {slow fast} {
      set clock_points [valve_lane_points -from $divider_clock max $corner]
      set lane_max [valve_lane_points -to $lane_port($lane) max $corner]
      set pad_delay [expr { [dict get $lane_max $lane] - [dict get $lane_max $pad_input] }]
      set clock [expr { [lindex $clock_points 1] + $pad_delay }]
      set data [dict get [valve_lane_points -to $lane_port($lane) min $corner] $lane]
      set deficit [expr { max($deficit, $clock + 0.05 + $margin - $data) }]
      set arrivals($lane,$corner) [list $clock $data]
    }
    set lane_deficit($lane) $deficit
    if { $deficit > 0 } {
      lappend pending $lane
    }
  }
  if { [llength $pending] == 0 } {
    break
  }
  foreach lane $pending {
    set net [[valve_lane_pad_input $block $lane] getNet]
    insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] \
      -buffer_name valve_lane_delay_$added -net_name valve_lane_delay_${added}_net
    incr added
  }
  estimate_parasitics -placement
}

# The chain from each lane's last gate to its pad is kept as built
foreach lane $lanes {
  set net [[valve_lane_pad_input $block $lane] getNet]
  while { $net != "NULL" } {
    $net setDoNotTouch 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    # insert_buffer puts the cell in the module of the driver, under its path
    if { $driver == "NULL" || ![regexp {(^|/)valve_lane_delay_[0-9]+$} [$driver getName]] } {
      break
    }
    $driver setDoNotTouch 1
    set net [[$driver findITerm A] getNet]
  }
}

set stream [open $::env(REPORTS_DIR)/valve_lanes.rpt w]
puts $stream "Hold of the valve lanes against the valve_clk pin, margin $margin ns, $added delay cells"
foreach lane $lanes {
  lassign $arrivals($lane,slow) slow_clock slow_data
  lassign $arrivals($lane,fast) fast_clock fast_data
  set line [format "%-14s slow: valve_clk %.3f, lane %.3f; fast: valve_clk %.3f, lane %.3f; deficit %.3f ns" \
    $lane $slow_clock $slow_data $fast_clock $fast_data $lane_deficit($lane)]
  puts $stream $line
  puts "Valve lanes: $line"
}
close $stream
