source [file join [file dirname [info script]] corners.tcl]
set build $::env(BACKEND_BUILD)
set eco $::env(ECO_DIR)
file mkdir $eco
# what an earlier run of this round left for its route stage (flow/eco_route.tcl)
file delete -force $eco/start.tcl $eco/swaps.tcl $eco/5_3_eco_unrouted.odb $eco/access_nets.txt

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
# an instance's state: master, location, and the net on each of its pins by pin name
proc inst_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    dict set pins [[$iterm getMTerm] getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}

# repair on the extracted parasitics
# Slew and load are repaired where they come within 5% of their limits, since
# the rerouted wires and the hold buffers below move them once more. On a round
# with nothing to repair, repair_design after the setup passes stopped on
# RSZ-0074 (a routed net whose global route reached one of its two pins), so it
# runs only on a miss or a near miss. A buffer added here leaves its nets without
# extracted wires, so the setup passes of such a round are not judged on the
# extraction read again, only after the route
set electrical_margin 5
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc electrical_near {margin} {
  expr {[sta::max_slew_check_slack_limit] < $margin / 100.0 || [sta::max_capacitance_check_slack_limit] < $margin / 100.0}
}
global_route -start_incremental -resistance_aware
unset_case_analysis [get_ports scan_mode]
set electrical [electrical_misses]
puts [format "eco: %d slew or load misses at the start, worst slew %.1f%% and load %.1f%% inside their limits" $electrical \
  [expr {100.0 * [sta::max_slew_check_slack_limit]}] [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]
set repaired [electrical_near $electrical_margin]
if {$repaired} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
set_case_analysis 0 [get_ports scan_mode]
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

# Setup is first repaired by threshold flavour alone. The kit draws each cell
# alike in its three flavours, apart from the implant layers, so a swapped cell
# keeps its place and its nets keep their wires and their extracted parasitics:
# the slack read after a swap is the extracted figure, with no route to follow.
# Every LVT or RVT cell on a path under the margin at the slow corner takes its
# SLVT twin, path by path, while the SLVT share stays under 30% (as in
# flow/slvt_guard.tcl). A cell on a path that then holds less than the hold
# margin at either corner goes back to its flavour and is not swapped again. On
# the frozen RTL's routed database, 20 swaps took setup from -9.2 to +6.4 ps and
# hold at FF from +6.7 to +4.9 ps (run record "Status events into hclk")
set swap_margin 5.0
set hold_guard 5.0
set flavour_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavour_counts $flavour
  }
}
set slvt_cells [dict get $flavour_counts SL]
set flavour_cells [tcl::mathop::+ {*}[dict values $flavour_counts]]
set flavour_swapped {}
set flavour_barred {}
proc path_cells {path_end} {
  set path [$path_end path]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set cells {}
  foreach pin [$path pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return $cells
}
for {set step 1} {$step <= 20} {incr step} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $swap_margin] {
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $flavour_swapped $name] || [dict exists $flavour_barred $name]} continue
      if {100.0 * ($slvt_cells + 1) / $flavour_cells >= 30.0} break
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      dict set flavour_swapped $name [$inst getMaster]
      $inst swapMaster $twin
      incr slvt_cells
      incr count
    }
  }
  set undone 0
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 \
                        -slack_max $hold_guard] {
      foreach inst [path_cells $path_end] {
        set name [$inst getName]
        if {[dict exists $flavour_swapped $name]} {
          $inst swapMaster [dict get $flavour_swapped $name]
          dict unset flavour_swapped $name
          dict set flavour_barred $name 1
          incr slvt_cells -1
          incr undone
        }
      }
    }
  }
  puts [format "eco: flavour step %d, %d cells to SLVT, %d back for hold, worst setup at slow %.1f ps, hold %.1f ps slow, %.1f ps fast" \
    $step $count $undone [worst slow max] [worst slow min] [worst fast min]]
  if {$count == 0} break
}
puts "eco: [dict size $flavour_swapped] cells swapped to SLVT for setup, [dict size $flavour_barred] kept back for hold"

# what flavours leave is repaired by sizing, in passes on the extracted wires
set last [worst_setup]
set margin 0.0
set passes [expr {$last >= 0 ? 0 : ($repaired ? 1 : 4)}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  source [file join [file dirname [info script]] slvt_guard.tcl]
  repair_timing -setup -setup_margin $margin -repair_tns 10 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
  set estimate [worst_setup]
  if {$repaired} {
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

# a hold buffer takes over a load and its wire, which can break slew or load
# again on either net
unset_case_analysis [get_ports scan_mode]
if {[electrical_near $electrical_margin]} {
  set repaired 1
  if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin} message]} {
    puts "eco: slew and load repair after hold stopped ($message)"
  }
}
set_case_analysis 0 [get_ports scan_mode]
puts [format "eco: %d slew or load misses after hold repair by the resizer's wires" [electrical_misses]]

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
  set state [inst_state $inst]
  dict set now $name 1
  if {[dict exists $before $name] && [flavour_swap [dict get $before $name] $state]} {
    incr swapped
    continue
  }
  if {![dict exists $before $name]} {
    incr changed
    lappend touched {*}[dict values [lindex $state 2]]
    continue
  }
  set old [dict get $before $name]
  if {$old eq $state} continue
  incr changed
  if {[footprint [lindex $old 0]] eq [footprint [lindex $state 0]] && [lindex $old 1] eq [lindex $state 1]} {
    # in place, in the same footprint: only the nets that a pin left or joined
    # (a load that a buffer now drives) lose their wires
    dict for {pin net} [lindex $state 2] {
      set old_net [expr {[dict exists [lindex $old 2] $pin] ? [dict get [lindex $old 2] $pin] : ""}]
      if {$old_net ne $net} {
        lappend touched $old_net $net
      }
    }
  } else {
    lappend touched {*}[dict values [lindex $state 2]] {*}[dict values [lindex $old 2]]
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    lappend touched {*}[dict values [lindex $state 2]]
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

# With no net to route again (nothing repaired, or flavour swaps alone) the routed
# database stands with the swaps alone. By now the incremental global route has
# taken the wires off every net of a swapped cell, which left 31 nets open in the
# GDS when a round swapped 9 cells and routed nothing, so the route session makes
# the swaps again on the round's starting database, where no global route runs.
# A swapped cell's pins are drawn as before, so its wires still fit
if {$changed == 0} {
  report_slack "eco end, no net routed again"
  set channel [open $eco/swaps.tcl w]
  foreach name [dict keys $flavour_swapped] {
    puts $channel [list $name [[[$block findInst $name] getMaster] getName]]
  }
  close $channel
  write_markers $start_markers
  exit
}

global_route -end_incremental -congestion_report_file $eco/congestion.rpt -resistance_aware
report_slack "eco end, before the route"
write_db $eco/5_3_eco_unrouted.odb

# the detailed route and the round's judgement run in sessions of their own
# (flow/eco_route.tcl), from the database just written and the figures below
set start [open $eco/start.tcl w]
puts $start [list set start_setup $start_setup]
puts $start [list set start_hold $start_hold]
puts $start [list set start_markers $start_markers]
puts $start [list set start_electrical $electrical]
close $start
