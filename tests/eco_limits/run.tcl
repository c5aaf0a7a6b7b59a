# LIBRARIES AND DATABASE
set limit_corners {slow fast typ}
define_corners {*}$limit_corners
foreach corner $limit_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LIMITS_ODB)
read_sdc $::env(LIMITS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's scaling of the wire capacitance per corner
file mkdir $::env(LIMITS_DIR)
foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
  set scaled $::env(LIMITS_DIR)/$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(LIMITS_SPEF) > $scaled
  read_spef -corner $corner $scaled
  file delete $scaled
}

# CHECK
source $::env(SCRIPTS_PROJECT)/flow/scripts/eco_limits.tcl
set misses [eco_routed_misses $limit_corners]
if { $misses != {} } {
  puts "ECO LIMITS FAIL [llength $misses] pins over their limits"
  exit 1
}
puts "ECO LIMITS PASS no pin over its slew, capacitance or fanout limit"
