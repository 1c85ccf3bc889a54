# deliberate faults for scripts/check_floorplan.tcl; every one of them must be reported

# a lane clock on the west edge
place_pin -pin_name rx2_clk -layer M4 -location {0.096 80.016} -pin_size {0.192 0.024}

# a sine table turned round
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# a chain cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[6]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# a cell in the notch
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {round(($inner_x + 5.0) * $dbu)}] [expr {round(5.4 * $dbu)}]
    break
  }
}

# chain 5 re-stitched to end on the first synchronizer stage that it holds
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set order {}
set net [[$block findBTerm {scan_in[5]}] getNet]
while {[set load [scan_load $net]] ne ""} {
  lappend order [$load getInst]
  set net [[[$load getInst] findITerm QN] getNet]
}
set stage [lindex [lmap inst $order { if {![string match *_sync/stage* [$inst getName]]} continue; set inst }] 0]
set next [lindex $order [expr {[lsearch $order $stage] + 1}]]
set last [lindex $order end]

set taken [[$stage findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $taken
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect [[$last findITerm QN] getNet]
foreach iterm [[[$block findBTerm {scan_out[5]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [[$iterm getInst] findITerm A]
  }
}
$port_buffer disconnect
$port_buffer connect [[$stage findITerm QN] getNet]
