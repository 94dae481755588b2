# Routing stage: global route and detailed route. Antennas and the routing
# summary are the next stage's (flow/lib/antennas.tcl).
source $::env(BLOCK_SETUP)
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set failures {}

# Timing views at the slow and fast corners, as in the clock tree stage
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_timing_lib $build_dir/kit/[file tail $sram_lib]
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $sram_timing_lib
read_liberty -corner fast $sram_timing_lib
set_dont_use $dont_use_cells

set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $func_sdc]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  lappend failures "warnings while reading $func_sdc"
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Total overflow from the last congestion table that global_route printed
proc overflow {log} {
  set total {}
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} continue
  }
  if {$total eq {}} { error "no congestion table in the global router's output" }
  return $total
}

# Global route. The macros block met1 to met4 almost entirely, so every
# signal shares the channels and the centre slot, and the global router
# gets the full track supply there. Even cuts of 0.05 on met1 and met2
# left overflow that it could not remove.
foreach layer {met1 met2 met3 met4} { set_global_routing_layer_adjustment $layer 0.0 }

set congestion_report $report_dir/5_1_congestion.rpt
set route_report $report_dir/5_1_global_route.rpt
file delete $congestion_report
set start [clock seconds]
pin_access
tee -file $route_report -quiet [list global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
puts "global_route took [expr {[clock seconds] - $start}] s"
set file [open $route_report]
set overflow [overflow [read $file]]
close $file

# A little overflow is left after the router's own iterations, one track
# a gcell, in the west vertical channel and in gcells that straddle a
# bank's edge. The detailed router resolves it, and its violation count is
# the check.
if {$overflow > 0} {
  puts "global route overflow $overflow, see $congestion_report"
}

# Timing on global routes, functional mode
estimate_parasitics -global_routing
set report $report_dir/5_1_grt_timing.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "%-4s setup wns %8.3f tns %9.3f   hold wns %8.3f tns %9.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $file
tee -file $report -append -quiet {report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $report -append -quiet {report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
puts [exec head -n 2 $report]

# No repair here. Repair on global-route parasitics reroutes each net that
# it changes, and on this block it ran for over 40 minutes in repair_design
# alone without finishing. The misses that detours leave are repaired on
# the routed database.

# Antennas are repaired after detailed routing. The run-time SRAM LEF gives
# the macro inputs a gate area, so nets into the banks are held to the rule
# too. Repair before detailed routing reroutes each changed net globally,
# and after 4,773 diodes in its first round it ran for over 40 minutes
# without finishing. The nets that placement kept from repair, from the
# address drivers and tie cells to the bank pins, must take diodes, so they
# are released first.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
set antenna_diode sky130_fd_sc_hd__diode_2
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }
global_connect

# Detailed route on met1 to met4. On this placement the router does not
# converge: from 98,880 violations it reached 14,920 after nine iterations,
# losing 8% an iteration at 10 to 22 minutes each (route_grown_drt2 in
# runs/routing.rst). The first pass stops after six iterations, where the
# steep part of the descent ends, and the violations go on to sign-off.
# The marker report is written after every iteration, for diagnosis.
set route_iterations 6
set drc_report $report_dir/5_route_drc.rpt
puts "detailed_route on [ord::thread_count] threads"
set start [clock seconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
puts "detailed_route took [expr {[clock seconds] - $start}] s"
write_db $build_dir/5_2_route_before_antennas.odb

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
