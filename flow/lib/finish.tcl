# Final stage: fill, final database and DEF, then timing on extracted parasitics
source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] corners.tcl]
read_db [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "$build_dir/5_route.odb"}]
set block [ord::get_db_block]
set failures {}

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }

# A net and a cell of one name cannot both stand in a flat Verilog netlist,
# which sign-off writes from this database: a net that shares its name
# with a cell takes the suffix _net (the floorplan's address buffers drove
# nets of their own names until the floorplan stage named them so itself)
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      lappend failures "net $name shares its name with a cell and cannot be renamed"
    }
    incr renamed
  }
}
puts "renamed $renamed nets that shared a name with a cell"

# The database and DEF are written before extraction, which drops the
# detailed router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Timing views at each corner,
# and the parasitics of each corner
set messages [read_corners]
if {$messages ne ""} {
  puts $messages
  lappend failures "warnings while reading $func_sdc"
}
set start [clock seconds]
extract_corners $build_dir/final
puts "extraction took [expr {[clock seconds] - $start}] s"

# Timing at each corner, functional mode
set report $report_dir/6_final_timing.rpt
timing_report $report
puts [exec head -n [llength $timing_corners] $report]

# addr0 slew at the slow corner against the macro's own limit, which the
# run-time timing view leaves out, so we read it from the kit's Liberty
set file [open $sram_lib]
set liberty [read $file]
close $file
if {![regexp {bus\s*\(\s*addr0\s*\)[^\}]*?max_transition\s*:\s*([0-9.]+)} $liberty -> limit]} {
  error "no max_transition on addr0 in $sram_lib"
}
set scene [sta::find_scene slow]
set report [open $report_dir/6_final_addr0_slew.rpt w]
puts $report [format "%-40s %8s %8s %s" pin slew_ns limit_ns driver]
set worst 0.0
set over 0
set pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name =~ addr0*"]
foreach name [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  puts $report [format "%-40s %8.4f %8.4f %s" [get_full_name $pin] $slew $limit $driver]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} { incr over }
}
puts $report [format "worst addr0 slew %.4f ns at the slow corner, %d pins over %.3f ns" $worst $over $limit]
close $report

# Antennas on the final layout
# Violations go on to the GDS, where sign-off's antenna check judges them.
set antenna_violations [check_antennas -report_file $report_dir/6_final_antennas.rpt]
if {$antenna_violations > 0} { puts "WARNING: $antenna_violations antenna violations, see $report_dir/6_final_antennas.rpt" }

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
