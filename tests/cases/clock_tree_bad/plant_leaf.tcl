read_db $::env(PLANT_GOOD)
set block [ord::get_db_block]
set macro [$block findInst $::env(PLANT_MACRO)]

# The leaf that clocks most of the registers around the macro, found as the tap script finds them
set leaves {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] == "CLOCK" } {
    continue
  }
  foreach other [$net getITerms] {
    set clock_pin [[$other getInst] findITerm CLK]
    if { [$other getInst] != $macro && $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
      dict incr leaves [[$clock_pin getNet] getName]
    }
  }
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set leaf [$block findNet $leaf_name]

# Every macro pin on the tap net goes back onto that leaf. The tap net is
# dont_touch, which would refuse the change.
set tap [[$macro findITerm A_CLK] getNet]
$tap setDoNotTouch 0
set moved {}
foreach iterm [$macro getITerms] {
  if { [$iterm getNet] == $tap } {
    $iterm disconnect
    $iterm connect $leaf
    lappend moved [[$iterm getMTerm] getName]
  }
}
puts "planted $::env(PLANT_MACRO) [join $moved { }] from [$tap getName] onto $leaf_name,\
  which clocks [dict get $leaves $leaf_name] of its registers"
write_db $::env(PLANT_BAD)
