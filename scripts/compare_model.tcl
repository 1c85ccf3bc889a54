# runs in sta, one corner a session: VIEWS_DIR, VIEW_CORNER, REPORT
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set design samarkand_dsm
set macro_masters {fakeregfile_32x46 fakeram7_256x32 fakeram7_128x64}

# limits in ps, on the model against flat timing with the derates left out, as the model is written
# Setup and hold arcs are flat timing's own figures. Clock-to-output tables are timed on
# the layout at their own load points, and the model reads between them in a straight line.
set setup_hold_limit 1.0
set output_limit 5.0

# sample ports: interface, port, clock
set samples {
  lane rx0_data[0] rx0_clk
  lane rx0_valid rx0_clk
  lane rx1_data[45] rx1_clk
  lane rx2_data[17] rx2_clk
  lane rx3_data[31] rx3_clk
  lane rx3_valid rx3_clk
  ahb hsel hclk
  ahb haddr[2] hclk
  ahb htrans[1] hclk
  ahb hwrite hclk
  ahb hwdata[0] hclk
  ahb hwdata[31] hclk
  ahb hrdata[0] hclk
  ahb hrdata[31] hclk
  ahb hreadyout hclk
  ahb hresp hclk
  ahb irq hclk
  strobe frame_strobe core_clk
  dac dac_i[0] core_clk
  dac dac_i[15] core_clk
  dac dac_q[3] core_clk
  dac dac_q[12] core_clk
}

# corners.tcl is written for openroad, which has these two commands of its own
proc set_thread_count {count} {}
proc suppress_message {tool id} {
  suppress_msg $id
}
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] model_top.tcl]

proc fail {message} {
  puts "model comparison: FAIL, $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc master {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Figures as write_timing_model defines them, from an ideal clock edge at the clock port:
# setup is data arrival less capture clock latency plus setup time, hold is capture clock
# latency less data arrival plus hold time, each the worst over the port's endpoints; the
# clock-to-output delay is the arrival at the output. Each figure comes with the cells
# at the far end of its path.
proc figures {samples} {
  set found {}
  foreach {interface port clock} $samples {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      set worst ""
      set cell ""
      if {$direction eq "input"} {
        foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          if {$side eq "max"} {
            set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set cell [master [get_property $end endpoint]]
          }
        }
      } else {
        set end [lindex [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side] 0]
        if {$end ne ""} {
          set worst [$end data_arrival_time]
          set cell [master [get_property $end startpoint]]
        }
      }
      if {$worst eq ""} {
        fail "$port has no $side path to or from $clock"
      }
      dict set found $port $side [list [ps $worst] $cell]
    }
  }
  return $found
}

# the model in a top of its own
# Every port of the final netlist is wired to a top port of the same name, the clocks
# start at those ports, and the outputs carry the SDC's load, so the figures
# are the model's arcs as a chip's STA looks them up.
set netlist $views/$design.v
set lib $views/${design}_$corner.lib
foreach file [list $netlist $lib $views/${design}_$corner.spef] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
set top_file [file join [file dirname $::env(REPORT)] model_top_$corner.v]
if {[catch {write_model_top $netlist $design $top_file} message]} {
  fail $message
}

if {[catch {read_liberty -corner $corner $lib} message]} {
  fail "$lib: $message"
}
read_verilog $top_file
link_design model_top

# clocks and load from the functional SDC
set source [open constraints/func.sdc]
set sdc [read $source]
close $source
if {![regexp -line {^\s*set_load\s+(\S+)\s} $sdc -> port_load]} {
  fail "constraints/func.sdc sets no output load"
}
set clock_ports {core_clk rx0_clk rx1_clk rx2_clk rx3_clk hclk}
foreach clock $clock_ports {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
# With ideal clocks, OpenSTA takes the model's clock tree path off its clock-to-output
# arcs (dac_i[0] at slow: 129 ps for 374). A top after its clock tree propagates them.
set_propagated_clock [all_clocks]
foreach {interface port clock} $samples {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $port_load [get_ports $port]
  }
}
set model [figures $samples]

