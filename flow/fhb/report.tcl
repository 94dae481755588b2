# Placed checks of the address drivers and read-data registers

# Manhattan distance in um between the centres of two boxes
proc distance {one other} {
  global dbu
  expr {(abs([$one xMin] + [$one xMax] - [$other xMin] - [$other xMax]) \
    + abs([$one yMin] + [$one yMax] - [$other yMin] - [$other yMax])) / 2.0 / $dbu}
}

# addr0 slew at the slow corner against the macro's limit, which OpenSTA
# does not report by pin, so we read it from the Liberty
set file [open $sram_lib]
set liberty [read $file]
close $file
if {![regexp {bus\s*\(\s*addr0\s*\)[^\}]*?max_transition\s*:\s*([0-9.]+)} $liberty -> limit]} {
  error "no max_transition on addr0 in $sram_lib"
}
set report [open $report_dir/3_place_addr0_slew.rpt w]
puts $report [format "%-40s %8s %8s %9s %s" pin slew_ns limit_ns driver_um driver]
set worst 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
  if {![string match {addr0*} [get_property $pin lib_pin_name]]} continue
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  set driver_box [$driver getBBox]
  set distance [distance $box $driver_box]
  puts $report [format "%-40s %8.4f %8.4f %9.1f %s" [get_full_name $pin] $slew $limit $distance [[$driver getInst] getName]]
  set worst [expr {max($worst, $slew)}]
}
puts $report [format "worst addr0 slew %.4f ns" $worst]
close $report

# Read-data registers by their distance from dout0
set report [open $report_dir/3_place_read_data.rpt w]
set farthest 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
  if {![string match {dout0*} [get_property $pin lib_pin_name]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set longest 0.0
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} continue
    set longest [expr {max($longest, [distance $box [[$other getInst] getBBox]])}]
  }
  puts $report [format "%-40s load %7.1f um" [get_full_name $pin] $longest]
  set farthest [expr {max($farthest, $longest)}]
}
puts $report [format "farthest dout0 load %.1f um" $farthest]
close $report
