# Pins of fhb from the pin order, each group over its channel's mouth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth 1.0

set placed {}
set file [open $pin_order]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set layers [regexp -all -inline {\mmet\d\M} $line]
  lassign $line edge channel
  set ports {}
  foreach word [lrange $line [expr {2 + [llength $layers]}] end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$bus\[$bit\]" }
    } else {
      lappend ports $word
    }
  }

  if {![dict exists $channel_span $channel]} { error "unknown channel $channel in the pin order" }
  lassign [dict get $channel_span $channel] low high
  set pitch [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    incr index
    set layer [lindex $layers [expr {($index - 1) % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$low + ($index - 0.5) * $pitch}]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set along [expr {($origin + round(($along * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]]; set size [list $width $pin_depth] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      default { error "unknown edge $edge in the pin order" }
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "pin order names $port, which is no port of $design"
    }
    if {[dict exists $placed $port]} { error "pin order names $port twice" }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $port $edge
  }
}
close $file

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} { error "port [$bterm getName] is missing from the pin order" }
}
