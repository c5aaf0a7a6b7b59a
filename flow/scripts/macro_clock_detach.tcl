# SRAM CLOCK PINS
# The SRAM clock pins leave their net while the tree is built, so that the
# register tree is balanced without them. macro_clock_tap.tcl puts them back
# on an earlier level of the tree after it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin != "" && [get_property $lib_pin is_clock] } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 841 "No macro clock pin was found to take off the tree."
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
