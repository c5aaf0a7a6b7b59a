if { [env_var_exists_and_non_empty QUEUE_DEPTH] } {
  # The slang frontend overrides parameters of the top module only, so the
  # core gets QUEUE_DEPTH by a defparam from a second top.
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
