# chains per clock: one for each lane, two for hclk, ten for core_clk
set chain_clocks {rx0_clk rx1_clk rx2_clk rx3_clk hclk hclk}
lappend chain_clocks {*}[lrepeat 10 core_clk]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates,
# with the number of inversions on the way
proc clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
      if {[string match *INV* $master]} {
        incr inversions
      }
    } else {
      return ""
    }
  }
  return ""
}

# collect the scan flops by clock and edge
set domains [dict create]
set location [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign $root clock inverted
  if {$inverted} {
    error "scan flop [$inst getName] is clocked on the falling edge of $clock, which has no chain"
  }
  dict lappend domains $clock $inst
  lassign [$inst getLocation] x y
  dict set location $inst [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# first stages of crossings: D reached, through any logic, from a register of another clock
# or from a port not timed against the flop's own clock. The timer's fan-in honours case
# analysis, so the reset bypasses that scan_mode holds off do not count.
proc port_clocks {port} {
  global port_clock_cache
  if {![info exists port_clock_cache($port)]} {
    set clocks {}
    foreach end [find_timing_paths -from [get_ports $port] -group_path_count 10 -endpoint_path_count 1] {
      set launch [get_property $end startpoint_clock]
      if {$launch ne "NULL"} {
        lappend clocks [get_name $launch]
      }
    }
    set port_clock_cache($port) [lsort -unique $clocks]
  }
  return $port_clock_cache($port)
}

proc first_stage {inst clock} {
  set data [get_pins [get_full_name [get_cells [$inst getName]]]/D]
  foreach start [get_fanin -flat -startpoints_only -to $data] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm ne "NULL"} {
      set root [clock_root $iterm]
      if {$root ne "" && [lindex $root 0] ne $clock} {
        return 1
      }
    } else {
      if {[sta::is_clock_src $start]} continue
      if {$clock ni [port_clocks [get_full_name $start]]} {
        return 1
      }
    }
  }
  return 0
}

set first_stages [dict create]
dict for {clock flops} $domains {
  foreach inst $flops {
    if {[first_stage $inst $clock]} {
      dict set first_stages $inst $clock
    }
  }
}
puts "scan: [dict size $first_stages] first stages of crossings, kept from the chain ends"

# order each clock's flops along horizontal bands, alternating direction, and cut the
# order into its chains of equal length
set band 5.4
set chains [dict create]
dict for {clock flops} $domains {
  set indices [lsearch -all $chain_clocks $clock]
  if {![llength $indices]} {
    error "[llength $flops] scan flops on $clock, which has no chain"
  }
  set keyed {}
  foreach inst $flops {
    lassign [dict get $location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
  set count [llength $indices]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # no chain may end on a first stage, whose output must reach only its second stage
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
      if {![dict exists $first_stages [lindex $chain $at]]} break
    }
    if {$at < 0} {
      error "chain [lindex $indices $part] holds only first stages of crossings"
    }
    set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
    dict set chains [lindex $indices $part] $chain
  }
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set report [open $build/scan_chains.txt w]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  if {![dict exists $chains $index]} {
    error "chain $index on [lindex $chain_clocks $index] has no flops"
  }
  set chain [dict get $chains $index]

  # scan_in enters through its port buffer
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$previous getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low in the netlist: its port buffer now takes the last QN, and
  # the tie cell goes if it drives nothing else
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [driver_of [$port getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    set input $port
  }
  set tied [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }

  puts $report "chain $index [lindex $chain_clocks $index] [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan: chain %2d on %-8s %5d flops" $index [lindex $chain_clocks $index] [llength $chain]]
}
close $report
