# Block settings for fhb on sky130hd

set design fhb
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/fhb"}]
set report_dir $build_dir/reports
set block_dir flow/fhb
file mkdir $report_dir

# Inputs
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/fhb_func.sdc"}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib

# The SRAM LEF is a run-time copy with antenna gate area on its inputs,
# made by the make fragment, so that the flow repairs nets into the macros.
set sram_lef $build_dir/kit/$sram_master.lef

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use_cells {*probe* *lpflow* *clkbufkapwr* *clkinvkapwr*}
set tie_high_port sky130_fd_sc_hd__conb_1/HI
set tie_low_port sky130_fd_sc_hd__conb_1/LO
set tie_separation 5

# Floorplan
set target_utilization [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 0.46}]
set aspect_ratio 1.6
# The specification's outline, set from the frozen RTL's cells at 46%. The
# coefficient copies of each lane came after it and raise utilization a
# little rather than the die.
set die_area_limit 3500000.0

# Repair and legalization add to the synthesized area. The factor is the
# measured ratio of standard cells and taps at placement to the floorplan's
# estimate (451,180 to 412,534 um2), so that utilization at placement comes
# out at the target.
set placement_growth 1.094
set macro_halo 10.0
set min_vertical_channel 135.0
set min_horizontal_channel 90.0
set die_margin 12.0
set pin_order $block_dir/pin_order.cfg
set address_pre_master sky130_fd_sc_hd__inv_16
set address_buffer_master sky130_fd_sc_hd__buf_8

# Routing
set signal_layers met1-met4
# Scale of the kit's wire resistance and capacitance (its setRC.tcl,
# correlated with the nominal extraction) in the estimates at each corner,
# as {resistance capacitance} (flow/lib/corners.tcl, corner_wire_rc).
# Sign-off extracts the slow corner with the kit's maximum rules and the
# fast one with its minimum rules. On run repeaters' routed database the
# slow extraction held 1.172 times the nominal one's total wire resistance
# and 1.094 times its capacitance, the fast one 0.879 and 0.883; with the
# kit's values at every corner the global-route estimate read the worst
# clock-gate enable at ss 1.07 ns more optimistic than the slow extraction
# (-0.078 against -1.147 ns), and 0.19 ns at tt (runs/global_route_timing.rst).
set wire_rc_scale {slow {1.172 1.094} typical {1.0 1.0} fast {0.879 0.883}}
set clock_layers met1-met4
# Global routing's cut of each layer's track supply, from the geometry of
# a row: on met1 the rails take about 5.6 of a 6.9 um gcell's 18.6 counted
# tracks (0.3); on met2 the via stacks of the rails and straps and the
# pins' vias (0.2); met3 and met4 lose the straps and their spacing (0.1).
# The heavier cuts of the first calibration (0.5, 0.3, 0.15, 0.2), fitted
# to the detailed router's first-iteration markers, overflowed by 5,132 on
# run route_buffered's tree, 2,595 of it on nets drawn through banks, where
# the router left 3,505 markers; these give 366, 53 inside banks
# (runs/global_route_calibration.rst, trials g0 to g3).
set global_route_adjustments {met1 0.3 met2 0.2 met3 0.1 met4 0.1}
set global_route_iterations 10
# Most overflow from which global routing's stage repairs timing and
# antennas. Trial r2a left 119, 63 of them in gcells of no capacity at bank
# 6's pin edge, and repair there took minutes (runs/placement_channels.rst);
# from 846, repair ran for over 40 minutes (runs/routing.rst).
set global_route_repair_overflow 400
# Detailed routing's last iteration, counted from zero. On routes that
# overflowed by about 3,000 tracks the router lost about 8% of its markers
# an iteration from the fourth on (runs/routing.rst); the later iterations
# work only where markers are left, so with the lighter cuts the router
# gets two more, ten in all, and stops earlier once it reaches none.
set detailed_route_iterations 9

# Antennas
set antenna_diode sky130_fd_sc_hd__diode_2
# Margin of the diode repair on the global routes, in percent of the
# rule. A margin of 30 was tried, so that nets near the rule there would
# have their diode before detailed routing (on run firmroute, 164 of the
# 171 nets over the rule after detailed routing had none), but it did not
# lower the count after detailed routing: 255 nets with 903 diodes on run
# repeaters, 262 with 345 diodes and no margin on the same repaired
# database (trial m0), and on firmroute's placement 321 against 171
# (trial antmargin, runs/global_route_timing.rst).
set antenna_ratio_margin 0
# Farthest that legalization may carry a diode from where the repair put
# it, beside its pin, in um (flow/lib/global_route_last.tcl)
set antenna_diode_reach 20.0
set antenna_rounds 2

