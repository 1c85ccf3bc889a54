source [file join [file dirname [info script]] corners.tcl]
set build $::env(BACKEND_BUILD)
set eco $::env(ECO_DIR)

# An ECO round's detailed route and judgement, in a session of their own after
# flow/eco.tcl. That stage writes the repaired database with the touched nets
# unrouted (their global-route guides are in it) and the round's starting
# figures; where it wrote neither, it has written the round's database itself
if {[file exists $eco/swaps.tcl]} {
  read_db $::env(ECO_FROM)
  set block [ord::get_db_block]
  set channel [open $eco/swaps.tcl]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  write_db $::env(ECO_TO)
  puts "eco route: the round routed no net again; [llength $swaps] flavour swaps made on its starting database"
  exit
}
if {![file exists $eco/start.tcl]} {
  puts "eco route: the round routed no net again, so its database stands as flow/eco.tcl wrote it"
  exit
}
source $eco/start.tcl

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
proc write_markers {count} {
  set channel [open $::env(ECO_TO).markers w]
  puts $channel $count
  close $channel
}

read_db $eco/5_3_eco_unrouted.odb
set block [ord::get_db_block]

# The router finds access points only for the pins of the nets it has to route,
# so when it rips up an untouched net near the edits it can meet a pin without
# one (DRT-1231), and it then stops. A route that stopped so leaves its session
# with wires half written; the next attempt starts again in a new session from
# the unrouted database, with the nets of every such pin so far unrouted too.
# The attempts are counted by the make recipe that calls this script
set access_nets {}
if {[file exists $eco/access_nets.txt]} {
  set channel [open $eco/access_nets.txt]
  set access_nets [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name of $eco/access_nets.txt is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: [llength $access_nets] nets unrouted for pins without access points in earlier attempts"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $eco/route_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco route: detailed route failed ($message)"
  }
  set channel [open $eco/access_nets.txt a]
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco route: pin $pin of DRT-1231 is not in the database"
    }
    puts "eco route: $pin has no access point, [[$iterm getNet] getName] is unrouted in the next attempt"
    puts $channel [[$iterm getNet] getName]
  }
  close $channel
  exit 3
}
set markers [count_markers $eco/route_drc.rpt]
puts "eco route: $markers router markers"

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
proc report_slack {stage} {
  global corners
  foreach corner $corners {
    foreach side {max min} {
      puts [format "%s: worst %s slack at %s %.1f ps" $stage [expr {$side eq "max" ? "setup" : "hold"}] $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
  }
  report_tns -digits 1
}
write_db $::env(ECO_TO)

# The round is judged on its own extraction, as the next round and sign-off read
# it; extraction reorders the wires, so it comes after the database is written.
# Every read of a SPEF fails the stage on STA-1651 (parasitics that do not fit
# the netlist). A round that ends with more router markers than it started with,
# with setup more than 0.1 ps worse than it started with, or with a hold miss
# that it did not start with, is not kept: its start stands as its result, and
# the rounds after it keep that too. The 0.1 ps is the precision of the slack
# reports, since rerouted wires move the worst setup path by a few hundredths of
# a picosecond
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/end.spef
utl::teeStringBegin
foreach corner $corners {
  read_spef -corner $corner $eco/end.spef
}
set text [utl::teeStringEnd]
if {[regexp -all {STA-1651} $text]} {
  error "eco route: nets of $eco/end.spef do not fit the netlist (STA-1651), so no slack read on it counts"
}
report_slack "eco end, extracted"
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_mode]
set end_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_mode]
set end_setup [worst slow max]
set end_hold [expr {min([worst slow min], [worst fast min])}]

# A round that mends slew or load misses may give up setup margin while setup
# stays met, since each miss fails sign-off as a setup miss does
set setup_tolerance 0.1
set setup_kept [expr {$end_setup >= $start_setup - $setup_tolerance || ($end_electrical < $start_electrical && $end_setup >= 0.0)}]
set kept [expr {$markers <= $start_markers && $end_electrical <= $start_electrical && $setup_kept && $end_hold >= min(0.0, $start_hold)}]
puts [format "eco: round from setup %.3f ps, hold %.1f ps, %d markers, %d slew or load misses to setup %.3f ps, hold %.1f ps, %d markers, %d slew or load misses: %s" \
  $start_setup $start_hold $start_markers $start_electrical $end_setup $end_hold $markers $end_electrical \
  [expr {$kept ? "kept" : "not kept, its start stands"}]]
if {$kept} {
  write_markers $markers
} else {
  file copy -force $::env(ECO_FROM) $::env(ECO_TO)
  write_markers $start_markers
  set stop [open $::env(ECO_TO).stop w]
  puts $stop [format "not kept: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d to %d markers, %d to %d slew or load misses" \
    $start_setup $end_setup $start_hold $end_hold $start_markers $markers $start_electrical $end_electrical]
  close $stop
}
