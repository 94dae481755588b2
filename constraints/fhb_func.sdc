# fhb functional mode, sky130hd
source /opt/signoff/sdc.tcl

# clk: core, 75 MHz
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk: APB, 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode opens the clock gates and bypasses the reset synchronizers,
# and is held off in functional operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs and checks take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: fronthaul ingress
set fronthaul_in [get_ports {fh_valid fh_sop fh_data[*] fh_stream[*] fh_frame[*] fh_slot[*] fh_symbol[*] fh_length[*]}]
set_input_delay {*}$core -max 5.3 $fronthaul_in
set_input_delay {*}$core -min 0.0 $fronthaul_in
set_output_delay {*}$core -max 5.3 [get_ports fh_ready]
set_output_delay {*}$core -min 0.0 [get_ports fh_ready]

# clk: air time
set air_time [get_ports {at_tick at_frame[*] at_sample[*]}]
set_input_delay {*}$core -max 4.7 $air_time
set_input_delay {*}$core -min 0.0 $air_time

# clk: DUC streams
set duc [get_ports {duc_valid[*] duc_data[*]}]
set_output_delay {*}$core -max 6.0 $duc
set_output_delay {*}$core -min 0.0 $duc

# clk: pass-through
set pass_in [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set pass_out [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_input_delay {*}$core -max 6.7 $pass_in
set_input_delay {*}$core -min 0.0 $pass_in
set_output_delay {*}$core -max 6.7 $pass_out
set_output_delay {*}$core -min 0.0 $pass_out

# clk: status
set status [get_ports {st_late[*] st_early[*] st_underrun[*] st_irq}]
set_output_delay {*}$core -max 6.7 $status
set_output_delay {*}$core -min 0.0 $status

# clk: scan chains 0 to 7 and the test controls
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 6.7 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 6.7 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# pclk: APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# pclk: scan chain 8
set_input_delay {*}$apb -max 6.7 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 6.7 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Both resets assert at once and are released through fhb_reset_sync, so
# only their delay to the synchronizers is bounded, by one core period.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports {rst_n presetn}]
# Hold is meaningless for an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The request, acknowledge and core reset state pass fhb_sync, and the held
# APB fields and read data are qualified by them. One core period bounds
# every crossing path so the qualified data settles before it is sampled.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so hold across them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
