# Scan chain trace of the placed database and netlist for the shift simulation

set odb $::env(SCAN_CHECK_DB)
set out_dir $::env(SCAN_CHECK_DIR)
set chains 9

if {![file exists $odb]} {
  puts "SCAN-CHECK FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Scan inputs reached from a net, through repair buffers
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend sinks [list $inst $net] }
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Walk each chain from scan_in to scan_out
set plusargs {}
set cuts {}
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "SCAN-CHECK FAIL scan_in\[$chain\] missing or unconnected"
    incr failed
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  set clock_nets {}
  set flops {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1} {
      puts "SCAN-CHECK FAIL chain $chain forks at net [$net getName] into [llength $sinks] scan inputs"
      incr failed
      break
    }
    lassign [lindex $sinks 0] flop scan_net
    if {[dict exists $seen [$flop getName]]} {
      puts "SCAN-CHECK FAIL chain $chain loops at [$flop getName]"
      incr failed
      break
    }
    dict set seen [$flop getName] 1
    lappend flops [list $flop $scan_net]
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "SCAN-CHECK FAIL chain $chain stops at [$flop getName], Q unconnected"
      incr failed
      break
    }
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    puts "SCAN-CHECK FAIL chain $chain ends at net [$net getName], not at scan_out\[$chain\]"
    incr failed
  }
  puts "chain $chain: $length flops traced"
  lappend plusargs "+length$chain=$length"

  # A plain-named scan net from halfway along, for the broken-netlist
  # test, wrapping round to the chain's start: with the wire-length
  # buffers of commit 86ae490 the second half of chain 1 had none. A net
  # that joins only the two flops comes first; on the placement of run
  # crossings4 chain 1 had none at all, so a plain-named net with other
  # loads serves next, since the test ties only the one scan input low.
  set cut {}
  foreach only_two {1 0} {
    for {set step 0} {$step < $length && $cut eq {}} {incr step} {
      set index [expr {($length / 2 + $step) % $length}]
      lassign [lindex $flops $index] flop scan_net
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$scan_net getName]]} continue
      if {$only_two && [llength [$scan_net getITerms]] != 2} continue
      set cut "$chain [$flop getName] [$scan_net getName]"
    }
    if {$cut ne {}} break
  }
  if {$cut ne {}} { lappend cuts $cut }
}

# Every scan flop on some chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained [tcl::mathop::+ {*}[lmap argument $plusargs {lindex [split $argument =] 1}]]
if {$chained != $scan_flops} {
  puts "SCAN-CHECK FAIL $chained flops on chains, $scan_flops scan flops in the block"
  incr failed
}

if {$failed} { exit 1 }

set channel [open $out_dir/scan_lengths.txt w]
puts $channel [join $plusargs " "]
close $channel
set channel [open $out_dir/scan_cuts.txt w]
puts $channel [join $cuts "\n"]
close $channel

# Icarus refuses a net named like an instance in the same module, which the
# flow's address buffers produce, so such nets are renamed in the copy only.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
write_verilog $out_dir/fhb_scan.v
exit 0
