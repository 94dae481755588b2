# Antenna stage: antennas on the detailed routes, and the routing summary
#
# Antennas are repaired in the global routing stage, before detailed
# routing (flow/lib/global_route.tcl). A repair after detailed routing
# reroutes the changed nets globally, and on route_grown_drt3, whose global
# routes overflowed, the detailed router then refused the new guides:
# "[ERROR DRT-0352] Input route guides are congested" (runs/routing.rst).
# This stage reports what is left and hands the routed database on
# unchanged, and sign-off's antenna check judges it.
source $::env(BLOCK_SETUP)
read_db $build_dir/5_2_route_before_antennas.odb
set block [ord::get_db_block]
set failures {}

set antenna_violations [check_antennas -report_file $report_dir/5_route_antennas.rpt]
write_db $build_dir/5_route.odb

# Total overflow from the last congestion table in the global router's report
proc overflow {report} {
  set file [open $report]
  set total {}
  foreach line [split [read $file] \n] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> total
  }
  close $file
  if {$total eq {}} { error "no congestion table in $report" }
  return $total
}

# Routing summary
set drc_report $report_dir/5_route_drc.rpt
set markers 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match {*violation type:*} $line]} { incr markers }
}
close $file
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open $report_dir/5_route_summary.rpt w]
puts $report "global route overflow [overflow $report_dir/5_1_global_route.rpt]"
puts $report "detailed route violations $markers"
puts $report "antenna violations $antenna_violations"
puts $report "unrouted nets [llength $unrouted]"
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
