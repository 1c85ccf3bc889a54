read_db $::env(FLOW_BUILD)/3_1_global.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] checks.tcl]
# far digit copies beside their drivers
# The far stages' copy of the digits loads from the end of the one-cycle
# recursion, and global placement puts it among its 96 products in the far
# stages. In the first placement of the fourth-order loop that made the
# recursion's last net the longest of the loop (worst path after the tree ends at
# u_modulator/far_sign_i[2]). The far path has about 200 ps to spare, so each copy
# flop moves onto the cell that drives it and its own output carries the distance
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]
      || !([string match "u_modulator/held_*" $name] || [string match "u_modulator/far_*sign_*" $name])} {
    continue
  }
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
  }
  if {$driver eq ""} {
    error "far digit copy [$inst getName] has no driver on its D pin"
  }
  $inst setLocation {*}[$driver getLocation]
  incr moved
}
# nine bits of each first digit and five of each second digit, per slot and part
if {$moved != 112} {
  error "found $moved far digit copy flip-flops, expected 112"
}
puts "placement: $moved far digit copy flip-flops moved onto their drivers"
detailed_placement

# quantizer registers in SLVT
# Every register that starts a path into the quantizers' digit registers (the
# digit registers and their mask copies, the near and comb field registers, the
# samples, the far rows and the step) takes the SLVT flavour of its scan flop.
# The timing repair sizes flops but does not change their flavour: on the first
# placements of the fourth-order loop the recursion's worst paths began at LVT
# scan flops, whose clock-to-output with the buffer behind it took 100 to 125 ps
# of the 750 ps path.
source [file join [file dirname [info script]] loop_registers.tcl]
set swapped 0
set kept 0
foreach inst [quantizer_input_registers $block] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx\d)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    error "quantizer input register [$inst getName] is a $master, not a scan flop"
  }
  if {$flavour eq "SL"} {
    incr kept
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  incr swapped
}
puts "placement: $swapped of the digit registers' 1258 input registers swapped to SLVT, $kept were SLVT"
estimate_parasitics -placement

# timing repair at the slow corner
# The margin is the measured loss from this estimate to the global router's
# (resistance-aware) estimate on the same placement: 23.1 ps on the modulator's
# loop with its mask copies, 48.9 ps with global routing on M2 and M3 as before
# (run record "Modulator loop paths"); the route stage repairs what is left
# The stage must leave 25 ps after legalization. The repair stops short of its
# margin on a first pass (+14.2 ps of 25 on the fourth-order loop's trial 4),
# and the legalization after a pass took 0.1 to 3.4 ps in the trials, so each
# pass aims 3 ps higher and starts from the last one's legal result, until the
# legal placement meets 25 ps or three passes have run. Cells are not
# mirrored: the mirroring takes its candidates in heap-address order (see the
# clock tree stage), and the route stage's legalization sets most flips back.
set passes 0
while {$passes < 3} {
  repair_timing -setup -setup_margin 28 -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
  incr passes
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "placement: repair pass %d, worst setup slack %.2f ps after legalization" $passes $worst]
  if {$worst >= 25.0} break
}
check_placement -verbose
estimate_parasitics -placement

# SLVT where the timing needs it
# Synthesis and the repair leave about 30% of the cells SLVT, the share at
# which the later stages' repairs may no longer use it (flow/slvt_guard.tcl).
# An SLVT cell whose worst setup slack is 150 ps or more takes the LVT cell of
# its size: on trial 4's placement that kept the worst slack to the 0.01 ps and
# took 9,372 cells off SLVT (30.0 to 20.6%), where a 100 ps threshold cost
# 22.9 ps. The swap does not change a cell's outline or pins.
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set relaxed {}
foreach cell [get_cells *] {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [get_property $cell ref_name] -> base]} continue
  set worst Inf
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "Inf" && $worst >= 150.0} {
    lappend relaxed [list [sta::sta_to_db_inst $cell] ${base}_ASAP7_75t_L]
  }
}
foreach item $relaxed {
  lassign $item inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
estimate_parasitics -placement
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "placement: %d SLVT cells with 150 ps or more of setup slack swapped to LVT, worst slack %.2f -> %.2f ps" \
  [llength $relaxed] $before $after]
if {$after < $before - 0.1} {
  error "the SLVT to LVT swap lowered the worst setup slack"
}

report_density "after repair"
report_slack
source [file join [file dirname [info script]] .. scripts loop_paths.tcl]
loop_paths_report "placement, after repair" 20
report_check_types -max_slew -max_capacitance -max_fanout -violators
set failures [stage_failures]
write_db $build/3_place.odb
write_verilog $build/3_place.v
foreach failure $failures {
  puts "placement: $failure"
}
if {[llength $failures]} {
  error "placement failed its checks"
}