# Scan
set scan_swaps {sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrtp_1}
set scan_flop_pattern sky130_fd_sc_hd__sdf*
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_input_pin SCD
set test_controls {scan_en test_mode}

# Power grid. The met4 straps stand at four times the kit's pitch, so
# that their via stacks take a quarter of the met2 and met3 tracks that
# they took, with the static drop still far inside its share (plan, Power
# grid).
set met4_strap_pitch 108.56
set met5_strap_pitch 27.2
set pdn_macro_halo 2.0

# Placement
set place_density 0.60
# Highest density of other logic in the west vertical channel beside the
# top and bottom bank rows during global placement, in percent
set pass_channel_density 20
# The same for the arms of the horizontal channels beside the middle row's
# banks. They keep the ingress and DUC output registers and the outer banks'
# read registers. Logic that spilled there at 75% filled the arms to 114 to
# 151% of their supply at global routing (runs/placement_attempts.rst).
# 100 sets no limit.
set channel_end_density 25
# The same for the crossings of the vertical and horizontal channels, each
# named column_row (west or east, lower or upper). The pass-through's 136
# wires take about 42% of the west channel's vertical tracks after the
# cuts (260 on met2 at 80%, 130 on met4 at 90%), as beside the rows, where
# the channel is held to pass_channel_density.
set held_crossings {west_lower west_upper east_lower east_upper}
set crossing_density 20
# The same for the east vertical channel beside the bottom row, where the
# south edge's ports come in
set east_channel_density 100
# Starting area of each interpolator lane in its half of the centre slot:
# the density of its cells with the placer's padding, and the rows left
# free beside the centre banks' pins for their read registers (um)
set lane_region_density 0.70
set lane_region_clearance 22
set place_padding 1
# Legalization padding in sites, on the cells of highest pin density: the
# half-band multipliers, and the read crossbar, whose bins held the
# detailed router's largest marker counts where global routing saw no
# overflow (runs/global_route_calibration.rst, second calibration point)
set padded_cells {u_hbi/g_lane*u_multiplier/* u_read_xbar/*}
set cell_padding 1
proc placement_padding {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach pattern $::padded_cells {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} { error "no cell matches $pattern" }
    set_placement_padding -instances $cells -left $::cell_padding -right $::cell_padding
  }
}

# Distance between the pass-through registers along a row at the channel's ends, in um
set pass_stage_pitch 50.0
# Repeaters on each pass-through run between the stages (flow/fhb/place.tcl):
# their master, their number, and the distance of the first below its
# first-stage register and of the last above its second-stage register (um)
set pass_repeater_master sky130_fd_sc_hd__buf_8
set pass_repeaters 2
set pass_repeater_reach 200.0
# Longest wire that repair leaves unbuffered, in um. The antenna rule binds
# before the slew limit: a cell input has as little as 0.126 um2 of gate
# (the kit's smallest), and a wire joined to its driver on the same layer
# may reach about 2,770 times that in side area (the kit's rule at a _1
# or _2 output's 0.43 um2 of diffusion). met3 and met4 are 0.8 um thick, so
# their side area is 1.6 um2 per um, and one layer may hold 218 um. The
# limit counts the estimated path from the driver, which the router
# lengthens by its detours. On the 7476c12 route, 297 of the 1,019 pins
# over the rule were on such joined wires, up to 30 times the limit
# (runs/route_seeded.rst); one diode cannot serve them.
set max_wire_length 250
set high_fanout 200
set buffer_fanout 32
set fanout_buffer_master sky130_fd_sc_hd__buf_8
set port_buffer_master sky130_fd_sc_hd__buf_2
set scan_chains_per_clock 8
set scan_chain_clocks {clk clk clk clk clk clk clk clk pclk}
set scan_chains [llength $scan_chain_clocks]
set scan_in_pattern "scan_in\[{}\]"
set scan_out_pattern "scan_out\[{}\]"
set sync_first_stage {*stage_1*}
set utilization_tolerance 4.0
