# Global routing stage: routes, congestion report and timing on global-route
# parasitics. Detailed routing is the next stage's (flow/lib/route.tcl), so
# that a placement is judged here before the long run starts.
source $::env(BLOCK_SETUP)
source $block_dir/clock.tcl
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set failures {}

# Timing views at the slow and fast corners, as in the clock tree stage
source [file join [file dirname [info script]] corners.tcl]
set messages [read_corners]
if {$messages ne ""} {
  puts $messages
  lappend failures "warnings while reading $func_sdc"
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
placement_padding

# Total overflow from the last congestion table that global_route printed
proc overflow {log} {
  set total {}
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} continue
  }
  if {$total eq {}} { error "no congestion table in the global router's output" }
  return $total
}

# The tree's root nets carry the tree builder's non-default rule. Where
# they cross congested gcells the global router drops the rule one net at
# a time, with ten more congestion iterations each, which took over 25
# minutes for 21 of the 107 nets on trial t3. The clock nets route at the
# default width and spacing instead.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Global route, with the block's layer adjustments
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $report_dir/5_1_congestion.rpt
set route_report $report_dir/5_1_global_route.rpt
file delete $congestion_report
set start [clock seconds]
pin_access
tee -file $route_report -quiet [list global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
puts "global_route took [expr {[clock seconds] - $start}] s"
set file [open $route_report]
set overflow [overflow [read $file]]
close $file

# The overflow goes into a report of its own. Detailed routing should start
# only from none, and the routing summary carries it on.
set file [open $report_dir/5_1_overflow.rpt w]
puts $file "global route overflow $overflow"
close $file
if {$overflow > 0} {
  puts "WARNING: global route overflow $overflow, see $congestion_report"
}

# Repair on global-route parasitics: slew and capacitance, then setup in
# functional mode and hold with the test controls free, as in the clock
# tree stage, then legalization and incremental routing of the nets that
# changed or moved. Slew and capacitance only up to the block's limit of
# overflow: through congested gcells, repair_design on route_grown's global
# routes ran for over 40 minutes (runs/routing.rst). Placement now buffers
# every wire over the block's length limit, which leaves it little to do.
# Setup and hold are repaired whatever the overflow: on the 7476c12 route,
# with no repair after the clock tree, setup at ss went from +0.10 ns after
# the tree to -1.34 ns at global route and -1.99 ns on the detailed route,
# and the ECO stage's repair then changed 503 cells, whose nets the router
# could not route again in its four iterations (runs/route_seeded.rst).
estimate_parasitics -global_routing
puts "before repair on global routes\n[slack_lines]"
set start [clock seconds]
# The wire-length limit stays with placement: on run route_light, whose
# global routes overflowed by 337, repair_design with the limit on the
# routed lengths put 1,880 buffers on 1,564 nets (1,512 long wires),
# legalization then moved cells up to 330.7 um, and setup at ss, -0.094 ns
# after repair, was -1.555 ns after the incremental route.
if {$overflow <= $global_route_repair_overflow} {
  repair_design
} else {
  puts "WARNING: no slew and capacitance repair on global routes with an overflow of $overflow"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $test_controls]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $test_controls]
puts "repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion_repair.rpt
puts "incremental global route took [expr {[clock seconds] - $start}] s"

# A second setup repair on the new routes, by sizing and pin swaps alone,
# so that legalization moves few cells
estimate_parasitics -global_routing
puts "after the incremental route\n[slack_lines]"
if {[sta::worst_slack -max -scene slow] < 0} {
  set start [clock seconds]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $report_dir/5_1_congestion_sizing.rpt
  puts "second setup repair and incremental route took [expr {[clock seconds] - $start}] s"
}

