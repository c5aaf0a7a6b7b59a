set project [file normalize [file join [file dirname [info script]] .. ..]]
set design sorter_chip
set results [file normalize $::env(VIEW_RESULTS)]
set views [file normalize $::env(VIEW_DIR)]
set step $::env(VIEW_STEP)
set odb $results/6_final.odb
set spef $results/6_final.spef
set modes {func bist shift}

# Liberty of the kit cells, the IO pads and the SRAM macros at each corner.
# The macros have no view at -40 C, and the fast corner times them at -55 C.
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc require { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "views: missing or empty input $path"
  }
}

# A line naming the generator goes in front, as the tools write none
proc stamp { path command comment } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle [format $comment "Written by OpenROAD [ord::openroad_version] $command from 6_final.odb"]
  puts -nonewline $handle $text
  close $handle
}

# Fill, pad fillers, corners and bond pads. The antenna diodes stay, as the
# SPEF holds their pins and a netlist without them times optimistically.
proc physical_only_masters { } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*} {
        if { [string match $type [$master getType]] } {
          lappend names [$master getName]
          break
        }
      }
    }
  }
  return $names
}

if { $step eq "layout" } {
  # DATABASE
  require $odb
  require $spef
  set gds $results/$::env(VIEW_GDS)
  require $gds

  # The GDS is written by a later stage than the database, and an older one
  # would hand off a layout that the other views do not describe.
  if { [file mtime $gds] < [file mtime $odb] } {
    error "views: $gds is older than $odb, run make layout again"
  }
  read_db $odb

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  stamp $views/$design.lef write_abstract_lef "# %s"

  # NETLISTS
  set physical [physical_only_masters]
  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v
  stamp $views/$design.v write_verilog "// %s"
  stamp $views/${design}_pg.v "write_verilog -include_pwr_gnd" "// %s"

  # COPIES
  file copy -force $spef $views/$design.spef
  file mkdir $views/constraints
  foreach mode $modes {
    require $project/constraints/$mode.sdc
    file copy -force $project/constraints/$mode.sdc $views/constraints/$mode.sdc
  }
  file copy -force $gds $views/$design.gds

} elseif { [dict exists $corners $step] } {
  # LIBRARIES
  lassign [dict get $corners $step] cells pads macros
  # Cells from the platform's Liberty, which the flow and sign-off time with
  set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib]
  require $odb
  require $spef
  read_db $odb
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_lib [file normalize $::env(VIEW_SRAM)]/[$master getName]_$macros.lib
      if { [lsearch $libraries $macro_lib] < 0 } {
        lappend libraries $macro_lib
      }
    }
  }
  foreach library $libraries {
    require $library
    read_liberty $library
  }

  # CONSTRAINTS
  # The model is of the func mode as sign-off reads it, so the flow's free
  # scan enable is dropped. func.sdc is read from the project's root.
  unset -nocomplain ::env(SCAN_EN_FREE)
  require $project/constraints/func.sdc
  cd $project
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  # The slow corner reads 12% more capacitance and the fast one 12% less,
  # as the timing ECO and sign-off read them.
  set corner_spef $results/eco_after_[lindex [split $step _] 0].spef
  require $corner_spef
  read_spef $corner_spef

  # MODEL
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
  stamp $views/${design}_$step.lib "write_timing_model, func mode," "/* %s */"

} elseif { $step eq "list" } {
  # TABLE OF VIEWS
  set written [list $design.gds $design.lef $design.v ${design}_pg.v $design.spef]
  foreach corner [dict keys $corners] {
    lappend written ${design}_$corner.lib
  }
  foreach mode $modes {
    lappend written constraints/$mode.sdc
  }
  puts [format "%-34s %14s" file bytes]
  foreach name $written {
    require $views/$name
    puts [format "%-34s %14s" $name [file size $views/$name]]
  }

} else {
  error "views: unknown step $step"
}
