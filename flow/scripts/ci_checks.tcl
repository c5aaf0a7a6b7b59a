source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# UNMATCHED CONSTRAINTS
# Every "not found" from the object queries of the SDC is recorded.
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_flow
proc ::sta::sta_warn { id msg } {
  if { [string match "*not found*" $msg] } {
    lappend ::unmatched "STA-$id $msg"
  }
  ::sta::sta_warn_flow $id $msg
}
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  fail "$::env(SDC_FILE) does not read: $message"
}
foreach message $::unmatched {
  fail "constraint matches nothing: $message"
}

# UNCONSTRAINED ENDPOINTS
# Recovery and removal are timed, so a reset pin counts as constrained only
# when its path is. The query is that of check_setup, which only prints.
# check_setup also lists a register input whose only bound is a set_max_delay
# from an unclocked port (an asynchronous input into its synchronizer), so
# such a pin is taken as constrained when its worst path has a finite slack.
sta::set_recovery_removal_checks_enabled 1
set missing 0
set bounded 0
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set objects {}
  foreach object [lrange $error 1 end] {
    set pin [get_pins -quiet $object]
    if { $pin == "" } {
      set pin [get_ports -quiet $object]
    }
    if { $pin != "" } {
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if { $path != "" && [get_property $path slack] < 1e30 } {
        incr bounded
        continue
      }
    }
    lappend objects $object
  }
  if { [llength $objects] > 0 } {
    incr missing [llength $objects]
    fail "[lindex $error 0] Of them unbounded: [llength $objects], e.g. [lrange $objects 0 4]"
  }
}

# MACROS
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "macro $name is in [$inst getOrient], only R0 and MX keep its pins on a long edge"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if { [llength $macros] == 0 } {
  fail "no macros in the design"
}

if { [catch { check_placement } placement_errors] || ($placement_errors != "" && $placement_errors != 0) } {
  fail "check_placement: $placement_errors"
}

# SUPPLIES
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_pins
      if { [llength $examples] < 5 } {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_pins > 0 } {
  fail "$open_pins supply pins without a supply net, e.g. $examples"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getSWires]] == 0 } {
    fail "supply $net_name has no grid"
    continue
  }
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "supply $net_name: $message"
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/ci_checks.rpt w]
puts $report "endpoints [sta::endpoint_count], unconstrained or unclocked $missing,\
  bounded by set_max_delay alone $bounded"
puts $report "unmatched constraints [llength $::unmatched]"
puts $report "macros [llength $macros], supply pins open $open_pins"
foreach message $failures {
  puts $report "FAIL $message"
}
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 831 "[llength $failures] flow checks failed, see $::env(REPORTS_DIR)/ci_checks.rpt"
}
puts "Flow checks passed: [sta::endpoint_count] endpoints constrained, no unmatched constraint,\
  [llength $macros] legal macros, supplies connected"
