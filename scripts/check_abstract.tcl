# runs in openroad: VIEWS_DIR, REPORT_DIR
set views $::env(VIEWS_DIR)
set design samarkand_dsm
set kit $::env(FLOW_HOME)/platforms/asap7
set view_corners {slow typical fast}
# nominal voltage and temperature of each corner's libraries
set conditions {slow {0.63 100} typical {0.70 25} fast {0.77 0}}
set supply_layers {M8 M9}
source [file join [file dirname [info script]] model_top.tcl]

set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "views: FAIL, $message"
}

set lef $views/$design.lef
set netlist $views/$design.v
set libs [lmap corner $view_corners { string cat $views/${design}_$corner.lib }]
foreach file [list $lef $netlist {*}$libs] {
  if {![file readable $file]} {
    puts "views: FAIL, $file cannot be read"
    exit 1
  }
}

# abstract
read_lef $kit/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef} message]} {
  puts "views: FAIL, $lef: $message"
  exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL, $lef holds no macro $design"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  miss "$design is of class [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set lef_signals {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    set found {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr found [[$box getTechLayer] getName]
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $found $layer]} {
        miss "supply pin $name has no $layer straps"
      }
    }
    set straps($name) [lmap layer $supply_layers { string cat $layer: [expr {[dict exists $found $layer] ? [dict get $found $layer] : 0}] }]
  } else {
    lappend lef_signals $name
  }
}
foreach net {VDD VSS} {
  if {![info exists straps($net)]} {
    miss "the abstract has no supply pin $net"
  }
}

# liberty, one corner each
define_corners {*}$view_corners
foreach corner $view_corners lib $libs {
  if {[catch {read_liberty -corner $corner $lib} message]} {
    puts "views: FAIL, $lib: $message"
    exit 1
  }
  set source [open $lib]
  set text [read $source]
  close $source
  lassign [dict get $conditions $corner] want_voltage want_temperature
  if {![regexp -line {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]
      || ![regexp -line {nom_temperature\s*:\s*([\d.-]+)} $text -> temperature]} {
    miss "$lib gives no nominal voltage and temperature"
  } elseif {abs($voltage - $want_voltage) > 1e-3 || abs($temperature - $want_temperature) > 1e-3} {
    miss "$lib is characterized at $voltage V and $temperature C, not at the $corner corner's $want_voltage V and $want_temperature C"
  }
  # bus ports come as the bus and its bits; the supplies are plain inputs without arcs
  set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
  set model_bits($corner) [lmap name $names {
    expr {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}
  }]
}

# netlist ports, liberty ports and abstract pins name the same bits
set top_file $::env(REPORT_DIR)/views_top.v
write_model_top $netlist $design $top_file
if {[catch {read_verilog $top_file; link_design model_top} message]} {
  puts "views: FAIL, the block does not link from its abstract and model: $message"
  exit 1
}
set netlist_bits [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
set views_bits [list abstract $lef_signals]
foreach corner $view_corners {
  lappend views_bits "$corner model" $model_bits($corner)
}
foreach {name list} $views_bits {
  set extra [lmap bit $list { expr {$bit in $netlist_bits ? [continue] : $bit} }]
  set absent [lmap bit $netlist_bits { expr {$bit in $list ? [continue] : $bit} }]
  if {[llength $extra] || [llength $absent]} {
    miss "the $name and the netlist differ: [llength $absent] bits only in the netlist ([lrange $absent 0 4]), [llength $extra] only in the $name ([lrange $extra 0 4])"
  }
}

# the model times a lane, fabric and core path at every corner
foreach clock {core_clk rx0_clk rx1_clk rx2_clk rx3_clk hclk} {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set probes {rx0_data[0] rx0_clk haddr[0] hclk frame_strobe core_clk dac_i[0] core_clk hrdata[0] hclk}
foreach {port clock} $probes {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
foreach corner $view_corners {
  set times {}
  foreach {port clock} $probes {
    set end [lindex [find_timing_paths -corner $corner -through [get_ports $port] -path_delay max] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      miss "the $corner model times no path through $port"
      continue
    }
    if {[$end is_check]} {
      lappend times [format "%s setup %.1f" $port [sta::time_sta_ui [$end margin]]]
    } else {
      lappend times [format "%s clock-to-output %.1f" $port [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  set timed($corner) $times
}

if {[llength $misses]} {
  puts "views: FAIL, [llength $misses] misses"
  exit 1
}
puts [format "views: abstract %s, %.3f x %.3f um, %d signal pins, VDD %s, VSS %s" \
  [file tail $lef] $width $height [llength $lef_signals] $straps(VDD) $straps(VSS)]
foreach corner $view_corners {
  puts "views: $corner model in ps: [join $timed($corner) {, }]"
}
puts "views: PASS, abstract, model at [join $view_corners {, }] and netlist name the same [llength $netlist_bits] bits"
