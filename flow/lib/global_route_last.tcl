# Global routing stage, second part: a route from scratch of the repaired
# database, hold and antennas on it, a second route from scratch with the
# diodes, which the detailed route follows, jumpers on that, and the
# timing report. It runs in a session of its own: in the session of the
# repairs, the estimates after a second route from scratch and an
# incremental route stopped with EST-0104 (inconsistent parasitics state).
#
# An incremental route routes only the nets that changed, around the
# routes of all others, and in the horizontal channels, where the bank
# buses take the tracks, it took single nets far round: on trial rccal the
# diodes' incremental route ran lane 1's _3146_ net (multiplier 4) north
# over 250 um and back, 0.118 pF, and setup at ss read -4.818 ns; routed
# again from scratch, the same database read -0.792 ns, and route14's
# -0.157 against -0.463 (runs/global_route_timing.rst). The antenna repair
# follows on the new routes: on run lastroute it came before them, and the
# jumpers and diodes made for the first route left 260 nets over the rule
# on the new one, 349 after the detailed route, whose antenna round then
# took the route from 345 to 4,809 markers. The diodes go in with the
# block's ratio margin (antenna_ratio_margin), and the jumpers are made
# again on the last route.
source $::env(BLOCK_SETUP)
source $block_dir/clock.tcl
source [file join [file dirname [info script]] reroute.tcl]
read_db $build_dir/5_1_grt_repair.odb
set block [ord::get_db_block]
set failures {}

source [file join [file dirname [info script]] corners.tcl]
set messages [repair_session]
if {$messages ne ""} {
  puts $messages
  lappend failures "warnings while reading $func_sdc"
}

# Diodes by the kit's repair on the global routes in memory, every placed
# cell fixed while the repair and the legalization after it place them,
# and those carried farther than antenna_diode_reach from every input pin
# of their net taken out again. LABEL names the pass in the log. Returns
# the number of placed cells that moved, which must be none.
proc place_diodes {label incremental} {
  global antenna_diode antenna_ratio_margin antenna_diode_reach
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set placed $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus FIRM
  }
  repair_antennas $antenna_diode -diode_only -iterations 1 -allow_congestion -ratio_margin $antenna_ratio_margin
  set made {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode && ![dict exists $placed $inst]} {
      dict set made $inst [$inst getLocation]
    }
  }
  if {$incremental} { global_route -start_incremental }
  placement_padding
  detailed_placement
  dict for {inst state} $placed { $inst setPlacementStatus [lindex $state 0] }
  # A diode that the repair could place no nearer than antenna_diode_reach
  # to any input pin of its net is taken out again: with every other cell
  # fixed, the repair puts a diode in the nearest free site, and its own
  # wire runs that far on any layer, so it serves the pin little and adds
  # load and routing. With the ratio margin, on firmroute's global routes,
  # 294 of the repair's 1,375 diodes stood more than 20 um from every input
  # pin of their net and 84 more than 50 um (trial antmargin,
  # runs/global_route_timing.rst).
  set dbu [$block getDbUnitsPerMicron]
  set far 0
  dict for {inst location} $made {
    set diode_pin [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { set diode_pin $iterm } }
    set net [$diode_pin getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
        set pin [$iterm getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        set nearest [expr {min($nearest, $distance)}]
      }
    }
    if {$nearest > $antenna_diode_reach * $dbu} {
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
      odb::dbInst_destroy $inst
      incr far
    }
  }
  if {$incremental} {
    global_route -end_incremental -congestion_iterations $::global_route_iterations -allow_congestion \
      -congestion_report_file $::report_dir/5_1_congestion_diodes.rpt
  }
  puts "$label: [expr {[dict size $made] - $far}] diodes kept, $far taken out again, over $antenna_diode_reach um from every input pin of their net"
  set moved 0
  dict for {inst state} $placed {
    if {[$inst getLocation] ne [lindex $state 1]} { incr moved }
  }
  return $moved
}

