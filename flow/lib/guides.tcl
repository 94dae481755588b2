# Guides for the detailed router on a routed database, in place of an
# incremental global route. On a routed database the global router reads
# the guides of the whole die as its routes and finds the packed areas
# full: on run repeaters' route the ECO's incremental global route took
# u_align/net6311 from 117 x 90 um of guides to 317 x 269 um, and its wire
# from 282 to 1,182 um (trial ecotest, runs/global_route_timing.rst). A
# rerouted net keeps the guides that it had, with boxes over its pins, and
# a new net gets the box over its pins; the detailed router finds room
# beside the existing wires. Sourced after flow/lib/reroute.tcl.

# How far the box guides reach beyond the pins, in um (about one and a half
# gcells)
set guide_box_margin 10.0

# Routing layers of the block's signal_layers, lowest first
proc signal_guide_layers {} {
  lassign [split $::signal_layers -] bottom top
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      lappend layers $layer
    }
  }
  if {[llength $layers] == 0} { error "no routing layers in $::signal_layers" }
  return $layers
}

# Box of a list of pins (iterms and bterms), as x0 y0 x1 y1 in database units
proc pins_box {terms} {
  set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
  foreach term $terms {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq "inf"} { error "pins_box: no pins" }
  return [list $x0 $y0 $x1 $y1]
}

# Guides over BOX (x0 y0 x1 y1, or none if empty) on every signal layer
# above the lowest, and on every layer over each of TERMS, each widened by
# guide_box_margin and kept inside the die. The lowest layer (met1) is
# the rows' own and the most taken; with the whole box on every layer the
# ECO's rerouted nets on run repeaters' route left 575 met1 shorts of
# 1,331 markers after four router iterations, most on long nets of the
# read crossbar and the lanes (trial eco2, runs/global_route_timing.rst).
proc add_box_guides {net box terms} {
  set block [ord::get_db_block]
  set margin [expr {round($::guide_box_margin * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layers [signal_guide_layers]
  set boxes {}
  if {$box ne {}} { lappend boxes [list $box [lrange $layers 1 end]] }
  foreach term $terms {
    set pin [$term getBBox]
    lappend boxes [list [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] $layers]
  }
  foreach item $boxes {
    lassign $item area on
    lassign $area x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $x0 - $margin)}]; set y0 [expr {max([$die yMin], $y0 - $margin)}]
    set x1 [expr {min([$die xMax], $x1 + $margin)}]; set y1 [expr {min([$die yMax], $y1 + $margin)}]
    foreach layer $on {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
}

# Guides of each net by name, as a dict, to put back after an incremental
# global route
proc nets_guides {names} {
  set block [ord::get_db_block]
  set saved {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [$guide getLayer] [expr {$via eq "NULL" ? [$guide getLayer] : $via}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    dict set saved $name $guides
  }
  return $saved
}
proc set_nets_guides {saved} {
  set block [ord::get_db_block]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via box congested jumper term
      set made [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
  }
}

# Diodes by insert_diodes (flow/lib/reroute.tcl), routed on their nets' own
# guides with a box over each new diode and the pin that it serves, in
# place of the guides of the incremental global route that insert_diodes
# runs. Returns the number of diodes inserted.
proc insert_guided_diodes {report violations diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  lassign [parse_antenna_report $report] nets pins
  set saved [nets_guides [lsort -unique [dict values $pins]]]
  set old {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} { dict set old [$inst getName] 1 }
  }
  set inserted [insert_diodes $report $violations $diode_master]
  set_nets_guides $saved
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [dict exists $old [$inst getName]]} continue
    set pin_name [[odb::dbStringProperty_find $inst antenna_pin] getValue]
    set separator [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 $separator-1]] findITerm [string range $pin_name $separator+1 end]]
    set terms [list $iterm [$inst findITerm DIODE]]
    add_box_guides [$iterm getNet] [pins_box $terms] $terms
  }
  return $inserted
}
