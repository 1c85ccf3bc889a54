# a top that instantiates the block, every port of the final netlist wired to a top port of the same name
proc write_model_top {netlist design file} {
  set source [open $netlist]
  set header [read $source 20000]
  close $source
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header]
  if {![llength $declarations]} {
    error "no port declarations in $netlist"
  }
  set names [lmap {line direction range name} $declarations { set name }]
  set out [open $file w]
  puts $out "module model_top ([join $names {, }]);"
  foreach {line direction range name} $declarations {
    puts $out "  $direction $range$name;"
  }
  puts $out "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $out "endmodule"
  close $out
  return $names
}
