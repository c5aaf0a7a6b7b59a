# SUPPLIES OF KEPT CELLS
# global_connect passes over dont_touch instances, which left the SRAM clock
# taps and the valve lane delay cells off the supply nets. Their rails abut
# the grid, so only the netlist lacked the connection.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "Supplies connected on [llength $kept] dont_touch cells"
