# Detailed routing stage, on the global routes of flow/lib/global_route.tcl.
# Antennas and the routing summary are the next stage's (flow/lib/antennas.tcl).
source $::env(BLOCK_SETUP)
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set failures {}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route on met1 to met4. From the placement of route_grown_drt3,
# whose global routes overflowed, the router did not converge: from 98,880
# violations it reached 14,920 after nine iterations, losing 8% an
# iteration at 10 to 22 minutes each (runs/routing.rst). It stops after
# the block's number of iterations, and what it leaves goes on to
# sign-off. The marker report is written after every iteration, for
# diagnosis.
#
# On the placement of commit ffb5c80 the router again starts from over
# 100,000 violations (124,141 after iteration 0, 99,943 after iteration 1,
# 7 to 8 minutes each on 12 threads): the mouths of the west vertical
# channel, where each pass-through stage and its 136 port buffers stand,
# and the lower left of the centre slot are packed to 80 to 99%. Until the
# placement spreads them, the router stops after iteration 6, where the
# steep part of its descent ended on route_grown_drt2, and not at the
# block's detailed_route_iterations.
set route_iterations [expr {min($detailed_route_iterations, 6)}]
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