proc diode_count {} {
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} { incr diodes }
  }
  return $diodes
}

# The route from scratch; its overflow goes into a report of its own, with
# the first route's. Detailed routing should start only from none, and the
# routing summary carries it on.
set congestion_report $report_dir/5_1_congestion.rpt
set start [clock seconds]
set overflow [global_route_all $report_dir/5_1_global_route_scratch.rpt $report_dir/5_1_congestion_scratch.rpt]
set first_overflow [route_overflow $report_dir/5_1_global_route_first.rpt]
puts "global route from scratch (overflow $overflow, first $first_overflow) took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
puts "on the route from scratch\n[slack_lines]"

# Hold again on the new routes, with the test controls free, and the hold
# buffers routed incrementally: on route14's database the route from
# scratch left hold at fast at -0.052 ns, against +0.029 on the stage's
# incremental routes. It comes before the antenna repair: a repair after
# the diodes' incremental route stopped with EST-0104 (inconsistent
# parasitics state), even with the parasitics estimated again.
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
# Every cell already placed is fixed while the repair and the legalization
# after it place the diodes, so that only the antenna nets change. Left
# free, the repair's own legalization moved 1,208
# cells on run lastantennas' database, and the incremental route of their
# nets took setup at ss from -0.229 to -0.770 ns; with the cells fixed the
# same 472 diodes went in, no cell moved, and setup read -0.233 ns
# (runs/global_route_timing.rst, trial firmdiodes). The legalization
# after the repair keeps the padding of every cell (trial d1 left 46
# padding misses without one).
set start [clock seconds]
estimate_parasitics -global_routing
set moved [place_diodes "route from scratch" 0]
if {$moved} { lappend failures "$moved placed cells moved while the diodes went in" }
puts "[diode_count] diodes on the global routes, with legalization, in [expr {[clock seconds] - $start}] s"

# The route that the detailed router follows: from scratch again, with the
# diodes, and jumpers on it. Routed incrementally, the antenna nets took
# detours through the horizontal channels: with the ratio margin on
# firmroute's global routes, the 1,073 diodes' incremental route ran lane
# 1's multiplier 3 net _0019_ (200 um between its pins) to 0.180 pF, and
# setup at ss read -0.539 ns against -0.233 (trial antmargin,
# runs/global_route_timing.rst). A jumper lives in the global route, so
# those made on the first route go with it and are made again here.
set start [clock seconds]
set overflow [global_route_all $report_dir/5_1_global_route.rpt $congestion_report]
set file [open $report_dir/5_1_overflow.rpt w]
puts $file "global route overflow $overflow"
puts $file "first global route overflow $first_overflow"
close $file
if {$overflow > 0} {
  puts "WARNING: global route overflow $overflow, see $congestion_report"
}
repair_antennas $antenna_diode -jumper_only -iterations 1 -allow_congestion
puts "global route from scratch with the diodes (overflow $overflow) and jumpers took [expr {[clock seconds] - $start}] s"

# Diodes again, on the nets that this route's jumpers left over the rule,
# and the diodes' nets routed incrementally, the rest of the route kept.
# The first diodes served the first route's nets, but the route from
# scratch and its jumpers leave others over the rule: on repeaters'
# repaired database (trial antgr) the first route's jumpers left 319 nets
# over the rule and this route's 174, only 9 of them the same, and of the
# 262 nets over the rule after the detailed route (trial m0) 146 were
# among this route's 174 and 9 among the first's 319. The second diodes
# took this route's 174 to 11 (trial antB, runs/global_route_timing.rst).
set start [clock seconds]
puts "nets over the rule before the second diodes: [check_antennas]"
estimate_parasitics -global_routing
set moved [place_diodes "last route" 1]
if {$moved} { lappend failures "$moved placed cells moved while the second diodes went in" }
puts "[diode_count] diodes after the second pass; nets over the rule [check_antennas -report_file $report_dir/5_1_antennas.rpt], in [expr {[clock seconds] - $start}] s"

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
