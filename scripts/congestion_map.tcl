# Cell density and global-routing overflow in square bins, as character
# maps and figures, for judging a placement before detailed routing.
#
#   MAP_DB          database to read (placed or later)
#   MAP_CONGESTION  global router's congestion report (optional)
#   MAP_BIN         bin side in um (default 40)
#   MAP_OUT         text file to write
#
# Density is standard-cell and tap area over a bin's free area, the bin
# less the banks and their halos; bins with under a quarter free are drawn
# as '#'. A digit is the density's tenth (0 to 9), '+' is 1.0 or more and
# '.' an empty bin. Overflow counts each gcell of the report once, in the
# bin of its centre, split by whether that centre lies inside a bank.
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(MAP_BIN)] ? $::env(MAP_BIN) : 40.0}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / ($bin * $dbu)))}]
set rows [expr {int(ceil([$die dy] / ($bin * $dbu)))}]
set side [expr {$bin * $dbu}]

proc bin_overlap {x0 y0 x1 y1 proc_body} {
  # Calls proc_body with column, row and overlap area (dbu2) of each bin
  # that the box covers.
  global side columns rows
  for {set column [expr {max(0, int($x0 / $side))}]} {$column <= min($columns - 1, int(($x1 - 1) / $side))} {incr column} {
    set left [expr {max($x0, $column * $side)}]
    set right [expr {min($x1, ($column + 1) * $side)}]
    if {$right <= $left} continue
    for {set row [expr {max(0, int($y0 / $side))}]} {$row <= min($rows - 1, int(($y1 - 1) / $side))} {incr row} {
      set bottom [expr {max($y0, $row * $side)}]
      set top [expr {min($y1, ($row + 1) * $side)}]
      if {$top <= $bottom} continue
      uplevel 1 [list set _column $column]
      uplevel 1 [list set _row $row]
      uplevel 1 [list set _area [expr {double($right - $left) * ($top - $bottom)}]]
      uplevel 1 $proc_body
    }
  }
}

array set cells {}
array set blocked {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo {0 0 0 0}
    if {[$inst getHalo] ne "NULL"} {
      set halo [lmap edge {xMin yMin xMax yMax} {[$inst getHalo] $edge}]
    }
    lassign $halo hl hb hr ht
    bin_overlap [expr {[$box xMin] - $hl}] [expr {[$box yMin] - $hb}] [expr {[$box xMax] + $hr}] [expr {[$box yMax] + $ht}] {
      set key $_column,$_row
      set blocked($key) [expr {([info exists blocked($key)] ? $blocked($key) : 0) + $_area}]
    }
    continue
  }
  if {[$master isFiller] || [string match *decap* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  bin_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] {
    set key $_column,$_row
    set cells($key) [expr {([info exists cells($key)] ? $cells($key) : 0) + $_area}]
  }
}

set out [open $::env(MAP_OUT) w]
puts $out "Written by scripts/congestion_map.tcl from $::env(MAP_DB), bins of $bin um, $columns x $rows, north up"
set densities {}
set density_map {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set free [expr {$side * $side - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    if {$free < 0.25 * $side * $side} {
      append line "#"
      continue
    }
    set density [expr {([info exists cells($key)] ? $cells($key) : 0) / $free}]
    lappend densities $density
    if {$density == 0} {
      append line "."
    } elseif {$density >= 1.0} {
      append line "+"
    } else {
      append line [expr {int($density * 10)}]
    }
  }
  lappend density_map $line
}
set sorted [lsort -real $densities]
set count [llength $sorted]
if {$count == 0} { error "no bin with free area" }
set sum 0.0
foreach density $sorted { set sum [expr {$sum + $density}] }
set over70 0
set over80 0
foreach density $sorted {
  if {$density > 0.7} { incr over70 }
  if {$density > 0.8} { incr over80 }
}
puts $out [format "density: bins %d, mean %.2f, p90 %.2f, max %.2f, bins > 0.7 %d, bins > 0.8 %d" \
  $count [expr {$sum / $count}] [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end] $over70 $over80]
puts $out "density map (tenths; # bank, . empty, + 1.0 or more)"
foreach line $density_map { puts $out $line }

if {[info exists ::env(MAP_CONGESTION)] && $::env(MAP_CONGESTION) ne ""} {
  set file [open $::env(MAP_CONGESTION)]
  set text [read $file]
  close $file
  array set overflow {}
  set inside 0
  set outside 0
  set entries 0
  set pending {}
  foreach line [split $text \n] {
    if {[regexp {overflow:\s*(-?\d+)} $line -> value]} { set pending $value }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$pending eq {}} { error "congestion entry without an overflow before: $line" }
      incr entries
      set x [expr {($x0 + $x1) / 2.0 * $dbu}]
      set y [expr {($y0 + $y1) / 2.0 * $dbu}]
      set in 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set in 1 }
      }
      if {$in} { incr inside $pending } else { incr outside $pending }
      set key [expr {int($x / $side)}],[expr {int($y / $side)}]
      set overflow($key) [expr {([info exists overflow($key)] ? $overflow($key) : 0) + $pending}]
      set pending {}
    }
  }
  if {$entries == 0 && [string length [string trim $text]] > 0} { error "no entry read from $::env(MAP_CONGESTION)" }
  puts $out [format "overflow: gcells %d, total %d, inside banks %d, outside %d" $entries [expr {$inside + $outside}] $inside $outside]
  puts $out "overflow map (sum per bin: . none, 1 to 9, A 10 to 99, B 100 or more; # bank)"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      set value [expr {[info exists overflow($key)] ? $overflow($key) : 0}]
      set free [expr {$side * $side - ([info exists blocked($key)] ? $blocked($key) : 0)}]
      if {$value == 0} {
        append line [expr {$free < 0.25 * $side * $side ? "#" : "."}]
      } elseif {$value < 10} {
        append line $value
      } elseif {$value < 100} {
        append line A
      } else {
        append line B
      }
    }
    puts $out $line
  }
}
close $out
puts "wrote $::env(MAP_OUT)"
