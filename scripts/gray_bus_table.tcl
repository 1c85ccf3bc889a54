source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(DESIGN_DB)
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
  puts "gray buses: FAIL, the routed database's SPEF is needed (SPEF=...)"
  exit 1
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# limits in ps
set max_delay 700.0
set max_spread 150.0

# pointer registers that launch the buses; each bus is found by tracing them to the
# registers of the other clock, which are the synchronizers' first stages
set launch_patterns {
  g_lane*.u_receiver/write_pointer_gray*
  g_lane*.u_receiver/write_pointer_valid*
  u_alignment/read_pointer_gray*
  u_alignment/read_pointer_valid*
}
set core_clock core_clk
set lane_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}
set bits_per_bus 7

if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# arrivals are searched only on demand, so one search is forced before they are read
sta::worst_slack_cmd max

# latest arrival of a clock's rising edge at a register clock pin
proc clock_latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# delay runs from the launch clock pin to the capture D pin, as the crossing's
# set_max_delay -ignore_clock_latency counts it; arrival adds the launch clock's
# latency and takes off the capture clock's, so the spread is what the
# synchronizer's flops see. Both come from the path's own arrival, which leaves
# out the launch edge that the two clocks' periods place it on.
set registers [all_registers -cells]
set launch_by_clock {}
foreach pattern $launch_patterns {
  foreach cell [get_cells -quiet $pattern] {
    if {$cell ni $registers} continue
    set pin [clock_pin $cell]
    if {$pin eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend launch_by_clock [get_name $clock] $cell
    }
  }
}
set buses {}
foreach lane_clock $lane_clocks {
  lappend buses "$lane_clock to $core_clock" $lane_clock $core_clock
  lappend buses "$core_clock to $lane_clock" $core_clock $lane_clock
}

set failed 0
puts [format "%-20s %-7s %-52s %-52s %8s %8s" bus corner launch capture delay arrival]
foreach {bus launch_clock capture_clock} $buses {
  if {![dict exists $launch_by_clock $launch_clock]} {
    puts "gray buses: FAIL, no pointer register on $launch_clock matches the launch patterns"
    incr failed
    continue
  }
  set launch [dict get $launch_by_clock $launch_clock]
  set capture [all_registers -clock [get_clocks $capture_clock] -data_pins]
  foreach corner $corners {
    set rows {}
    foreach path_end [find_timing_paths -from $launch -to $capture -path_delay max -scenes $corner \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set path [$path_end path]
      set start [get_cells -of_objects [[$path start_path] pin]]
      set end_pin [$path_end pin]
      set launch_latency [clock_latency [clock_pin $start] $corner]
      set capture_latency [clock_latency [clock_pin [get_cells -of_objects $end_pin]] $corner]
      if {$launch_latency eq "" || $capture_latency eq ""} {
        puts "gray buses: FAIL, $bus has no propagated clock at [get_full_name $start] or [get_full_name $end_pin]"
        incr failed
        continue
      }
      set delay [sta::time_sta_ui [expr {[$path arrival] - $launch_latency}]]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $capture_latency}]]
      lappend rows [list [get_full_name $start] [get_full_name $end_pin] $delay $arrival]
    }
    set starts [lsort -unique [lmap row $rows { lindex $row 0 }]]
    if {[llength $starts] != $bits_per_bus || [llength $rows] != $bits_per_bus} {
      puts "gray buses: FAIL, $bus has [llength $starts] pointer registers reaching [llength $rows] registers of $capture_clock at $corner, not $bits_per_bus"
      incr failed
      continue
    }
    foreach row [lsort -index 0 -dictionary $rows] {
      lassign $row start end delay arrival
      puts [format "%-20s %-7s %-52s %-52s %8.1f %8.1f" $bus $corner $start $end $delay $arrival]
    }
    set delays [lmap row $rows { lindex $row 2 }]
    set arrivals [lmap row $rows { lindex $row 3 }]
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set verdict [expr {$worst <= $max_delay && $spread <= $max_spread ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr failed
    }
    lappend summary [format "%-20s %-7s %10.1f %10.1f  %s" $bus $corner $worst $spread $verdict]
    lappend table [list $bus $corner [format %.1f $worst] [format %.1f $spread] $verdict]
  }
}

puts ""
puts [format "%-20s %-7s %10s %10s  %s" bus corner "max delay" spread "verdict (limits $max_delay, $max_spread ps)"]
if {[info exists summary]} {
  puts [join $summary "\n"]
}
# the documents' table, when asked for
if {[info exists ::env(GRAY_RST)] && [info exists table]} {
  set commit [string trim [exec git rev-parse --short HEAD]]
  set rst [open $::env(GRAY_RST) w]
  puts $rst ".. generated by scripts/gray_bus_table.tcl from $::env(DESIGN_DB) at commit $commit"
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  foreach row [linsert $table 0 {bus corner "launch to capture, worst (ps)" "spread (ps)" verdict}] {
    set first 1
    foreach cell $row {
      puts $rst [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  close $rst
  puts "gray buses: table in $::env(GRAY_RST)"
}

if {$failed} {
  puts "gray buses: FAIL"
  exit 1
}
puts "gray buses: PASS"
