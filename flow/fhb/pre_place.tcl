# Blockages of fhb for global placement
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
