read_db $::env(FLOW_BUILD)/2_1_floorplan.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] outline.tcl]

# macro pins sit on M4 tracks when the origin is on the 48 nm grid; x stays on the site grid
proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect {names count master} {
  if {[llength $names] != $count} {
    error "expected $count $master, found [llength $names]"
  }
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macro %-44s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# sine tables
# one row along the south edge of the lower arm, slot 0 westmost; each slot's sine
# and cosine copies face each other across a channel that holds their output registers
set tables [macros_of fakeram7_256x32]
expect $tables 8 fakeram7_256x32
set table_width 8.36
set channel 5.4
set y [snap $core_bottom 0.048]
set x [snap $core_left 0.054]
for {set slot 0} {$slot < 4} {incr slot} {
  place [lindex $tables [expr {2 * $slot}]] $x $y MY
  set x [snap [expr {$x + $table_width + $channel}] 0.054]
  place [lindex $tables [expr {2 * $slot + 1}]] $x $y R0
  set x [snap [expr {$x + $table_width}] 0.054]
}

# elastic buffers
# against the north edge, each centred below its lane's pins, pins facing west to its receiver
set buffers [macros_of fakeregfile_32x46]
expect $buffers 4 fakeregfile_32x46
set y [expr {0.048 * floor(($core_top - 16.8) / 0.048)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [snap [expr {($lane + 0.5) * $die_width / 4.0 - 6.08 / 2}] 0.054]
  place [lindex $buffers $lane] $x $y R0
}

# coefficient store
# beside the modulator: against the east edge of the upper arm, stacked from the
# notch line up, pins facing west to the field staging registers and the
# modulator. The reads leave as the block's widest bus (1,180 field bits into the
# modulator); the writes arrive as one 32-bit access through the bridge's
# crossing, which takes the long way from the AHB-Lite pins on the west edge
set coefficients [macros_of fakeram7_128x64]
expect $coefficients 2 fakeram7_128x64
set store_width 16.72
set x [expr {0.054 * floor(($core_right - $store_width) / 0.054 + 1e-6)}]
set y [snap $arm_top 0.048]
foreach name $coefficients {
  place $name $x $y R0
  set y [snap [expr {$y + 21.6 + 2.16}] 0.048]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build/2_2_macros.odb
