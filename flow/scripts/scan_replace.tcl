set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 811 "The top has no port scan_en."
}
set scan_en ""
foreach iterm [[$scan_port getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if { $core_side != "NULL" && [$core_side getNet] != "NULL" } {
    set scan_en [$core_side getNet]
  }
}
if { $scan_en == "" } {
  utl::error FLW 812 "No input pad drives the core from port scan_en."
}
puts "Scan enable net: [$scan_en getName]"

# FLOPS AND THEIR TWINS
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_df* $name] } {
    lappend flops $inst
  }
}

set counts {}
foreach inst $flops {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { $twin == "NULL" } {
    utl::error FLW 813 "[$master getName] has no scan twin."
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  if { ![dict exists $nets Q] } {
    set own_q [odb::dbNet_create $block "${name}_q"]
    [$scan_flop findITerm Q] connect $own_q
    dict set nets Q $own_q
  }
  # SCD holds the flop's own Q until the chains are stitched after placement
  [$scan_flop findITerm SCE] connect $scan_en
  [$scan_flop findITerm SCD] connect [dict get $nets Q]

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr counts "[$master getName] -> [$twin getName]"
}

set report [open $::env(REPORTS_DIR)/scan_replace.rpt w]
puts $report "scan enable net [$scan_en getName]"
dict for {swap count} $counts {
  puts $report "$swap $count"
  puts "Scan replace: $swap $count"
}
close $report
