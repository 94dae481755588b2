# Incremental detailed routing after repairs on a routed database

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
