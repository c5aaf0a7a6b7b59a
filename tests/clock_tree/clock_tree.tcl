# LIBRARIES AND DESIGN
foreach library $::env(CLOCK_TREE_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_TREE_ODB)
read_sdc $::env(CLOCK_TREE_SDC)
read_spef $::env(CLOCK_TREE_SPEF)
set_propagated_clock [all_clocks]

# The timer's own summary goes to the log, and it brings the arrivals and the
# generated clock waveforms up to date.
report_clock_latency

set out [open $::env(CLOCK_TREE_OUT) w]
puts $out "CORNER $::env(CLOCK_TREE_CORNER)"

# PARASITICS
# Ports, the bond side of the pads and the dummy loads of the tree have no
# wire in the SPEF. Every other driver without parasitics is written out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] || [string first / $name] < 0 } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    puts $out "UNANNOTATED $name"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { [[$iterm getInst] isPad] || $net == "NULL" } {
    continue
  }
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    puts $out "UNANNOTATED $name"
  }
}

# CLOCKS
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  puts $out [format "CLOCK %s %.6f %.6f %.6f %d" [get_name $clock] [expr { [$clock period] * 1e9 }] \
    [expr { $rise * 1e9 }] [expr { $fall * 1e9 }] [get_property $clock is_generated]]
}

# Latency at a clock pin is the late arrival of its rising transition less the
# time of the clock edge that caused it, so a flop behind an inverter is
# measured from the falling edge. The clock and its edge are read from the
# path tag, and a tag of another form leaves the pin without a clock, which
# the check fails.
proc clock_tree_latencies { pin } {
  set latencies {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \^max (\S+) (\^|v) \(clock prop\)} [$path tag] -> clock edge] } {
        continue
      }
      lassign [[get_clocks $clock] waveform] rise fall
      set edge_time [expr { $edge == "^" ? $rise : $fall }]
      set latency [expr { ([$path arrival] - $edge_time) * 1e9 }]
      set key "$clock $edge"
      if { ![dict exists $latencies $key] || $latency > [dict get $latencies $key] } {
        dict set latencies $key $latency
      }
    }
    $paths finish
  }
  return $latencies
}

# REGISTERS
# The SRAM clock pins are register clock pins too, and are written apart.
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [$inst isBlock] } {
    lappend macro_pins $pin
    continue
  }
  set latencies [clock_tree_latencies $pin]
  if { [dict size $latencies] == 0 } {
    puts $out "REGISTER $name - - -"
  }
  dict for {key latency} $latencies {
    puts $out [format "REGISTER %s %s %.6f" $name $key $latency]
  }
}

# MACROS
# Every Liberty clock pin of a macro is listed with its net. The registers
# around a macro are found as macro_clock_tap.tcl finds them: each cell with a
# connected CLK pin on a signal net of the macro.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet $master/[$mterm getName]] 0]
    if { $lib_pin == "" || ![get_property $lib_pin is_clock] } {
      continue
    }
    set net [$iterm getNet]
    puts $out "MACRO_CLOCK_PIN $name [$mterm getName] [expr { $net == "NULL" ? "-" : [$net getName] }]"
  }

  set around {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] == "CLOCK" } {
      continue
    }
    foreach other [$net getITerms] {
      set clock_pin [[$other getInst] findITerm CLK]
      if { [$other getInst] != $inst && $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
        dict set around [string map {\\ {}} [[$other getInst] getName]]/CLK 1
      }
    }
  }
  foreach register [dict keys $around] {
    puts $out "AROUND $name $register"
  }
}

foreach pin $macro_pins {
  set name [get_full_name $pin]
  set latencies [clock_tree_latencies $pin]
  if { [dict size $latencies] == 0 } {
    puts $out "MACRO $name - - -"
  }
  dict for {key latency} $latencies {
    puts $out [format "MACRO %s %s %.6f" $name $key $latency]
  }
}

puts $out "DONE"
close $out
