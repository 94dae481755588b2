# Extraction stage: parasitics of the routed database at each corner, in a
# session of its own, since extraction drops the detailed router's patches
# from the database that it runs on. The ECO stage reads them.
source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(EXTRACT_DB)
set messages [read_corners]
if {$messages ne ""} {
  puts $messages
  puts "FAIL: warnings while reading $func_sdc"
  exit 1
}
set start [clock seconds]
extract_corners $::env(EXTRACT_PREFIX)
puts "extraction took [expr {[clock seconds] - $start}] s"
timing_report $report_dir/5_2_extract_timing.rpt
puts [slack_lines]
