# fhb scan shift mode, IHP SG13G2 reference
source /opt/signoff/sdc.tcl

# clk: core, shifted at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk: APB, 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts and captures
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port has 16 ns of the shift period, from the mean clock arrival
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: fronthaul, air time, pass-through, chains 0 to 7
set core_in [get_ports {fh_valid fh_sop fh_data[*] fh_stream[*] fh_frame[*] fh_slot[*] fh_symbol[*] fh_length[*]
                        at_tick at_frame[*] at_sample[*] pt_in_data[*] pt_in_ctrl[*] test_mode
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {fh_ready duc_valid[*] duc_data[*] pt_out_data[*] pt_out_ctrl[*]
                         st_late[*] st_early[*] st_underrun[*] st_irq
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# pclk: APB and chain 8
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan enable reaches the chains of both clocks
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# Resets held by the tester
set_input_delay {*}$core -max 16.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb -max 16.0 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# Crossings between clk and pclk
# Capture still crosses between the two clocks through fhb_sync and the
# qualified APB fields, so the functional bound of one core period stays.
# It is set between registers: scan_en is timed against both clocks, and
# its 16 ns budget alone would exceed a bound that starts at the port.
set_max_delay -ignore_clock_latency 13.333 -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_max_delay -ignore_clock_latency 13.333 -from [all_registers -clock pclk] -to [all_registers -clock clk]
# The clocks have no phase relation, so hold across them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
