# Timing corners and extraction, shared by the stages after routing.
# Sourced after the block's setup.tcl, whose slow_lib, sram_lib, build_dir
# and func_sdc it reads.

# Slow, typical and fast cell Liberty; the SRAM's run-time timing view
# (typical only, without its 0.04 ns max_transition) at each, derated by the
# SDC. Returns the SDC reader's messages, which a stage treats as a failure.
# The typical corner is sign-off's third: on run route14, whose repairs saw
# only the slow and fast corners, hold at typical was the one hold miss
# (-0.032 ns into bank 7's addr0[1], +0.002 at fast).
set timing_corners {slow typical fast}
proc read_corners {} {
  global slow_lib sram_lib build_dir func_sdc
  set lib_dir [file dirname $slow_lib]
  set sram_timing_lib $build_dir/kit/[file tail $sram_lib]
  define_corners {*}$::timing_corners
  read_liberty -corner slow $slow_lib
  read_liberty -corner typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach corner $::timing_corners { read_liberty -corner $corner $sram_timing_lib }
  set ::clock_tree_built 1
  tee -variable messages -quiet [list read_sdc $func_sdc]
  return [string trim $messages]
}

# A repair session of a stage after the tree: the timing views, the cells
# that repair may not use, the kit's layer resistance and capacitance, the
# routing layers and the placement padding. Returns the SDC reader's
# messages, which a stage treats as a failure.
proc repair_session {} {
  global dont_use_cells platform_dir signal_layers clock_layers
  set messages [read_corners]
  set_dont_use $dont_use_cells
  corner_wire_rc $::timing_corners $::timing_corners
  set_routing_layers -signal $signal_layers -clock $clock_layers
  placement_padding
  return $messages
}

# The kit's layer and via resistance and capacitance (its setRC.tcl) at
# each corner of CORNERS, scaled by the block's wire_rc_scale for the scale
# named SCALES (one to one). A corner named {} is the default one of a
# session without corners. The estimates of placement, repair and global
# routing read these; sign-off reads extractions. A line of the kit's file
# that is not read here stops the stage.
proc corner_wire_rc {corners scales} {
  global platform_dir wire_rc_scale
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners scale $scales {
    lassign [dict get $wire_rc_scale $scale] r_scale c_scale
    set option [expr {$corner eq {} ? {} : [list -corner $corner]}]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq {} || [string index $line 0] eq "#"} continue
      if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)$} $line -> layer c r]} {
        set_layer_rc {*}$option -layer $layer -capacitance [expr {$c * $c_scale}] -resistance [expr {$r * $r_scale}]
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via r]} {
        set_layer_rc {*}$option -via $via -resistance [expr {$r * $r_scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -layer (\S+)$} $line -> kind layer]} {
        set_wire_rc {*}$option $kind -layer $layer
      } else {
        error "corner_wire_rc: unread line in $platform_dir/setRC.tcl: $line"
      }
    }
  }
}

# Parasitics of each corner from the kit's maximum, nominal and minimum
# extraction rules, written as PREFIX_CORNER.spef and read back. The technology LEF
# gives the cuts no resistance, so each takes the kit's own value in ohms,
# from its Magic extraction rules.
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  define_process_corner -ext_model_index 0 X
  foreach {corner bound} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules.$bound.calibre
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $::timing_corners { read_spef -corner $corner ${prefix}_$corner.spef }
}

# Worst and total slack per corner, one line each, in functional mode
proc slack_lines {} {
  set lines {}
  foreach corner $::timing_corners {
    lappend lines [format "%-7s setup wns %8.3f tns %9.3f   hold wns %8.3f tns %9.3f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  return [join $lines \n]
}

# Slack summary, five paths per group at each corner and the electrical
# violators, into one report
proc timing_report {report} {
  set file [open $report w]
  puts $file [slack_lines]
  close $file
  tee -file $report -append -quiet {report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
  tee -file $report -append -quiet {report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
  tee -file $report -append -quiet {report_checks -scenes typical -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
