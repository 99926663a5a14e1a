# lsp_top, scan shift mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing models carry no slew limit, so the library's 320 ps
# holds on every net, and the long runs between partitions get repeaters.
set_max_transition 320 [current_design]

# Mode: scan shift with test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port 2 ns in and out
set core_inputs [get_ports {
  pix0_* pix1_* pix2_* pix3_*
  timebase[*] line_trig res_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {
  res_data[*] res_valid res_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[15]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# With test_mode high both reset synchronizers are bypassed, so the reset
# ports are synchronous test inputs here with the 2 ns of every other port.
# Their paths end only at scan flip-flops' D pins, which capture nothing while
# scan_en holds each scan mux on SI, so only those endpoints are false. Any
# other endpoint stays timed.
set_input_delay {*}$core -max 2000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

set shift_data_pins {}
foreach flop [all_registers -edge_triggered] {
  if {[string match SDF* [get_property $flop ref_name]]} {
    lappend shift_data_pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
  }
}
if {[llength $shift_data_pins] > 0} {
  # The reset ports' paths into scan flip-flops' D pins capture nothing in shift
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to $shift_data_pins
}

# Ring root crossings
# The functional handshakes between clk and ring_clk keep their bound of one core
# period in this mode too, and hold is not checked between the asynchronous clocks.
# Shift paths never cross, since every chain stays in its own clock domain.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
