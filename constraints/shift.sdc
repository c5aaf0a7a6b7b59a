# CLOCKS
# One tester drives all three clocks, in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cam_clk -period 40.0 [get_ports cam_clk]
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs] ;# pF

# TEST PINS
# The tester holds test_mode and scan_en high while the chains shift, and both resets inactive.
set_case_analysis 1 [get_ports {test_mode scan_en rst_n jtag_trst_n}]

# TESTER INPUTS
# The tester drives every input 10 ns after its clock edge, within 2 ns. cam_d[7:0] are the scan inputs.
set cam_inputs [get_ports {cam_d[*] cam_lval cam_fval}]
set_input_delay -clock cam_clk -max 12.0 $cam_inputs
set_input_delay -clock cam_clk -min 8.0 $cam_inputs
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 12.0 $spi_inputs
set_input_delay -clock clk -min 8.0 $spi_inputs
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -max 12.0 $jtag_inputs
set_input_delay -clock jtag_tck -min 8.0 $jtag_inputs

# TESTER STROBE
# The tester strobes every output 34 ns after its clock edge. valve_data[7:0] are the scan outputs.
set core_outputs [get_ports {valve_clk valve_data[*] valve_latch spi_miso}]
set_output_delay -clock clk -max 6.0 $core_outputs
set_output_delay -clock clk -min 0.0 $core_outputs
set_output_delay -clock jtag_tck -max 6.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]
