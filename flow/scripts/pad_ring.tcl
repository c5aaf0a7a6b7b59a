set block [ord::get_db_block]

# PAD TABLE
# Pads on each side are listed by index, west to east on the north and south
# sides and south to north on the east and west sides.
set table [open $::env(PAD_TABLE)]
gets $table header
set rows {}
while { [gets $table line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  lassign [split $line \t] side index instance cell port
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    utl::error FLW 801 "Pad $instance of $::env(PAD_TABLE) is not in the netlist."
  }
  if { [[$inst getMaster] getName] != $cell } {
    utl::error FLW 802 "Pad $instance is [[$inst getMaster] getName], the table says $cell."
  }
  dict lappend rows $side [list $index $instance]
}
close $table

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    set listed 0
    dict for {side pads} $rows {
      if { [lsearch -index 1 -exact $pads [$inst getName]] >= 0 } {
        set listed 1
      }
    }
    if { !$listed } {
      utl::error FLW 803 "Pad [$inst getName] is missing from $::env(PAD_TABLE)."
    }
  }
}

# SUPPLY NETS OF THE RING
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# IO ROWS
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

# PADS
foreach side {north east south west} {
  set pads [lsort -integer -index 0 [dict get $rows $side]]
  set names {}
  foreach pad $pads {
    lappend names [lindex $pad 1]
  }
  place_pads -row IO_[string toupper $side] {*}$names
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# BOND PADS
set signal_and_supply_pads {}
dict for {side pads} $rows {
  foreach pad $pads {
    lappend signal_and_supply_pads [lindex $pad 1]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] $signal_and_supply_pads

remove_io_rows
