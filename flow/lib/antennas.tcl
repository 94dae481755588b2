# Antenna stage: antennas on the detailed routes, and the routing summary
source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] guides.tcl]
read_db $build_dir/5_2_route_before_antennas.odb
set block [ord::get_db_block]
set failures {}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
placement_padding

# Repair on the detailed routes: one diode beside each pin over the rule,
# with every other cell left in place (insert_diodes, flow/lib/reroute.tcl),
# then incremental detailed routing of those nets. The kit's repair
# legalizes its diodes by moving neighbours and puts several at a pin: on
# the 7476c12 run its three passes put 3,504, 1,925 and 450 diodes in, and
# the router's first pass after them counted some 44,000 markers
# (runs/route_seeded.rst). Global routing's own repair, with a ratio margin
# of 30 on estimated layers, put 12,777 diodes on the clean run
# (runs/routing.rst), and the worst slews at the slow corner sat on them.
set drc_report $report_dir/5_route_drc.rpt
set antenna_report $report_dir/5_route_antennas.rpt

# Routing after a repair touches only the changed nets, but each call of
# the router walks the whole die for as many iterations as it is given
# while violations remain. Left at the main route's count, each round on
# a database with markers left would take a whole route's time.
set incremental_route_iterations 4
set antenna_violations [check_antennas -report_file $antenna_report]
set route_left [route_markers $drc_report]
set rounds $antenna_rounds
if {$route_left > $incremental_route_marker_limit && $antenna_violations > 0} {
  puts "WARNING: no antenna repair: the route left $route_left markers, more than $incremental_route_marker_limit"
  set rounds 0
}
# A later round runs only if the last one's incremental route came back to
# no more markers than the stage started from. A later round can only serve
# the pins that have no diode yet, and each round's route starts again from
# the router's first iteration: on run route14 the first round put 219
# diodes on 208 nets and took the route from 205 markers to 284; the second
# found 19 nets over the rule, could give 5 pins on 4 of them a diode, and
# its route went to 551 markers, over the ECO stage's limit, for 4 nets
# (runs/crossings.rst).
#
# On run lastantennas the one round (211 diodes on 198 nets) took the route
# from 347 markers to 1,019, and nine router passes in place of five still
# left 929 (runs/global_route_timing.rst, trial ant8). A round that is
# undone leaves the database, the marker and antenna reports and the
# summary as the last kept state had them.
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  return $unrouted
}
proc diode_count {} {
  llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $::antenna_diode]
}
set route_start $route_left
# A round is kept only if its route ends with no more markers than the
# stage started from: a short or spacing marker on the route is a defect of
# the layout, where a net over the antenna rule is a risk to the gates that
# it drives, so no round trades the one for the other. On trial antB's
# route (6 markers, 126 nets over the rule) the round with box guides took
# the nets to 16 and the route to 278 markers, 268 of them on the diodes'
# own nets (trial antB2, runs/global_route_timing.rst); the limit of the
# ECO stage would have kept it.
set route_limit $route_start
set kept_db $build_dir/5_2_route_before_antennas.odb
set kept_drc_report $report_dir/5_2_antennas_kept_drc.rpt
set kept_antenna_report $report_dir/5_2_antennas_kept.rpt
file copy -force $drc_report $kept_drc_report
file copy -force $antenna_report $kept_antenna_report
set kept [list $antenna_violations [diode_count] [unrouted_nets]]
set undone 0
for {set round 1} {$round <= $rounds && $antenna_violations > 0} {incr round} {
  if {$round > 1} {
    set route_now [route_markers $drc_report]
    if {$route_now > $route_start} {
      puts "no antenna round $round: the last round's route left $route_now markers, more than the $route_start that the stage started from"
      break
    }
  }
  puts "antenna round $round: $antenna_violations nets"
  set start [clock seconds]
  if {[insert_guided_diodes $antenna_report $antenna_violations $antenna_diode] == 0} break
  set drc_report $report_dir/5_2_antennas_drc.rpt
  incremental_route $drc_report $incremental_route_iterations
  puts "antenna round $round took [expr {[clock seconds] - $start}] s"
  set antenna_violations [check_antennas -report_file $antenna_report]
  set route_now [route_markers $drc_report]
  if {$route_now > $route_limit} {
    puts "antenna round $round undone: its route left $route_now markers, more than $route_limit, with $antenna_violations nets over the rule"
    set undone 1
    break
  }
  set kept_db $build_dir/5_2_antennas_round$round.odb
  write_db $kept_db
  file copy -force $drc_report $kept_drc_report
  file copy -force $antenna_report $kept_antenna_report
  set kept [list $antenna_violations [diode_count] [unrouted_nets]]
}
if {$undone} {
  file copy -force $kept_db $build_dir/5_route.odb
  # The copy keeps its source's date, which make would read as older than
  # this stage's stamp
  file mtime $build_dir/5_route.odb [clock seconds]
  file copy -force $kept_drc_report $report_dir/5_2_antennas_drc.rpt
  file copy -force $kept_antenna_report $antenna_report
  set drc_report $report_dir/5_2_antennas_drc.rpt
  lassign $kept antenna_violations diodes unrouted
} else {
  write_db $build_dir/5_route.odb
  set diodes [diode_count]
  set unrouted [unrouted_nets]
}

# Routing summary, from the last kept route's markers
set markers [route_markers $drc_report]
set report [open $report_dir/5_route_summary.rpt w]
puts $report "global route overflow [route_overflow $report_dir/5_1_global_route.rpt]"
puts $report "detailed route violations $markers"
puts $report "antenna violations $antenna_violations"
puts $report "antenna diodes $diodes"
puts $report "unrouted nets [llength $unrouted]"
if {$undone} { puts $report "antenna round $round undone" }
close $report
puts [exec cat $report_dir/5_route_summary.rpt]

# Violations that the router leaves are not a failure of this stage: the
# database goes on to fill and the GDS, sign-off's routing, antenna and drc
# checks judge them, and the summary states them. Unrouted nets stop here.
if {$markers > 0} { puts "WARNING: $markers detailed route violations, see $drc_report" }
if {$antenna_violations > 0} { puts "WARNING: $antenna_violations antenna violations" }
if {[llength $unrouted]} { lappend failures "unrouted nets: [lrange $unrouted 0 9]" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
