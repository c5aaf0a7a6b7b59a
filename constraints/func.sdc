# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name cam_clk -period 20.0 [get_ports cam_clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

# Forwarded at the pin, so its edges are those that the board sees.
create_generated_clock -name valve_clk -source [get_ports clk] -divide_by 4 [get_ports valve_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs] ;# pF

# TEST PINS
# The board ties test_mode and scan_en low in operation.
set_case_analysis 0 [get_ports test_mode]
# The flow sets SCAN_EN_FREE so that repair also sees the shift paths, which sign-off times in its own mode.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The tester moves scan_en 8 to 12 ns after a clock edge of its 40 ns shift cycle, which leaves the enable tree
  # 28 ns. Against clk that window is a max of 8.51 - 28 ns and a min of 8 ns.
  set_input_delay -clock clk -max -19.49 [get_ports scan_en]
  set_input_delay -clock clk -min 8.0 [get_ports scan_en]
}

# CAMERA PORT
set cam_data [get_ports {cam_d[*]}]
set cam_flags [get_ports {cam_lval cam_fval}]
set_input_delay -clock cam_clk -max 4.0 $cam_data
set_input_delay -clock cam_clk -min 0.5 $cam_data
set_input_delay -clock cam_clk -clock_fall -max 4.0 -add_delay $cam_data
set_input_delay -clock cam_clk -clock_fall -min 0.5 -add_delay $cam_data
set_input_delay -clock cam_clk -max 4.0 $cam_flags
set_input_delay -clock cam_clk -min 0.5 $cam_flags

# VALVE PORT
# The lanes may change from the fall of valve_clk on and must be valid 15 ns after it. The driver launches them
# one core cycle after the fall, but the timer pairs a launch with the next fall, so the 15 ns are also stated
# against the rise that follows the launch (2.02 ns ahead of it). force_off clears the lanes at any core edge,
# so hold is checked at both edges.
set valve_lanes [get_ports {valve_data[*] valve_latch}]
set_output_delay -clock valve_clk -clock_fall -max -15.0 $valve_lanes
set_output_delay -clock valve_clk -clock_fall -min 0.0 $valve_lanes
set_output_delay -clock valve_clk -max 2.02 -add_delay $valve_lanes
set_output_delay -clock valve_clk -min 0.0 -add_delay $valve_lanes

# valve_clk is bit 1 of the 2-bit divider in valve_driver, so it changes at most every second edge of clk. Its pin
# must follow the edge that launches it before the next change, two core cycles later, which is a max of minus
# one core cycle against the next edge of clk. The board samples the lanes against valve_clk itself, so its
# latency is free otherwise.
set_output_delay -clock clk -max -8.51 [get_ports valve_clk]
set_output_delay -clock clk -min 0.0 [get_ports valve_clk]

# SPI PORT
# Asynchronous inputs, each into the first stage of its own sync_bit. spi_miso may follow a fall of spi_sclk by
# four core cycles. spi_slave takes three, and the fourth carries the 2 ns of spi_sclk and the output path below.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports spi_sclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {spi_cs_n spi_mosi}]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi}]

set_output_delay -clock clk -max 0.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# JTAG PORT
# The probe changes TMS and TDI up to 20 ns after the fall of TCK, 70 ns after the rise. A probe that drives
# them from the rise is covered by the min of 0.0.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -max 70.0 $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs

# TDO is launched on the fall of TCK and sampled by the probe on the next rise.
set_output_delay -clock jtag_tck -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# RESETS
set resets [get_ports {rst_n jtag_trst_n}]
# Asynchronous. rst_n reaches only reset_sync, at the reset pins of its flops and at the first stage of the
# sync_bit behind rst_sync_n, and jtag_trst_n is released while TMS is high. Only the delay to those pins is
# bounded.
set_max_delay 8.51 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# The camera FIFO pointers cross in Gray code through sync_bit, and a word is read only once the synchronized
# write pointer shows it. One clk period bounds the skew between the pointer bits.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cam_clk]
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold is cut while the clocks are asynchronous. The flow keeps it, because shift mode runs all three clocks
  # in phase and times these paths for hold.
  set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cam_clk]
}

# The BIST request, acknowledge and status valid cross through sync_bit, and the status is held while its valid
# flag is low.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold is cut here as on the camera crossings, and kept in the flow for shift mode.
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
}
