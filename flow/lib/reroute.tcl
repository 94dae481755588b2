# Incremental detailed routing after repairs on a routed database

# Most router markers that a route may have left for a repair on it to be
# routed again. Each call of the router starts again from its first
# iteration's schedule, and on routes that still hold thousands of
# markers in congested regions a repair sent it back to tens of thousands:
# on the 7476c12 route (2,260 markers) one diode at each of 1,019 pins gave
# 25,522 markers after one iteration with the nets' wires kept (trial a2)
# and 45,695 at 60% of it with them destroyed (trial a1), and the ECO's 503
# cells gave 41,428, still 18,989 after four iterations (trial z1,
# runs/route_seeded.rst). The main route takes eight iterations to come
# down from there. Above this count the antenna and ECO stages repair
# nothing, say so, and hand the route on unchanged. The count itself is a
# bound set here, not a measurement: every route measured so far held
# 1,279 markers or more. On the one with 1,279 (run crossings4), the ECO
# without wire-length buffers changed 143 cells and 405 nets, and five
# iterations brought the route back to 1,292 markers, but the rerouted
# nets took such detours through the congested slot that setup at ss fell
# from -2.065 to -11.173 ns (runs/crossings.rst, trial eco_nowl).
set incremental_route_marker_limit 500

# Total overflow from the last congestion table in a global router's report
proc route_overflow {report} {
  set file [open $report]
  set total {}
  foreach line [split [read $file] \n] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> total
  }
  close $file
  if {$total eq {}} { error "no congestion table in $report" }
  return $total
}

# A global route of the whole database with the block's layer
# adjustments, its log into ROUTE_REPORT and its congestion into
# CONGESTION_REPORT. Returns its overflow.
proc global_route_all {route_report congestion_report} {
  global global_route_adjustments global_route_iterations
  dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $congestion_report
  pin_access
  tee -file $route_report -quiet [list global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $congestion_report -verbose]
  return [route_overflow $route_report]
}

# Router markers in a marker report
proc route_markers {report} {
  if {![file readable $report]} { error "no marker report $report" }
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match {*violation type:*} $line]} { incr markers }
  }
  close $file
  return $markers
}

# The router can stop on a pin that it finds no access to, with the routes
# of its neighbours in place (DRT-1231), even on a net that no repair
# touched: it did so on the 7476c12 run in the ECO stage and after a
# jumper repair (runs/route_seeded.rst). The wires of that pin's net are
# destroyed and the route is run again, up to five times.
proc incremental_route {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set route [list detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1]
    if {![catch {tee -variable output $route} message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "detailed_route: $message"
    }
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 $separator-1]]
    if {$inst eq "NULL"} { error "detailed_route: no instance for $pin" }
    set net [[$inst findITerm [string range $pin $separator+1 end]] getNet]
    puts "no access to $pin: wires of [$net getName] destroyed, routing again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  error "detailed_route: pins without access after five attempts"
}

# Antenna repair on detailed routes that leaves every other cell where it
# stands: one diode beside each pin that check_antennas reports, legalized
# with all other cells locked. The nets keep their wires, and the
# incremental routers join the diodes to them: on the 7476c12 route that
# took 829 nets over the rule to 356 after one iteration (trial a2), with
# fewer new markers than destroying the wires gave (trial a1). The kit's
# repair put several diodes at a pin and legalized by moving neighbours:
# on the 7476c12 run its first pass inserted 3,504 diodes and the router
# restarted from about 44,000 markers (runs/route_seeded.rst). One diode
# lifts a pin's limit from 400 to about 2,770 where the driver is not yet
# joined on the layer, which served 622 of the 1,019 pins over the rule on
# that run; a pin that already has its diode gets no second one, since
# the next diodes add little (the kit's rule grows by about 400 per diode)
# and such a wire needs a buffer. Returns the number of diodes inserted.
proc parse_antenna_report {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set nets {}
  set net {}
  set pin {}
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      dict set nets $net 1
      set pin {}
      continue
    }
    regexp {^\s+Pin:\s+(\S+) \(} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {$net eq {} || $pin eq {}} { error "violation without a net and pin in $report" }
      dict set pins $pin $net
    }
  }
  return [list [dict size $nets] $pins]
}

proc insert_diodes {report violations diode_master} {
  global diode_pins diode_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} { error "no master $diode_master" }
  # Pins that have their diode, from the property that each diode carries,
  # so that a later stage adds none beside them
  if {![info exists diode_pins]} {
    set diode_pins {}
    set diode_count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      incr diode_count
      set property [odb::dbStringProperty_find $inst antenna_pin]
      if {$property ne "NULL"} { dict set diode_pins [$property getValue] 1 }
    }
  }
  lassign [parse_antenna_report $report] nets pins
  if {$nets != $violations} {
    error "$report names $nets nets, check_antennas counted $violations"
  }
  global_route -start_incremental
  set diodes {}
  set touched {}
  dict for {pin_name net_name} $pins {
    if {[dict exists $diode_pins $pin_name]} continue
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $separator-1]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_name on $net_name, not in the database" }
    set iterm [$inst findITerm [string range $pin_name $separator+1 end]]
    if {$iterm eq "NULL"} { error "no pin $pin_name" }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $master antenna_diode_[incr diode_count]]
    while {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master antenna_diode_[incr diode_count]]
    }
    odb::dbStringProperty_create $diode antenna_pin $pin_name
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set diodes [$diode getName] 1
    dict set diode_pins $pin_name 1
    dict set touched $net_name $net
  }
  if {[dict size $diodes] > 0} {
    # Legalize the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
  }
  # Without a bound, the global router's maze passes on the changed nets
  # ran for over 25 minutes on one thread through the congested gcells
  # (trial a1, runs/route_seeded.rst)
  global_route -end_incremental -congestion_iterations $::global_route_iterations -allow_congestion
  puts "[dict size $diodes] diodes on [dict size $touched] nets"
  return [dict size $diodes]
}