# A last global route from scratch, which the detailed route follows. An
# incremental route routes only the nets that changed, around the routes
# of all others, and in the horizontal channels, where the bank buses take
# the tracks, it took single nets far round: on trial rccal the diodes'
# incremental route ran lane 1's _3146_ net (multiplier 4) north over
# 250 um and back, 0.118 pF, and setup at ss read -4.818 ns; routed again
# from scratch, the same database read -0.792 ns, and route14's -0.157
# against -0.463 (runs/global_route_timing.rst). The first route's
# reports are kept beside it. The antenna repair follows on the new
# routes: on run lastroute it came before them, and the jumpers and diodes
# made for the first route left 260 nets over the rule on the new one,
# 349 after the detailed route, whose antenna round then took the route
# from 345 to 4,809 markers.
file rename -force $route_report $report_dir/5_1_global_route_first.rpt
file delete $report_dir/5_1_congestion_first.rpt
if {[file exists $congestion_report]} {
  file rename -force $congestion_report $report_dir/5_1_congestion_first.rpt
}
set first_overflow $overflow
set start [clock seconds]
tee -file $route_report -quiet [list global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
set file [open $route_report]
set overflow [overflow [read $file]]
close $file
set file [open $report_dir/5_1_overflow.rpt w]
puts $file "global route overflow $overflow"
puts $file "first global route overflow $first_overflow"
close $file
puts "last global route (overflow $overflow, first $first_overflow) took [expr {[clock seconds] - $start}] s"
# Parasitics on the new routes, estimated again before each repair below
# that routes parts of them incrementally: after the route from scratch
# and after the jumpers, a repair without a new estimate stopped with
# EST-0104 (inconsistent parasitics state)
estimate_parasitics -global_routing
puts "after the last global route\n[slack_lines]"

# Antennas on the global routes, by jumpers alone, whatever the overflow:
# diodes wait for the detailed routes (flow/lib/antennas.tcl), where the
# layers are known. On the 7476c12 placement one pass took 127 s, put 289
# jumpers on 267 nets and left 672 of the 877 nets that it found over the
# rule (runs/route_seeded.rst). The nets that placement kept from repair,
# from the address drivers and tie cells to the bank pins, may need them,
# so they are released here. The run-time SRAM LEF gives the macro inputs
# a gate area, so nets into the banks are held to the rule too.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
set start [clock seconds]
repair_antennas $antenna_diode -jumper_only -iterations 1 -allow_congestion
puts "repair_antennas took [expr {[clock seconds] - $start}] s"

# Diodes on the nets that the jumpers left over the rule, so that the
# detailed route takes them in its one pass: each repair after it costs an
# incremental route of the whole die, which on a route with thousands of
# markers left did not come back (runs/route_seeded.rst, trials a1, a2).
# The kit's repair puts each diode beside its pin without the padding of
# its neighbours, so the cells are legalized after it and the moved nets
# routed again (trial d1 left 46 padding misses without that; trial d2
# put 403 diodes on 315 nets and moved no cell more than 12.8 um).
set start [clock seconds]
estimate_parasitics -global_routing
repair_antennas $antenna_diode -diode_only -iterations 1 -allow_congestion
global_route -start_incremental
placement_padding
detailed_placement
global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion_diodes.rpt
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
}
puts "$diodes diodes on the global routes, with legalization and incremental route, in [expr {[clock seconds] - $start}] s"

# Hold again on the new routes, with the test controls free, and the hold
# buffers routed incrementally: on route14's database the route from
# scratch left hold at fast at -0.052 ns, against +0.029 on the stage's
# incremental routes.
estimate_parasitics -global_routing
set worst_hold [tcl::mathfunc::min {*}[lmap corner $timing_corners { sta::worst_slack -min -scene $corner }]]
if {$worst_hold < $hold_margin} {
  set start [clock seconds]
  unset_case_analysis [get_ports $test_controls]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $test_controls]
  global_route -start_incremental
  placement_padding
  detailed_placement
  global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $report_dir/5_1_congestion_hold.rpt
  puts "hold repair on the last routes and incremental route took [expr {[clock seconds] - $start}] s"
}

# Timing on global routes, functional mode
estimate_parasitics -global_routing
set report $report_dir/5_1_grt_timing.rpt
timing_report $report
puts [exec head -n [llength $timing_corners] $report]

# Legal placement and supplies of the repaired and new cells
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }
global_connect

write_db $build_dir/5_1_grt.odb
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
