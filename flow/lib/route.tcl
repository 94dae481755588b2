# Detailed routing stage, on the global routes of flow/lib/global_route.tcl.
# Antennas and the routing summary are the next stage's (flow/lib/antennas.tcl).
source $::env(BLOCK_SETUP)
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set failures {}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route on met1 to met4, from global routes without overflow. The
# marker report is written after every iteration, for diagnosis.
# Four iterations more than the block's detailed_route_iterations: on run
# crossings4 the router's last three of ten still removed a quarter of the
# markers each (2,376, 1,695, 1,279; 5, 8 and 12 minutes at 7 threads),
# and the antenna and ECO stages repair only a route under their marker
# limit (flow/lib/reroute.tcl). The block's count is left in setup.tcl,
# which every stage's stamp holds, so that this reruns the detailed route
# alone.
set route_iterations [expr {$detailed_route_iterations + 4}]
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
