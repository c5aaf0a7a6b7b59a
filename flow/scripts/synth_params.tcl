# The core is elaborated again with QUEUE_DEPTH from the flow when it is set.
# The value goes in by a defparam from a second top, because the slang
# frontend overrides parameters of the top module only.
if { [env_var_exists_and_non_empty QUEUE_DEPTH] } {
  set override $::env(OBJECTS_DIR)/queue_depth.sv
  set handle [open $override w]
  puts $handle "module sorter_queue_depth;"
  puts $handle "  defparam $::env(DESIGN_NAME).u_core.QUEUE_DEPTH = $::env(QUEUE_DEPTH);"
  puts $handle "endmodule"
  close $handle

  design -reset
  set ::env(VERILOG_FILES) [concat $::env(VERILOG_FILES) $override]
  set ::env(SYNTH_SLANG_ARGS) [concat [env_var_or_empty SYNTH_SLANG_ARGS] --top sorter_queue_depth]
  read_design_sources
  hierarchy -check -top $::env(DESIGN_NAME)
}
