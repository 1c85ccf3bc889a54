source [file join [file dirname [info script]] corners.tcl]
set build $::env(BACKEND_BUILD)
set eco $::env(ECO_DIR)
file mkdir $eco

# a round after one that was not kept starts from the same database and would
# repeat it exactly, so it keeps that database and stops too
if {[file exists $::env(ECO_FROM).stop]} {
  file copy -force $::env(ECO_FROM) $::env(ECO_TO)
  file copy -force $::env(ECO_FROM).stop $::env(ECO_TO).stop
  file copy -force $::env(ECO_FROM).markers $::env(ECO_TO).markers
  puts "eco: the round before was not kept, so this round keeps its database unchanged"
  exit
}
file delete -force $::env(ECO_TO).stop

# router markers of the database this round starts from: the route stage's
# report, or the count that the round before wrote beside its database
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
if {[file exists $::env(ECO_FROM).markers]} {
  set channel [open $::env(ECO_FROM).markers]
  set start_markers [string trim [read $channel]]
  close $channel
} else {
  set start_markers [count_markers $build/reports/route_drc.rpt]
}
puts "eco: $start_markers router markers at the start"

# the routed database with its extracted parasitics, as sign-off reads them
read_db $::env(ECO_FROM)

# A figure taken with parasitics that do not fit the netlist is no figure: a net
# whose pins changed after extraction keeps the old net's wires on pins that it no
# longer has (STA-1651), as pin swaps did in the clean run of release 1.0, where
# the pass then read 0.0 ps and stopped as met. Every read of a SPEF therefore
# fails the stage on STA-1651, and the passes make no move that changes a net's
# pins (no pin swap, no buffer)
proc read_extracted {{spef ""}} {
  global corners
  if {$spef eq ""} {
    set spef $::env(ECO_SPEF)
  }
  utl::teeStringBegin
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set text [utl::teeStringEnd]
  set mismatched [regexp -all {STA-1651} $text]
  if {$mismatched} {
    error "eco: $mismatched nets of $spef do not fit the netlist (STA-1651), so no slack read on it counts"
  }
}
read_extracted
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# scan_en is free in the flow and constant in both sign-off modes, as at the tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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
report_slack "eco start"
report_check_types -max_slew -max_capacitance -violators
proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
set start_setup [worst slow max]
set start_hold [expr {min([worst slow min], [worst fast min])}]

# every instance as it stands, to find what the repair touches
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
}

# repair on the extracted parasitics
# Slew and load are repaired only where they are missed: on a round with nothing
# to repair, repair_design after the setup passes stopped on RSZ-0074 (a routed
# net whose global route reached one of its two pins). A buffer added here leaves
# its nets without extracted wires, so the setup passes of such a round are not
# judged on the extraction read again, only after the route
global_route -start_incremental -resistance_aware
unset_case_analysis [get_ports scan_mode]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
  repair_design -slew_margin 5 -cap_margin 5
}
set_case_analysis 0 [get_ports scan_mode]
puts "eco: $electrical slew or load misses at the start"
# The resizer leaves every net that it touches without wires, so its own figure
# after a repair is too good: in the closure run's second round it ended at
# +0.3 ps, the extracted wires read again gave -8.8 ps and the rerouted result
# -10.8 ps. Each pass therefore reads the extracted wires again (a new net has
# none, and a swapped pin loses its branch) and repairs again, while that figure
# is negative and improves. The next pass repairs to a margin of the gap just
# measured between the two figures (at most 15 ps), so that what the resizer
# counts as met is met once the wires are counted. The passes only size cells and
# swap their flavour: the routed database's global routes are incomplete on some
# nets, and both adding and removing a buffer on one stopped the repair
# (RSZ-0074), and a pin swap changes the pins of two nets, whose extracted wires
# then no longer fit them (STA-1651)
proc worst_setup {} {
  worst slow max
}
set last [worst_setup]
set margin 0.0
set passes [expr {$electrical ? 1 : 4}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  source [file join [file dirname [info script]] slvt_guard.tcl]
  repair_timing -setup -setup_margin $margin -repair_tns 10 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
  set estimate [worst_setup]
  if {$electrical} {
    puts [format "eco: setup pass at a margin of 0.0 ps, worst slack at slow %.1f ps by the resizer; judged after the route" $estimate]
    break
  }
  read_extracted
  set now [worst_setup]
  puts [format "eco: setup pass %d at a margin of %.1f ps, worst slack at slow %.1f ps by the resizer, %.1f ps with the extracted wires read again" \
    $pass $margin $estimate $now]
  if {$now >= 0 || $now < $last + 0.5} break
  set last $now
  set margin [expr {min(15.0, max($margin, $estimate - $now))}]
}

