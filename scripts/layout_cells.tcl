# the cell list of scripts/layout_picture.py
if {![file exists $::env(PICTURE_DB)]} {
  puts "layout picture: FAIL, no database at $::env(PICTURE_DB)"
  exit 1
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_CELLS) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

# outline
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die [$point getX] [$point getY]
}
puts $out "die $die"

# cells by the first level of their name, without fill
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] $corners"
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    puts $out "cell tap $corners"
  } elseif {[$master getType] ne "CORE_SPACER"} {
    puts $out "cell [lindex [split [$inst getName] /] 0] $corners"
  }
}

# dac code pins
foreach bterm [$block getBTerms] {
  if {[regexp {^dac_[iq]} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
