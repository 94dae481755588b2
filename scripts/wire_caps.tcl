# Wire capacitance of each signal net at the slow, typical and fast
# corners, one line a net, to compare global-route estimates with the
# routed nets (runs/global_route_timing.rst).
#
#   CAPS_DB    database to read
#   CAPS_MODE  global_route: route the database again as the global-route
#              stage does and estimate on those routes with the kit's layer
#              values, unscaled; extract: extract the routed database with
#              the kit's maximum, nominal and minimum rules
#   CAPS_OUT   file to write: net, then wire capacitance in F at slow (max),
#              typical and fast (min)
#
# It also prints the worst and total slack per corner on those parasitics.
# Run from the checkout with BLOCK_SETUP and BUILD_DIR set, as a stage is.
source $::env(BLOCK_SETUP)
source $block_dir/clock.tcl
source flow/lib/corners.tcl
source flow/lib/reroute.tcl
read_db $::env(CAPS_DB)
set block [ord::get_db_block]
switch $::env(CAPS_MODE) {
  global_route {
    set messages [repair_session]
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    file mkdir [file rootname $::env(CAPS_OUT)]
    global_route_all [file rootname $::env(CAPS_OUT)]/route.rpt [file rootname $::env(CAPS_OUT)]/congestion.rpt
    estimate_parasitics -global_routing
  }
  extract {
    set messages [read_corners]
    extract_corners [file rootname $::env(CAPS_OUT)]
  }
  default { error "CAPS_MODE is global_route or extract, not $::env(CAPS_MODE)" }
}
if {$messages ne ""} { error "warnings while reading $func_sdc: $messages" }
puts [slack_lines]
set out [open $::env(CAPS_OUT) w]
set count 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
  puts $out [format "%s %.6e %.6e %.6e" [get_full_name $net] \
    [$net wire_capacitance slow max] [$net wire_capacitance typical max] [$net wire_capacitance fast min]]
  incr count
}
close $out
if {$count == 0} { error "no signal net in $::env(CAPS_DB)" }
puts "$count nets written to $::env(CAPS_OUT)"
