set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster sg13g2_dllrq_1]

# LIBRARY ARCS
# ORFS sources this file inside a proc, so the caches live in the global namespace.
proc scan_clock_arc { master pin } {
  if { [info exists ::scan_clock_arcs($master/$pin)] } {
    return $::scan_clock_arcs($master/$pin)
  }
  set arc {}
  set port [lindex [get_lib_pins -quiet $master/$pin] 0]
  if { $port != "" } {
    set function [$port function]
    if { [regexp {^(!?)\(?([A-Za-z_]\w*)\)?$} $function -> invert input] } {
      set source [lindex [get_lib_pins -quiet $master/$input] 0]
      if { $source != "" && [get_property $source direction] == "input" } {
        set arc [list $input [expr { $invert == "!" }]]
      }
    } elseif { $function == "" } {
      # A clock gate output has only a state function: follow its clock input.
      foreach input [get_lib_pins -quiet $master/*] {
        if { [get_property $input direction] == "input" && [get_property $input is_clock]
             && ![get_property $input is_register_clock] } {
          set arc [list [get_name $input] 0]
        }
      }
    }
  }
  set ::scan_clock_arcs($master/$pin) $arc
  return $arc
}

# Clock port and inversion behind a clock pin net, through buffers, inverters, pads and gates
proc scan_clock_source { net } {
  set start [$net getName]
  if { [info exists ::scan_clock_sources($start)] } {
    return $::scan_clock_sources($start)
  }
  set source {}
  set invert 0
  set seen {}
  while { $net != "NULL" && ![dict exists $seen [$net getName]] } {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set source [list [$bterm getName] [expr { $invert ? "neg" : "pos" }]]
      }
    }
    if { $source != "" } {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set arc [scan_clock_arc [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    if { $arc == "" } {
      break
    }
    set invert [expr { $invert ^ [lindex $arc 1] }]
    set net [[$inst findITerm [lindex $arc 0]] getNet]
  }
  set ::scan_clock_sources($start) $source
  return $source
}

# Core side net of the pad on a port
proc scan_pad_net { block port pin } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 821 "The top has no port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm $pin]
    if { $core_side != "NULL" && [$core_side getNet] != "NULL" } {
      return $core_side
    }
  }
  utl::error FLW 822 "No pad joins port $port to the core by pin $pin."
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Boustrophedon order of {unit x y} items: columns west to east, up and down in turn
proc scan_snake { items } {
  if { [llength $items] < 2 } {
    return [lmap item $items { lindex $item 0 }]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - $x_min) * ($y_max - $y_min) }]
  # This column width balances the zigzag inside a column against the column runs.
  set width [expr { max(1.0, sqrt(3.0 * $area / [llength $items])) }]
  set keyed {}
  foreach item $items {
    lassign $item unit x y
    set column [expr { int(($x - $x_min) / $width) }]
    set along [expr { $column % 2 ? $y_max - $y : $y - $y_min }]
    lappend keyed [list [expr { wide($column) * 1000000000 + $along }] $unit]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

proc scan_permutations { items } {
  if { [llength $items] < 2 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# SCAN ENABLE
set scan_en [[scan_pad_net $block scan_en p2c] getNet]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdfrbp* $master] || [string match sg13g2_sdfbbp* $master] } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 823 "Only [llength $flops] scan flops were found."
}

set enable_fixed 0
foreach flop $flops {
  set sce [$flop findITerm SCE]
  if { [$sce getNet] != $scan_en } {
    $sce disconnect
    $sce connect $scan_en
    incr enable_fixed
  }
}

# CLOCK DOMAINS
set domains {}
foreach flop $flops {
  set source [scan_clock_source [[$flop findITerm CLK] getNet]]
  if { $source == "" } {
    utl::error FLW 824 "No clock port was traced from [$flop getName]/CLK."
  }
  set group($flop) [join $source " "]
  dict incr domains $group($flop)
}

# SYNCHRONIZERS
# A first stage must be followed by its own second stage, so a sync_bit or
# reset_sync instance is stitched as one unit in stage order. Without module
# data the stages are found by their register name, stage[i].
set by_parent {}
foreach flop $flops {
  set name [$flop getName]
  dict lappend by_parent [string range $name 0 [expr { [string last / $name] - 1 }]] $flop
}
set sync_paths {}
foreach mod_inst [$block getModInsts] {
  set module [[$mod_inst getMaster] getName]
  if { [string match sync_bit* $module] || [string match reset_sync* $module] } {
    lappend sync_paths [$mod_inst getHierarchicalName]
  }
}
set sync_rule "module sync_bit or reset_sync"
if { [llength [$block getModInsts]] == 0 } {
  set sync_rule "register name stage\[i\]"
  foreach flop $flops {
    if { [regexp {^(.*)/stage\\?\[[0-9]+\\?\]} [$flop getName] -> parent] } {
      lappend sync_paths $parent
    }
  }
}

set sync_units {}
set first_stages 0
foreach path [lsort -unique $sync_paths] {
  if { ![dict exists $by_parent $path] } {
    continue
  }
  set members [dict get $by_parent $path]
  set outputs {}
  foreach flop $members {
    dict set outputs [[$flop findITerm Q] getNet] $flop
  }
  set stages {}
  foreach flop $members {
    if { ![dict exists $outputs [[$flop findITerm D] getNet]] } {
      lappend stages $flop
    }
  }
  if { [llength $stages] != 1 || [llength $members] < 2 } {
    utl::warn FLW 825 "Synchronizer $path has no single first stage."
    continue
  }
  while { [llength $stages] < [llength $members] } {
    set q [[lindex $stages end] findITerm Q]
    set next ""
    foreach flop $members {
      if { [[$flop findITerm D] getNet] == [$q getNet] } {
        set next $flop
      }
    }
    if { $next == "" } {
      break
    }
    lappend stages $next
  }
  if { [llength $stages] != [llength $members] } {
    utl::warn FLW 826 "Synchronizer $path is not one flop chain."
    continue
  }
  lappend sync_units $stages
  incr first_stages
  foreach flop $stages {
    set in_sync($flop) 1
  }
}

# UNITS
set units {}
foreach stages $sync_units {
  lappend units $stages
}
foreach flop $flops {
  if { ![info exists in_sync($flop)] } {
    lappend units [list $flop]
  }
}
set index 0
set by_height {}
foreach stages $units {
  set unit_flops($index) $stages
  lassign [scan_center [lindex $stages 0]] unit_x($index) unit_y($index)
  set unit_group($index) $group([lindex $stages 0])
  lappend by_height [list $unit_y($index) $index]
  incr index
}

# BANDS
# Chain k takes the k-th band from the south, which matches the order of
# both its head pad on the west and its tail pad on the east.
set total [llength $flops]
set placed 0
set band 0
foreach item [lsort -integer -index 0 $by_height] {
  set unit [lindex $item 1]
  while { $placed >= round(($band + 1) * double($total) / $chain_count) } {
    incr band
  }
  dict lappend band_units $band $unit
  incr placed [llength $unit_flops($unit)]
}

# A negative-edge group alone in a band with other domains would force a
# change of domain and edge at one step. Small groups of that kind move to
# the nearest band that holds positive-edge flops of their own domain.
set moved 0
for { set band 0 } { $band < $chain_count } { incr band } {
  set groups {}
  foreach unit [dict get $band_units $band] {
    dict lappend groups $unit_group($unit) $unit
  }
  set band_domains [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]]
  dict for {key members} $groups {
    lassign $key domain edge
    if { $edge != "neg" || [dict exists $groups "$domain pos"] || [llength $band_domains] < 2
         || [llength $members] > 0.01 * $total / $chain_count } {
      continue
    }
    set target ""
    for { set other 0 } { $other < $chain_count } { incr other } {
      if { $other == $band } {
        continue
      }
      foreach unit [dict get $band_units $other] {
        if { $unit_group($unit) == "$domain pos" } {
          if { $target == "" || abs($other - $band) < abs($target - $band) } {
            set target $other
          }
          break
        }
      }
    }
    if { $target == "" } {
      continue
    }
    dict set band_units $band [lmap unit [dict get $band_units $band] {
      expr { [lsearch -exact $members $unit] < 0 ? $unit : [continue] }
    }]
    dict set band_units $target [concat [dict get $band_units $target] $members]
    incr moved [llength $members]
  }
}

# CHAIN ENDS
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set head_pin($chain) [scan_pad_net $block "cam_d\[$chain\]" p2c]
  set pad_out [[scan_pad_net $block "valve_data\[$chain\]" c2p] getNet]
  set mux NULL
  foreach iterm [$pad_out getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm A1] != "NULL" } {
      set mux [$iterm getInst]
    }
  }
  if { $mux == "NULL" } {
    utl::error FLW 827 "No scan output mux drives valve_data\[$chain\]."
  }
  set tail_mux($chain) $mux
}

# ORDER
# Each (domain, edge) group of a band is snaked on its own. The groups are
# ordered to avoid a change of domain and edge at one step, because there the
# lockup opens on the edge at which the next flop, on another clock tree,
# captures. Among the other orders the one with the least backtracking wins.
set lockups 0
set cross_changes 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members {}
  foreach unit [dict get $band_units $chain] {
    dict lappend members $unit_group($unit) [list $unit $unit_x($unit) $unit_y($unit)]
  }
  set head_x [lindex [scan_center [$head_pin($chain) getInst]] 0]
  set tail_x [lindex [scan_center $tail_mux($chain)] 0]
  set best ""
  foreach order [scan_permutations [lsort [dict keys $members]]] {
    set cost 0
    set x $head_x
    set previous ""
    foreach key $order {
      set xs [lmap item [dict get $members $key] { lindex $item 1 }]
      set cost [expr { $cost + abs([tcl::mathfunc::min {*}$xs] - $x) }]
      set x [tcl::mathfunc::max {*}$xs]
      if { $previous != "" && [lindex $previous 0] != [lindex $key 0]
           && [lindex $previous 1] != [lindex $key 1] } {
        set cost [expr { $cost + 1e12 }]
      }
      set previous $key
    }
    set cost [expr { $cost + abs($tail_x - $x) }]
    if { $best == "" || $cost < $best_cost } {
      set best $order
      set best_cost $cost
    }
  }
  set sequence($chain) {}
  set previous ""
  foreach key $best {
    if { $previous != "" } {
      lappend sequence($chain) lockup
      incr lockups
      if { [lindex $previous 0] != [lindex $key 0] && [lindex $previous 1] != [lindex $key 1] } {
        incr cross_changes
      }
    }
    foreach unit [scan_snake [dict get $members $key]] {
      lappend sequence($chain) {*}$unit_flops($unit)
    }
    set previous $key
  }
}
if { $cross_changes } {
  utl::warn FLW 828 "$cross_changes lockups sit at a change of both domain and edge."
}

# STITCH
set tie_master ""
foreach cell [get_lib_cells *] {
  foreach port [get_lib_pins -quiet [get_name $cell]/*] {
    if { [get_property $port direction] == "output" && [$port function] == "1" } {
      set tie_master [$db findMaster [get_name $cell]]
    }
  }
  if { $tie_master != "" && $tie_master != "NULL" } {
    break
  }
}
if { $tie_master == "" || $tie_master == "NULL" } {
  utl::error FLW 829 "The libraries have no tie-high cell."
}
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set tie_pin [$mterm getName]
  }
}

set map_rows {}
set ties_removed 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [$head_pin($chain) getNet]
  set position 0
  set last ""
  set length 0
  set wire 0
  lassign [scan_center [$head_pin($chain) getInst]] x_last y_last
  foreach element $sequence($chain) {
    if { $element == "lockup" } {
      set name "u_scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [scan_center $last] x y
      $latch setLocation [expr { $x + [[$last getMaster] getWidth] / 2 }] \
        [expr { $y - [[$last getMaster] getHeight] / 2 }]
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      $tie setLocation [expr { $x + [[$last getMaster] getWidth] / 2 + [$lockup_master getWidth] }] \
        [expr { $y - [[$last getMaster] getHeight] / 2 }]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block "${name}_hi"]
      [$tie findITerm $tie_pin] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      set inst $latch
      set kind lockup
      lassign $group($last) domain edge
    } else {
      set scd [$element findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$element findITerm Q] getNet]
      set inst $element
      set last $element
      set kind flop
      lassign $group($element) domain edge
      incr length
    }
    lassign [scan_center $inst] x y
    set wire [expr { $wire + abs($x - $x_last) + abs($y - $y_last) }]
    set x_last $x
    set y_last $y
    lappend map_rows [join [list $chain $position [$inst getName] $kind $domain $edge \
      [format %.3f [expr { double($x) / $dbu }]] [format %.3f [expr { double($y) / $dbu }]]] "\t"]
    incr position
  }

  set a1 [$tail_mux($chain) findITerm A1]
  set old [$a1 getNet]
  $a1 disconnect
  $a1 connect $net
  if { $old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set driver [lindex [$old getITerms] 0]
    set signals [lmap iterm [[$driver getInst] getITerms] {
      expr { [$iterm getSigType] == "SIGNAL" ? $iterm : [continue] }
    }]
    if { [$driver isOutputSignal] && [llength $signals] == 1 } {
      odb::dbInst_destroy [$driver getInst]
      incr ties_removed
    }
  }
  if { $old != "NULL" && [llength [$old getITerms]] == 0 } {
    odb::dbNet_destroy $old
  }
  lassign [scan_center $tail_mux($chain)] x y
  set wire [expr { $wire + abs($x - $x_last) + abs($y - $y_last) }]
  set chain_length($chain) $length
  set chain_wire($chain) [expr { double($wire) / $dbu }]
  set chain_lockups($chain) [expr { $position - $length }]
}

# CHAIN MAP AND REPORT
set map_file [file join $::env(RESULTS_DIR) chain_map.tsv]
set stream [open $map_file w]
puts $stream [join {chain position instance kind domain edge x y} "\t"]
puts $stream [join $map_rows "\n"]
close $stream

set lengths [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }]
set lines {}
lappend lines "scan flops [llength $flops], lockups $lockups, SCE pins reconnected $enable_fixed"
dict for {key count} $domains {
  lappend lines "domain $key: $count flops"
}
lappend lines "synchronizers $first_stages, found by $sync_rule"
lappend lines "negative-edge flops moved to a band of their own domain: $moved"
lappend lines "tie cells removed at the scan outputs: $ties_removed"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend lines [format "chain %d: %d flops, %d lockups, %.0f um, head %s, tail %s" $chain \
    $chain_length($chain) $chain_lockups($chain) $chain_wire($chain) \
    [[$head_pin($chain) getInst] getName] [$tail_mux($chain) getName]]
}
lappend lines [format "length spread %.2f%% (max/min - 1)" \
  [expr { 100.0 * ([tcl::mathfunc::max {*}$lengths] / double([tcl::mathfunc::min {*}$lengths]) - 1) }]]
lappend lines [format "stitch time %.1f s" [expr { ([clock milliseconds] - $stitch_start) / 1000.0 }]]
lappend lines "chain map $map_file"
set stream [open [file join $::env(REPORTS_DIR) scan_stitch.rpt] w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
  puts "Scan stitch: $line"
}
