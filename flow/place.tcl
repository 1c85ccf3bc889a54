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
estimate_parasitics -placement

# timing repair at the slow corner
# The margin is the measured loss from this estimate to the global router's
# (resistance-aware) estimate on the same placement: 23.1 ps on the modulator's
# loop with its mask copies, 48.9 ps with global routing on M2 and M3 as before
# (run record "Modulator loop paths"); the route stage repairs what is left
repair_timing -setup -setup_margin 25 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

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
