# LIMIT CHECKS OF THE ECO
# Shared by the ECO stage and by tests/eco_limits/run.tcl. The outside pins
# of the output pads carry the 10 pF board load, which lies above their
# Liberty limit by design, and are left out as sign-off leaves them out.
proc eco_board_pin { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    return 0
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr { [$inst isPad] && [get_property $pin lib_pin_name] == "pad" }]
}

# Pins whose slew or load is above fraction times their limit, as
# {pin check value limit}, from the worst over every corner loaded. The
# report lists the pins by slack, so a list that ends still above the
# fraction cannot be judged, unless only the top of it is wanted.
proc eco_limit_entries { fraction {corner ""} {top_only 0} } {
  set depth 4000
  set args [list -max_slew -max_capacitance -max_count $depth -digits 4]
  if { $corner != "" } {
    lappend args -corner $corner
  }
  sta::redirect_string_begin
  report_check_types {*}$args
  set text [sta::redirect_string_end]
  set entries {}
  set check ""
  set listed 0
  set last_over 0
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance)$} $line -> kind] } {
      set check $kind
      set listed 0
      continue
    }
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack] } {
      continue
    }
    if { $check == "" || ![string is double -strict $limit] || ![string is double -strict $value] } {
      error "ECO limits: unparsed line '$line'"
    }
    incr listed
    set over [expr { $fraction >= 1.0 ? $value > $limit : $value > $fraction * $limit }]
    if { $over && ![eco_board_pin $pin] } {
      lappend entries [list $pin $check $value $limit]
    }
    if { $listed == $depth && $over && !$top_only } {
      error "ECO limits: more than $depth $check entries above [expr { $fraction }] of their limit"
    }
  }
  if { $check == "" } {
    error "ECO limits: no slew or capacitance section in the report"
  }
  return $entries
}

proc eco_limit_misses { fraction } {
  set pins {}
  foreach entry [eco_limit_entries $fraction] {
    lappend pins [lindex $entry 0]
  }
  return [lsort -unique $pins]
}

# Drivers with more loads than the Liberty fanout limit, antenna diodes aside
# as sign-off counts them as capacitance only, as {pin fanout limit}
proc eco_fanout_entries {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set entries {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> pin_name limit fanout] } {
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $pin_name]]
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
      if { [$iterm isInputSignal] && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads > $limit } {
      lappend entries [list $pin_name $loads $limit]
    }
  }
  return $entries
}

# Every miss of the routed database at the limits themselves, printed one a
# line; the worst margin of each kind is printed for each corner given
proc eco_routed_misses { corners } {
  set misses {}
  foreach entry [eco_limit_entries 1.0] {
    lassign $entry pin check value limit
    puts [format "ECO limits: FAIL %s %s %.4f over limit %.4f" $check $pin $value $limit]
    lappend misses $pin
  }
  foreach entry [eco_fanout_entries] {
    lassign $entry pin fanout limit
    puts "ECO limits: FAIL fanout $pin $fanout loads over limit $limit"
    lappend misses $pin
  }
  foreach corner $corners {
    foreach check {slew capacitance} {
      set worst ""
      foreach entry [eco_limit_entries 0.0 $corner 1] {
        lassign $entry pin kind value limit
        set margin [expr { ($limit - $value) / $limit }]
        if { $kind == $check && ($worst == "" || $margin < [lindex $worst 0]) } {
          set worst [list $margin $pin $value $limit]
        }
      }
      if { $worst == "" } {
        error "ECO limits: no $check entry at corner $corner"
      }
      lassign $worst margin pin value limit
      puts [format "ECO limits: %-5s worst %-11s %s %.4f of %.4f, margin %.1f%%" $corner $check $pin \
        $value $limit [expr { 100.0 * $margin }]]
    }
  }
  return [lsort -unique $misses]
}
