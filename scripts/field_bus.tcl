# Length of the loop-field bus (loop_fields_next, 1,180 bits from the coefficient
# store's staging registers to the modulator's field registers) on a placed or
# routed database: the sum and the mean of each net's half-perimeter, and the box
# that holds the staging registers and the modulator's cells.
#   FIELD_DB=... openroad -no_init -exit scripts/field_bus.tcl
read_db $::env(FIELD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set count 0
foreach net [$block getNets] {
  if {![string match "loop_fields_next*" [$net getName]]} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { set box [[$iterm getInst] getBBox]; set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  set total [expr {$total + double($x1 - $x0 + $y1 - $y0) / $dbu}]
  incr count
}
if {$count != 1180} {
  error "field bus: found $count nets named loop_fields_next, expected 1180"
}
puts [format "field bus: %d nets, %.0f um in all, %.1f um a net (half-perimeter)" $count $total [expr {$total / $count}]]
# where the units sit: 5% to 95% of their cells' x and y
foreach {unit pattern} {modulator u_modulator/* config u_config/* mixer u_mixer/* second_halfband u_second/* first_halfband u_first/*} {
  set xs {}; set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {double((([$box xMin] + [$box xMax]) / 2)) / $dbu}]
    lappend ys [expr {double((([$box yMin] + [$box yMax]) / 2)) / $dbu}]
  }
  if {![llength $xs]} { puts "field bus: no cells match $pattern"; continue }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]; set n [llength $xs]
  set lo [expr {int(0.05 * $n)}]; set hi [expr {int(0.95 * $n) - 1}]
  puts [format "unit %-16s %6d cells, x %.0f to %.0f um, y %.0f to %.0f um" $unit $n \
    [lindex $xs $lo] [lindex $xs $hi] [lindex $ys $lo] [lindex $ys $hi]]
}
