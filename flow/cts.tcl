source [file join [file dirname [info script]] corners.tcl]
set build $::env(BACKEND_BUILD)

read_db $::env(PLACED_DB)
read_sdc constraints/func.sdc
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires are estimated as the M5 trunk that the tree is routed on, not as the
# platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# scan enable
# scan_en is left free so that the scan inputs are timed and repaired with the data
# inputs. Both sign-off modes hold it constant, so its own paths are cut.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# scan input buffers
# the chains' inputs were added after buffer_ports, and case analysis hides them
# from it, so each gets its buffer here, at its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name [string map {[ _ ] _} [get_full_name $port]]_buffer
  puts "cts: buffer at [get_full_name $port]"
}

# macro clock pins
# they are taken off the tree before it is built and hung on its register leaves
# after, so the tree builder makes no separate macro tree with its own spread
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::is_clock $pin]} {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        lappend macro_clock_pins [list $iterm $clock]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"
if {[llength $macro_clock_pins] != 18} {
  error "expected 18 macro clock pins (4 elastic buffers with two clocks, 10 single-clock macros)"
}

# the loop's registers
# The modulator's one-cycle recursion runs from every slot's digit registers to
# every slot's, and these registers lie over about 110 x 70 um of the upper arm.
# On the register tree they parted below its first branch, so that the recursion
# carried the tree's skew and the derates of four or five unshared tree levels:
# 38 ps of launch-to-capture difference on the worst path of the first
# fourth-order placements (trial 3's tree). They are taken off before the tree
# is built and get a branch of their own below, so that they share all but its
# last two levels. The branch holds every ungated register that starts a path
# into the digit registers (the digit registers, their mask copies, the samples,
# the step and the far rows) and those that capture from the recursion besides
# the digit registers: the far stages' digit copies and the code level
# registers. The band field registers stay behind their clock gate.
source [file join [file dirname [info script]] loop_registers.tcl]
set loop_registers [dict create]
foreach inst [quantizer_input_registers $block] {
  dict set loop_registers $inst 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]
      && ([string match "u_modulator/held_*" [$inst getName]] || [string match "u_modulator/far_*sign_*" [$inst getName]]
          || [string match "u_modulator/levels_*" [$inst getName]])} {
    dict set loop_registers $inst 1
  }
}
set clock_root_net [[$block findBTerm core_clk] getNet]
set loop_sinks {}
set gated 0
foreach inst [dict keys $loop_registers] {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    error "loop register [$inst getName] has no clock"
  }
  if {[[$iterm getNet] getName] ne [$clock_root_net getName]} {
    incr gated
    continue
  }
  $iterm disconnect
  lappend loop_sinks $iterm
}
puts "cts: [llength $loop_sinks] loop registers taken off the tree, $gated behind a clock gate left on it"
if {[llength $loop_sinks] != 868 || $gated != 622} {
  error "expected 868 ungated loop registers (388 in the slots, 248 samples, steps and far rows, 112 far digit copies, 120 level registers) and 622 gated field registers"
}

# tree
set tree_buffer BUFx12f_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -repair_clock_nets

# root at the notch
# the tree builder puts its root buffers in the middle of their sinks, so a strong
# buffer at the core_clk pin, the notch's inner corner, drives the trunk to them
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {double([$pin_box xMin]) / $dbu - 2.0}]
set root_y [expr {double([$pin_box yMax]) / $dbu + 2.0}]
insert_buffer -net [[[$block findBTerm core_clk] getNet] getName] -buffer_cell $root_buffer \
  -location [list $root_x $root_y] -buffer_name core_clk_root -net_name core_clk_trunk

# registers below a net, through tree buffers but not through clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} continue
    if {[string match BUF* $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[registers_below [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend found $iterm
    }
  }
  return $found
}
proc tree_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend nets {*}[tree_below [$out getNet]]
      }
    }
  }
  return $nets
}

