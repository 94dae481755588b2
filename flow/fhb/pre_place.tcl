# Blockages and starting areas of fhb for global placement
#
# The west vertical channel is the pass-through bus's own channel (plan,
# Floorplan: pass-through on met2 and met4 there). Left open, global
# placement filled its bottom segment with alignment logic at 40 to 50%,
# and global routing overflowed there by 383 tracks and spilled over the
# edges of banks 1 and 3 (runs/routing.rst, route_grown_drt3). Beside the
# top and bottom bank rows the channel takes other logic only up to
# pass_channel_density. Its ends, where the pass-through stages go, are
# placed after global placement and are not held.

set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
if {[llength $row_keys] != 3} { error "expected three rows of banks, found [llength $row_keys]" }

foreach key [list [lindex $row_keys 0] [lindex $row_keys end]] side {bottom top} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
  if {[llength $row] != 3} { error "expected three banks in the $side row, found [llength $row]" }
  lassign $row west centre
  set west_box [$west getBBox]
  set centre_box [$centre getBBox]
  set halo [[$west getHalo] xMax]
  set left [expr {[$west_box xMax] + $halo}]
  set right [expr {[$centre_box xMin] - [[$centre getHalo] xMin]}]
  if {$side eq "bottom"} {
    set low [$core yMin]
    set high [expr {[$west_box yMax] + [[$west getHalo] yMax]}]
  } else {
    set low [expr {[$west_box yMin] - [[$west getHalo] yMin]}]
    set high [$core yMax]
  }
  set blockage [odb::dbBlockage_create $block $left $low $right $high]
  $blockage setMaxDensity $pass_channel_density
  lappend placement_blockages $blockage
  puts [format "placement blockage at %g%% in the west channel beside the %s row: (%.2f %.2f) (%.2f %.2f)" \
    $pass_channel_density $side [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Channel crossings. The square where a vertical channel between two bank
# columns meets a horizontal channel between two bank rows is crossed by
# both channels' buses, and the west ones carry the pass-through's 136
# wires as well. Left open, global placement packed the lower west one
# with alignment, ingress and pass-through logic to about 81%, and the
# detailed router left 1,853 of its 2,411 markers there after ten
# iterations (runs/route_light.rst, run route_diodes). Other logic in the
# crossings named in held_crossings is held to crossing_density.
if {[llength $held_crossings]} {
  set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
  lassign [lsort -command $by_x [dict get $rows [lindex $row_keys 0]]] bottom_west bottom_centre bottom_east
  set top_west [lindex [lsort -command $by_x [dict get $rows [lindex $row_keys end]]] 0]
  set middle_west [lindex [lsort -command $by_x [dict get $rows [lindex $row_keys 1]]] 0]
  set gaps [dict create \
    west [list [expr {[[$bottom_west getBBox] xMax] + [[$bottom_west getHalo] xMax]}] \
      [expr {[[$bottom_centre getBBox] xMin] - [[$bottom_centre getHalo] xMin]}]] \
    east [list [expr {[[$bottom_centre getBBox] xMax] + [[$bottom_centre getHalo] xMax]}] \
      [expr {[[$bottom_east getBBox] xMin] - [[$bottom_east getHalo] xMin]}]] \
    lower [list [expr {[[$bottom_west getBBox] yMax] + [[$bottom_west getHalo] yMax]}] \
      [expr {[[$middle_west getBBox] yMin] - [[$middle_west getHalo] yMin]}]] \
    upper [list [expr {[[$middle_west getBBox] yMax] + [[$middle_west getHalo] yMax]}] \
      [expr {[[$top_west getBBox] yMin] - [[$top_west getHalo] yMin]}]]]
  foreach crossing $held_crossings {
    lassign [split $crossing _] column row
    if {![dict exists $gaps $column] || ![dict exists $gaps $row] || $column in {lower upper} || $row in {west east}} {
      error "unknown channel crossing $crossing: write column_row, column west or east, row lower or upper"
    }
    lassign [dict get $gaps $column] left right
    lassign [dict get $gaps $row] low high
    set blockage [odb::dbBlockage_create $block $left $low $right $high]
    $blockage setMaxDensity $crossing_density
    lappend placement_blockages $blockage
    puts [format "placement blockage at %g%% at the %s crossing: (%.2f %.2f) (%.2f %.2f)" \
      $crossing_density $crossing [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# The ends of the horizontal channels, beside the outer columns' middle
# banks, hold the ingress and DUC output registers and the write and read
# buses of the outer banks. Global routing overflowed there, horizontally,
# once the west vertical channel was held (runs/routing.rst), so other
# logic there is held to channel_end_density.
if {$channel_end_density < 100} {
  set middle [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [dict get $rows [lindex $row_keys 1]]]
  if {[llength $middle] != 2} { error "expected two banks in the middle row, found [llength $middle]" }
  set bottom_top [[[lindex [dict get $rows [lindex $row_keys 0]] 0] getBBox] yMax]
  set top_bottom [[[lindex [dict get $rows [lindex $row_keys end]] 0] getBBox] yMin]
  foreach bank $middle {
    set box [$bank getBBox]
    set halo [$bank getHalo]
    foreach {low high} [list [expr {$bottom_top + [$halo yMax]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box yMax] + [$halo yMax]}] [expr {$top_bottom - [$halo yMin]}]] {
      set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
      $blockage setMaxDensity $channel_end_density
      lappend placement_blockages $blockage
      puts [format "placement blockage at %g%% at a channel end: (%.2f %.2f) (%.2f %.2f)" \
        $channel_end_density [expr {[$box xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
    }
  }
}

# The east vertical channel beside the bottom row carries the south edge's
# APB, timing, status and scan ports up to the lower channel. With the
# register file beside those pins, its met2 and met4 ran at 117 to 125% of
# their supply (runs/placement_attempts.rst), so other logic there is held
# to east_channel_density.
if {$east_channel_density < 100} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [dict get $rows [lindex $row_keys 0]]] west centre east
  set left [expr {[[$centre getBBox] xMax] + [[$centre getHalo] xMax]}]
  set right [expr {[[$east getBBox] xMin] - [[$east getHalo] xMin]}]
  set high [expr {[[$east getBBox] yMax] + [[$east getHalo] yMax]}]
  set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $high]
  $blockage setMaxDensity $east_channel_density
  lappend placement_blockages $blockage
  puts [format "placement blockage at %g%% in the east channel beside the bottom row: (%.2f %.2f) (%.2f %.2f)" \
    $east_channel_density [expr {$left / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Interpolator lanes by half
#
# Each lane and the delay lines of its two streams start global placement
# in one half of the centre slot and the channel beside it, lane 0
# (streams 0 and 1) in the upper half and lane 1 in the lower one, on the
# side of their DUC ports. Left to the initial placement, the delay lines
# of streams 2 and 3 straddled the middle of the slot, and with lane 1
# their nets made over a quarter of the demand across it, the narrowest
# cut of the block (runs/floorplan_study.rst). The placer's own regions
# are not used, since its overflow in each region stayed at 6.5.
set middle [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [dict get $rows [lindex $row_keys 1]]]
lassign $middle middle_west middle_east
set slot_right [expr {[[$middle_east getBBox] xMin] - [[$middle_east getHalo] xMin]}]
set slot_left [expr {[[$middle_west getBBox] xMax] + [[$middle_west getHalo] xMax]}]
set split [expr {([[$middle_west getBBox] yMin] + [[$middle_west getBBox] yMax]) / 2}]
set top_bank [lindex [dict get $rows [lindex $row_keys end]] 0]
set bottom_bank [lindex [dict get $rows [lindex $row_keys 0]] 0]
set clearance [expr {round($lane_region_clearance * $dbu)}]
set upper_top [expr {[[$top_bank getBBox] yMin] - [[$top_bank getHalo] yMin] - $clearance}]
set lower_bottom [expr {[[$bottom_bank getBBox] yMax] + [[$bottom_bank getHalo] yMax] + $clearance}]

set lane_members {0 {} 1 {}}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_hbi/g_lane\[(\d)\]\.} $name -> lane]} {
    dict lappend lane_members $lane $inst
  } elseif {[regexp {^u_hbi/g_stream\[(\d)\]\.} $name -> stream]} {
    dict lappend lane_members [expr {$stream / 2}] $inst
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lane_regions {}
foreach lane {0 1} low [list $split $lower_bottom] high [list $upper_top $split] {
  set members [dict get $lane_members $lane]
  if {[llength $members] == 0} { error "no cells of interpolator lane $lane" }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth] + 2 * $place_padding * $site_width) * [$master getHeight]}]
  }
  set width [expr {int(ceil($area / $lane_region_density / ($high - $low) / $site_width)) * $site_width}]
  set left [expr {max($slot_left, $slot_right - $width)}]
  dict set lane_regions $lane [list $left $low $slot_right $high]
  puts [format "lane %d: %d cells, %.0f um2 with padding, starts in (%.2f %.2f) (%.2f %.2f)" \
    $lane [llength $members] [expr {$area / $dbu / $dbu}] [expr {$left / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$slot_right / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Each lane's cells keep their order from the initial placement, scaled
# into the lane's half.
proc seed_placement {} {
  global lane_members lane_regions
  dict for {lane members} $lane_members {
    lassign [dict get $lane_regions $lane] left low right high
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    foreach inst $members x $xs y $ys {
      $inst setLocation [expr {$left + ($x - $x_min) * ($right - $left) / $x_span}] \
        [expr {$low + ($y - $y_min) * ($high - $low) / $y_span}]
    }
  }
}
