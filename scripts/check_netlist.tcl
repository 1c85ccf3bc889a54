# runs in sta: VIEWS_DIR, VIEW_MODE (func or shift)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set design samarkand_dsm

proc fail {message} {
  puts "netlist, $::mode: FAIL, $message"
  exit 1
}

# every corner's parasitics with the functional SDC; shift reads its SDC on the netlist alone
set view_corners [expr {$mode eq "func" ? {slow typical fast} : {slow}}]
set netlist $views/$design.v
set sdc $views/${design}_$mode.sdc
set files [list $netlist $sdc]
if {$mode eq "func"} {
  foreach corner $view_corners {
    lappend files $views/${design}_$corner.spef
  }
}
foreach file $files {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# corners.tcl is written for openroad, which has these two commands of its own
proc set_thread_count {count} {}
proc suppress_message {tool id} {
  suppress_msg $id
}
set ::env(CORNERS) $view_corners
source [file join [file dirname [info script]] .. flow corners.tcl]

# reads a view, failing on an error or on any message the tool prints while reading it
proc read_view {file command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set messages [sta::redirect_string_end]
  if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    fail "$file: $line"
  }
  if {$failed} {
    fail "$file: $message"
  }
}

proc loads {pin} {
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr count
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr count
      }
    }
  }
  return $count
}

read_view $netlist [list read_verilog $netlist]
read_view $netlist [list link_design $design]
set instances [llength [get_cells *]]

if {$mode eq "func"} {
  foreach corner $view_corners {
    set spef $views/${design}_$corner.spef
    read_view $spef [list read_spef -corner $corner $spef]
  }
  # drivers without a load have no wire to extract: the tree's dummy loads, unused
  # macro outputs and unused inputs; any other driver must carry parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report:\n$annotation"
  }
  set loadless 0
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [loads $pin] == 0} {
      incr loadless
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] drivers with loads have no parasitics ([lrange $bare 0 4])"
  }
}

read_view $sdc [list read_sdc $sdc]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set expected {core_clk hclk rx0_clk rx1_clk rx2_clk rx3_clk}
if {$clocks ne $expected} {
  fail "$sdc defines the clocks {$clocks}, not {$expected}"
}
set shift [expr {$mode eq "shift"}]
foreach port {scan_mode scan_en} {
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if {$value ne $shift} {
    fail "$sdc holds $port at '$value', not $shift"
  }
}

set parasitics [expr {$mode eq "func" ? ", every driver with a load annotated from the SPEF at [join $view_corners {, }] ($loadless without a load)" : ""}]
puts "netlist, $mode: PASS, $instances instances linked$parasitics, [llength $clocks] clocks"