# flat timing
# the functional SDC without port driver and port delays, as the model was written;
# the probed ports get a zero delay from their clock's ideal edge instead
read_verilog $netlist
link_design $design
sta::redirect_string_begin
read_spef $views/${design}_$corner.spef
set spef_messages [sta::redirect_string_end]
if {[regexp {Warning|Error} $spef_messages]} {
  fail "the SPEF does not match the netlist:\n$spef_messages"
}
set sdc [regsub -all -line {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s.*$} $sdc {}]
set flat_sdc [file join [file dirname $::env(REPORT)] model_flat_$corner.sdc]
set out [open $flat_sdc w]
puts $out "# generated by scripts/compare_model.tcl from constraints/func.sdc, without port driver and port delays"
puts -nonewline $out $sdc
close $out
set ::clock_tree_built 1
read_sdc $flat_sdc
set_clock_latency -source 0 [all_clocks]
foreach {interface port clock} $samples {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
set flat [figures $samples]

unset_timing_derate
set plain [figures $samples]

# ports that meet a macro with no register between, whose arcs rest on its typical-only view
set macros [concat {*}[lmap master $macro_masters { get_cells -quiet -filter "ref_name == $master" }]]
set clock_sources [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set_input_delay 0 [all_inputs]
set macro_ports {}
foreach end [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $macros -filter "direction == input"] \
               -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
  lappend macro_ports [get_full_name [get_property $end startpoint]]
}
foreach end [find_timing_paths -from $macros -to [all_outputs] -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
  lappend macro_ports [get_full_name [get_property $end endpoint]]
}
set macro_ports [lsort -unique [lmap port $macro_ports { expr {$port in $clock_sources ? [continue] : $port} }]]

# table
set report [open $::env(REPORT) w]
set misses 0
set format "%-7s  %-9s  %-13s  %-8s  %-10s  %7s  %7s  %7s  %7s  %7s  %s"
puts $report [format $format corner interface port clock arc model flat "no OCV" diff "diff," note]
puts $report [format $format "" "" "" "" "" ps ps ps ps "no OCV" ""]
foreach {interface port clock} $samples {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    lassign [dict get $model $port $side] model_value
    lassign [dict get $flat $port $side] flat_value
    lassign [dict get $plain $port $side] plain_value cell
    set difference [expr {$model_value - $plain_value}]
    set notes {}
    if {$direction eq "input"} {
      set arc [expr {$side eq "max" ? "setup" : "hold"}]
      set limit $setup_hold_limit
    } else {
      set arc [expr {$side eq "max" ? "c-to-q max" : "c-to-q min"}]
      set limit $output_limit
    }
    # the model has one clock-to-output value, its latest, which serves min and max alike
    if {$arc eq "c-to-q min"} {
      lappend notes "model has no min arc"
    } elseif {abs($difference) > $limit} {
      lappend notes "FAIL, over $limit ps"
      incr misses
    }
    if {($cell in $macro_masters || $port in $macro_ports) && $corner ne "typical"} {
      lappend notes "estimate, typical-only SRAM view"
    }
    puts $report [format $format $corner $interface $port $clock $arc \
      [format %.1f $model_value] [format %.1f $flat_value] [format %.1f $plain_value] \
      [format %+.1f [expr {$model_value - $flat_value}]] [format %+.1f $difference] [join $notes "; "]]
  }
}
puts $report ""
puts $report "[llength $macros] macros; ports that meet one with no register between: [expr {[llength $macro_ports] ? [join $macro_ports {, }] : {none}}]"
close $report

set verdict [expr {$misses ? "FAIL, $misses arcs over their limit" : "PASS"}]
puts "model comparison at $corner: $verdict"
exit [expr {$misses ? 1 : 0}]