# hold; a repair that stops on a net with an incomplete global route leaves the
# round to be judged on its extraction like any other
if {[catch {repair_timing -hold -hold_margin 5} message]} {
  puts "eco: hold repair stopped ($message)"
}

# the kit draws each cell alike in its three threshold flavours, apart from the
# implant layers, so a cell swapped to another flavour keeps its place and its
# nets keep their wires and their extracted parasitics
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc flavour_swap {old new} {
  expr {[lindex $old 0] ne [lindex $new 0] && [footprint [lindex $old 0]] eq [footprint [lindex $new 0]]
        && [lrange $old 1 end] eq [lrange $new 1 end]}
}

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
set now {}
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] \
    [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
  dict set now $name 1
  if {[dict exists $before $name] && [flavour_swap [dict get $before $name] $state]} {
    incr swapped
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
    lappend touched {*}[lindex $state 2]
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 2]
    }
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    lappend touched {*}[lindex $state 2]
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $swapped cells swapped to another threshold flavour in place, $changed new, moved or changed cells, $rerouted nets routed again"

# with no net to route again (nothing repaired, or flavour swaps alone) the routed
# database stands as it is, since a detailed route after an incremental global route
# routes every net again from its guides
if {$changed == 0} {
  global_route -end_incremental -resistance_aware
  report_slack "eco end, no net routed again"
  write_db $::env(ECO_TO)
  write_markers $start_markers
  exit
}

global_route -end_incremental -congestion_report_file $eco/congestion.rpt -resistance_aware
write_db $eco/5_3_eco_unrouted.odb

# the router can find no access to a pin whose neighbours moved, on a net that the
# edits did not touch (DRT-1231); that net loses its wires and the route runs again
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $eco/route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || ![llength $pins]} {
    error "eco: detailed route failed ($message)"
  }
  global_route -start_incremental -resistance_aware
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco: $pin has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -resistance_aware
}
set markers [count_markers $eco/route_drc.rpt]
puts "eco: $markers router markers"

estimate_parasitics -global_routing
report_slack "eco end, global-route estimate"
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_TO)

# the round is judged on its own extraction, as the next round and sign-off read
# it; extraction reorders the wires, so it comes after the database is written.
# A round that ends with more router markers than it started with, with setup
# more than 0.1 ps worse than it started with, or with a hold miss that it did
# not start with, is not kept: its start stands as its result, and the rounds
# after it keep that too. The 0.1 ps is the precision of the slack reports, since
# rerouted wires move the worst setup path by a few hundredths of a picosecond
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/end.spef
read_extracted $eco/end.spef
report_slack "eco end, extracted"
set end_setup [worst slow max]
set end_hold [expr {min([worst slow min], [worst fast min])}]
set setup_tolerance 0.1
set kept [expr {$markers <= $start_markers && $end_setup >= $start_setup - $setup_tolerance && $end_hold >= min(0.0, $start_hold)}]
puts [format "eco: round from setup %.3f ps, hold %.1f ps, %d markers to setup %.3f ps, hold %.1f ps, %d markers: %s" \
  $start_setup $start_hold $start_markers $end_setup $end_hold $markers [expr {$kept ? "kept" : "not kept, its start stands"}]]
if {$kept} {
  write_markers $markers
} else {
  file copy -force $::env(ECO_FROM) $::env(ECO_TO)
  write_markers $start_markers
  set stop [open $::env(ECO_TO).stop w]
  puts $stop [format "not kept: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d to %d markers" \
    $start_setup $end_setup $start_hold $end_hold $start_markers $markers]
  close $stop
}
