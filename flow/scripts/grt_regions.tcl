# SRAM AREAS
# Over the SRAMs, Metal4 carries the macros' supply columns (2.81 um wide,
# 11.24 um apart) with their vias to the Metal5 straps, and wide-metal spacing
# around them takes more tracks than the pin shapes show. Nets that global
# routing sent across the line buffers there left the detailed router with
# shorts on Metal4 and TopMetal1 that it did not clear, so global routing sees
# less of both layers over each macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  set_global_routing_region_adjustment $area -layer Metal4 -adjustment 0.5
  set_global_routing_region_adjustment $area -layer TopMetal1 -adjustment 0.3
  puts "Routing region [$inst getName]: Metal4 0.5, TopMetal1 0.3"
}