# macro clock pins
# each gets a tree buffer of its own at its pin, fed from the net above the
# nearest register leaf of its clock's ungated tree: on the leaf itself the pins
# came 15 to 35 ps after the register mean, and a leaf below a clock gate would
# stop the macro's clock with the gate
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach net [tree_below [[$block findBTerm $clock] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [list $tree_buffer $root_buffer]} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match BUF* $master] || [string match ICG* $master]
          || [string match clkload* [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $clock found for [[$iterm getInst] getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $parent
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_macro
  puts [format "cts: %-40s %-8s buffered from %-32s leaf %6.1f um away" $pin_name $clock [$parent getName] \
    [expr {double($best_distance) / $dbu}]]
}

# constraints with the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# clock gates onto the register tree
# the builder hangs every clock gate on a small tree of its own, whose end came
# about 50 ps after the register leaves, so the gated branches launched late into
# the modulator's loop. Each gate moves to the register-tree net whose arrival,
# plus the gate's own branch and a little wire, meets the registers' mean.
sta::worst_slack_cmd max
set slow_corner [lindex $corners 0]
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the trunk is the net that the buffer at the core_clk pin drives
set trunk ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$trunk eq "" || $trunk eq "NULL"} {
  error "no buffer at the core_clk pin"
}
set tree_nets {}
foreach net [tree_below $trunk] {
  if {[llength [registers_below $net]]} {
    lappend tree_nets $net
  }
}
set register_pins {}
foreach iterm [registers_below $trunk] {
  lappend register_pins [get_pins [[$iterm getInst] getName]/CLK]
}
set register_mean [mean_arrival $register_pins $slow_corner]
if {$register_mean eq ""} {
  error "no register of the core_clk tree has a propagated arrival"
}
puts [format "cts: core_clk register mean %.1f ps over %d pins at %s" $register_mean [llength $register_pins] $slow_corner]

set taps {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set time [arrival $driver_pin $slow_corner]
  if {$time eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $time $x $y]
}

set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set gated_iterm [$inst findITerm GCLK]
  set gated_net [$gated_iterm getNet]
  if {[$clock_iterm getNet] eq "NULL" || $gated_net eq "NULL"} continue
  set clock_pin [get_pins [$inst getName]/CLK]
  set input_time [arrival $clock_pin $slow_corner]
  set sink_pins {}
  foreach iterm [registers_below $gated_net] {
    lappend sink_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set sink_mean [mean_arrival $sink_pins $slow_corner]
  if {$input_time eq "" || $sink_mean eq ""} {
    error "clock gate [$inst getName] has no propagated arrival"
  }
  set branch [expr {$sink_mean - $input_time}]
  set target [expr {$register_mean - $branch}]
  lassign [$clock_iterm getAvgXY] found gate_x gate_y
  set best ""
  set best_score Inf
  foreach tap $taps {
    lassign $tap net time x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    # about 0.25 ps a micron on M5 for a tree buffer's load
    set estimate [expr {$time + 2.0 + 0.25 * $distance}]
    set score [expr {abs($target - $estimate) + 0.1 * $distance}]
    if {$estimate <= $target + 5.0 && $score < $best_score} {
      set best_score $score
      set best [list $net $estimate $distance]
    }
  }
  if {$best eq ""} {
    puts [format "cts: %-40s kept, branch %.1f ps needs a tap before %.1f ps" [$inst getName] $branch $target]
    continue
  }
  lassign $best net estimate distance
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $net
  incr moved_gates
  puts [format "cts: %-40s in %6.1f -> %6.1f ps on %-32s %5.1f um, branch %5.1f ps, sinks were %6.1f ps" \
    [$inst getName] $input_time $estimate [$net getName] $distance $branch $sink_mean]
}

# the gates' own tree, left without loads but its dummy loads, goes
set removed 1
set removed_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || !([string match clkbuf* [$inst getName]] || [string match *delaybuf* [$inst getName]])} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set dummies {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
      if {[llength $loads] || [llength [$net getBTerms]]} {
        if {[string match *_core_clk [$inst getName]]} {
          puts "cts: [$inst getName] kept, it drives [lmap item $loads {[$item getInst] getName}]"
        }
        continue
      }
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    set removed 1
  }
}
puts "cts: $moved_gates clock gates on the register tree, $removed_buffers unloaded tree buffers removed"
estimate_parasitics -placement

# buffers in series on the trunk
# the builder balances the gates' own trees against the register tree with delay
# buffers ahead of the shallower branches. Once the gates hang on the register
# tree, those left in series between the core_clk root and the first branch delay
# every sink alike: three of them took 73.4 ps at SS on the extracted final
# database (run record "Status events into hclk", section Clock tree), which put
# the insertion delay over its cap. A buffer that is the trunk's only load goes,
# and its loads join the trunk, until the trunk branches. This moves no sink
# against another, so no path inside core_clk changes.
sta::worst_slack_cmd max
set mean_before [mean_arrival $register_pins $slow_corner]
set bypassed {}
while 1 {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[lindex $loads 0] getMTerm] ne [[$inst getMaster] findMTerm A]} break
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net eq "NULL"} break
  set moved {}
  set dummies {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend moved $iterm
    }
  }
  if {![llength $moved] || [llength [$out_net getBTerms]]} break
  lappend bypassed [$inst getName]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $trunk
  }
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "cts: %d buffers in series on the trunk removed (%s), register mean %.1f -> %.1f ps at %s" \
  [llength $bypassed] [join $bypassed ", "] $mean_before [mean_arrival $register_pins $slow_corner] $slow_corner]

# the loop's branch
# a BUFx24 root, eight branch buffers and leaf buffers of at most 12 registers,
# each at the middle of what it drives, the registers split by halves along the
# longer side of their box; the root hangs on the register-tree net whose
# arrival, with the branch's own delay, meets the register mean. With four
# branches and leaves of 16 the branch buffers drove up to 57 fF and their
# registers spread over 28 ps (trial 6 of the fourth-order loop: -15.2 ps
# before repair); with eight and leaves of 12 the spread is 22 ps and the
# tree's worst slack before repair -0.7 ps, against -21.0 ps without a branch
proc loop_split {items count} {
  # items are {iterm x y}; count parts of nearly equal size
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $half / $count))}]
  return [concat [loop_split [lrange $sorted 0 [expr {$cut - 1}]] $half] \
                 [loop_split [lrange $sorted $cut end] [expr {$count - $half}]]]
}
proc loop_middle {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}
proc loop_buffer {name x y loads {master ""}} {
  # a tree buffer at x y driving the loads; returns {input x y}
  global block tree_buffer
  if {$master eq ""} {
    set master $tree_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return [list [$inst findITerm A] $x $y]
}
set loop_taps {}
foreach net [tree_below $trunk] {
  if {[llength [registers_below $net]]} {
    lappend loop_taps $net
  }
}
set loop_items [lmap iterm $loop_sinks {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
set loop_branches 8
set loop_leaves_per_branch [expr {int(ceil([llength $loop_items] / 12.0 / $loop_branches))}]
set branch_inputs {}
set leaves 0
foreach branch [loop_split $loop_items $loop_branches] {
  set leaf_inputs {}
  foreach leaf [loop_split $branch $loop_leaves_per_branch] {
    lassign [loop_middle $leaf] x y
    lappend leaf_inputs [loop_buffer clkbuf_loop_leaf_$leaves $x $y [lmap item $leaf {lindex $item 0}]]
    incr leaves
  }
  lassign [loop_middle $leaf_inputs] x y
  lappend branch_inputs [loop_buffer clkbuf_loop_branch_[llength $branch_inputs] $x $y [lmap item $leaf_inputs {lindex $item 0}]]
}
lassign [loop_middle $branch_inputs] loop_x loop_y
set loop_root [lindex [loop_buffer clkbuf_loop_root $loop_x $loop_y [lmap item $branch_inputs {lindex $item 0}] $root_buffer] 0]
$loop_root connect $trunk
estimate_parasitics -placement
sta::worst_slack_cmd max
set loop_pins [lmap iterm $loop_sinks {get_pins [[$iterm getInst] getName]/CLK}]
set loop_branch [expr {[mean_arrival $loop_pins $slow_corner] - [arrival [get_pins clkbuf_loop_root/A] $slow_corner]}]
set register_mean [mean_arrival $register_pins $slow_corner]
set target [expr {$register_mean - $loop_branch}]
set best ""
set best_score Inf
foreach net $loop_taps {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set time [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $slow_corner]
  if {$time eq ""} continue
  lassign [$driver getAvgXY] found x y
  set distance [expr {double(abs($x - $loop_x) + abs($y - $loop_y)) / $dbu}]
  set estimate [expr {$time + 2.0 + 0.25 * $distance}]
  set score [expr {abs($target - $estimate) + 0.1 * $distance}]
  if {$estimate <= $target + 5.0 && $score < $best_score} {
    set best_score $score
    set best [list $net $estimate $distance]
  }
}
if {$best eq ""} {
  error "no register-tree net arrives before [format %.1f $target] ps for the loop's branch"
}
lassign $best net estimate distance
$loop_root disconnect
$loop_root connect $net
# the tree's levels lie about 25 to 45 ps apart, so the nearest net can leave the
# branch well before the mean; tree buffers in series at the root make up the
# rest, one at a time while the branch is more than 10 ps early
set delays 0
set loop_input $loop_root
while 1 {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gap [expr {[mean_arrival $register_pins $slow_corner] - [mean_arrival $loop_pins $slow_corner]}]
  if {$gap <= 10.0 || $delays >= 3} break
  $loop_input disconnect
  set loop_input [lindex [loop_buffer clkbuf_loop_delay_$delays $loop_x $loop_y [list $loop_input]] 0]
  $loop_input connect $net
  incr delays
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set loop_times [lmap pin $loop_pins {arrival $pin $slow_corner}]
puts [format "cts: loop branch of %d registers on %d leaves, %.1f ps deep, root on %s (%.1f um) through %d more buffers; registers at %.1f to %.1f ps, mean %.1f, register mean %.1f" \
  [llength $loop_sinks] $leaves $loop_branch [$net getName] $distance $delays [tcl::mathfunc::min {*}$loop_times] \
  [tcl::mathfunc::max {*}$loop_times] [mean_arrival $loop_pins $slow_corner] [mean_arrival $register_pins $slow_corner]]

# gated branches against the registers, measured on the finished tree
# the gates were hung by an estimate of their branch and wire. Measured on the
# extracted final database of the layout run in run record "Status events into
# hclk" (section Clock tree), the staging gates' registers came up to 28 ps
# after the ungated registers' mean, and with the field gate's registers 36 ps
# before it, the skew was 77.3 ps. Each pass measures every gate's registers
# against that mean, and a gate more than 8 ps late becomes an SLVT ICGx2. In a
# trial that went on to ICGx3, x4 and x5, each step made the four gates farthest
# from their tap later (9.4, 11.6, 14.3 ps), since the larger input loads their
# long wire. An early gate stays: the field registers launch into the loop, and
# a trial that delayed their gate by four buffers in series left 503 setup
# misses before repair, against 316, and the repair stalled at -6.2 ps.
proc gate_insts {} {
  global block
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"
        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}
proc gate_mean {inst corner} {
  set sink_pins {}
  foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
    lappend sink_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set mean [mean_arrival $sink_pins $corner]
  if {$mean eq ""} {
    error "clock gate [$inst getName] has no propagated arrival"
  }
  return $mean
}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
set upsized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [mean_arrival $register_pins $slow_corner]
  set changed 0
  foreach inst [gate_insts] {
    set gap [expr {[gate_mean $inst $slow_corner] - $register_mean}]
    if {$gap <= 8.0} continue
    set from [[$inst getMaster] getName]
    set at [lsearch -exact $gate_sizes $from]
    if {$at < 0 || $at + 1 >= [llength $gate_sizes]} continue
    set next [expr {$at + 1}]
    set to [lindex $gate_sizes $next]
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      error "no master $to"
    }
    $inst swapMaster $master
    incr upsized
    incr changed
    puts [format "cts: pass %d, %-40s %5.1f ps late: %s -> %s" $pass [$inst getName] $gap $from $to]
  }
  if {!$changed} break
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_arrival $register_pins $slow_corner]
foreach inst [gate_insts] {
  puts [format "cts: %-40s %-20s registers %+6.1f ps against the ungated mean %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] [expr {[gate_mean $inst $slow_corner] - $register_mean}] $register_mean]
}
puts "cts: $upsized clock gate swaps"

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/4_1_tree.odb

# repair at the slow and fast corners
# setup repair takes the worst tenth of the violating endpoints, no last gasp and
# at most 600 moves: with every endpoint it ran past 100 minutes on paths that
# only the RTL can mend. The hold margin covers the difference between placement
# estimates and the extracted parasitics that sign-off reads. The setup margin is
# the placement stage's: the measured loss from the placement estimate to the
# global router's on the same cells (run record "Modulator loop paths")
source [file join [file dirname [info script]] slvt_guard.tcl]
repair_timing -setup -setup_margin 25 -repair_tns 10 -skip_last_gasp -max_iterations 600 -verbose
# shift mode times the scan inputs' hold from 0 ns at the tester, which func cuts
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
# cells are not mirrored after legalizing. In this OpenROAD the mirroring takes
# its candidates in heap-address order, so two runs of one database flipped
# different cells, and the route stage's legalization sets nearly every flip
# back to its row's orientation.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
foreach corner $corners {
  foreach side {max min} {
    puts [format "worst %s slack at %s: %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
