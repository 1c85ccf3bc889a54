# ps and fF, the units of the asap7 libraries
# shift.sdc sets scan_shift and reads this file, so both modes share every port budget and crossing
set shift [expr {[info exists scan_shift] && $scan_shift}]
set lanes {0 1 2 3}

# core clock
set core_period [expr {$shift ? 10000.0 : 888.889}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
# jitter and margin of the divider clock: the specification's 27 ps on setup and 8 ps on hold,
# kept in shift because the specification gives every clock the same figures in both modes
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks
set lane_period [expr {$shift ? 10000.0 : 3555.556}]
foreach lane $lanes {
  create_clock -name rx${lane}_clk -period $lane_period [get_ports rx${lane}_clk]
  # jitter and margin of a recovered clock: the specification's 100 ps on setup and 8 ps on hold
  set_clock_uncertainty -setup 100 [get_clocks rx${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx${lane}_clk]
}

# fabric clock
set fabric_period [expr {$shift ? 10000.0 : 2500.0}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
# jitter and margin of the fabric clock: the specification's 75 ps on setup and 8 ps on hold
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_mode selects the reset bypass and scan_en the scan path, so each mode holds both
# scan_mode 0 sends every reset through its synchronizer; 1 hands the resets to the tester
set_case_analysis $shift [get_ports scan_mode]
# scan_en 0 times every scan flop from D; 1 times the chains through SI, with every clock gate open
set_case_analysis $shift [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
# 5% early and late on cells and nets, the specification's on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they take twice the derate of the cells
foreach macro {fakeregfile_32x46 fakeram7_256x32 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# port budgets
# in shift the tester drives and samples every port, scan and functional alike, at 40%
# of the 10 ns period against the mean arrival of the port's clock
set tester 4000.0

# lane ports
foreach lane $lanes {
  set outside [at_mean_arrival rx${lane}_clk]
  set ports [get_ports [list rx${lane}_data* rx${lane}_valid]]
  set_input_delay {*}$outside -max [expr {$shift ? $tester : 1420}] $ports
  set_input_delay {*}$outside -min 0 $ports
}

# frame strobe
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$shift ? $tester : 445}] [get_ports frame_strobe]
set_input_delay {*}$outside -min 0 [get_ports frame_strobe]

# dac codes
# the serializer that captures the codes owns the divider that sources core_clk,
# so the budget counts from the clock pin and the tree's insertion delay is part of it
set ports [get_ports {dac_i* dac_q*}]
if {$shift} {
  # the tester samples the codes like every other port, against the mean arrival
  set_output_delay {*}[at_mean_arrival core_clk] -max $tester $ports
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 $ports
} else {
  set_output_delay -clock core_clk -max 310 $ports
  set_output_delay -clock core_clk -min 0 $ports
}

# ahb-lite
set outside [at_mean_arrival hclk]
set ports [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$outside -max [expr {$shift ? $tester : 1375}] $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$outside -max [expr {$shift ? $tester : 1375}] $ports
set_output_delay {*}$outside -min 0 $ports

# scan ports
# chains 0 to 3 run on the lane clocks, 4 and 5 on hclk and 6 to 15 on core_clk
set chain_clocks {rx0_clk rx1_clk rx2_clk rx3_clk hclk hclk}
lappend chain_clocks {*}[lrepeat 10 core_clk]
foreach clock [lsort -unique $chain_clocks] {
  set bits [lsearch -all $chain_clocks $clock]
  set inputs [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
  set outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $tester $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $tester $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
if {!$shift} {
  # scan ports carry nothing while scan_en is low; shift mode times them
  # scan_in reaches only the SI pins, which scan_en 0 ignores
  set_false_path -from [get_ports scan_in*]
  # scan_out follows the last flop of its chain, which nothing outside samples in this mode
  set_false_path -to [get_ports scan_out*]
}

# resets
if {$shift} {
  # scan_mode bypasses the reset synchronizers, so the tester drives the resets in step with their clocks
  foreach {port clock} {core_rst_n core_clk rx0_rst_n rx0_clk rx1_rst_n rx1_clk rx2_rst_n rx2_clk rx3_rst_n rx3_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $tester [get_ports $port]
    set_input_delay {*}$outside -min 0 [get_ports $port]
  }
}

# crossings
# Every crossing is asynchronous. Each bus is bounded from the registers that launch it
# to the synchronizer or holding registers that capture it, so that most of a capture
# period is left for settling; hold means nothing between unrelated clocks.
proc registers {pattern} {
  set flops [dict create]
  foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
  }
  set found {}
  foreach cell [get_cells $pattern] {
    if {[dict exists $flops [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc bound_crossing {from to} {
  # 700 ps from launch to capture without clock latency, the specification's crossing bound
  set_max_delay 700 -ignore_clock_latency -from $from -to $to
  # cut hold on the same paths, since launch and capture are unrelated
  set_false_path -hold -from $from -to $to
}

if {!$shift} {
  # core_rst_n and rxN_rst_n are asserted asynchronously and released through their synchronizers
  # bounded in func only: in shift scan_mode bypasses the synchronizers and the pins are tester inputs
  bound_crossing [get_ports core_rst_n] [registers u_core_reset/*]
  foreach lane $lanes {
    bound_crossing [get_ports rx${lane}_rst_n] [registers "g_lane\[$lane\].u_lane_reset/*"]
  }
}

foreach lane $lanes {
  # write pointer into core: Gray coded with its valid flag, so one bit moves at a time
  bound_crossing [get_cells "g_lane\[$lane\].u_receiver/write_pointer_gray* g_lane\[$lane\].u_receiver/write_pointer_valid*"] \
    [registers "u_alignment/g_sync\[$lane\].u_write_*_sync/*"]

  # lane error into core: a level held until the read pointer's valid flag falls
  bound_crossing [get_cells "g_lane\[$lane\].u_receiver/lane_error*"] [registers "u_alignment/g_sync\[$lane\].u_lane_error_sync/*"]

  # read pointer into the lane: Gray coded with its valid flag; each lane's copy reaches only its own lane
  bound_crossing [get_cells u_alignment/read_pointer_*] [registers "g_lane\[$lane\].u_receiver/u_read_*_sync/*"]
}

# status into hclk: levels, and event toggles that flip again only once their last flip has
# come back from hclk, each synchronized alone and read as a level
set status [get_cells {g_lane*.u_receiver/write_pointer_valid* u_alignment/underflow* u_alignment/alignment_lost*
  u_alignment/lane_error_seen* u_alignment/deferred_toggle* u_alignment/strobe_slip_toggle* u_alignment/released*
  u_config/store_valid* u_config/store_busy*}]
bound_crossing $status [registers u_ahb/u_status/u_status_sync/*]

# event toggles back into core: the level that hclk has taken, a flag of the two-phase handshake
bound_crossing [get_cells {u_ahb/u_status/deferred_returned* u_ahb/u_status/slip_returned*}] \
  [registers u_alignment/u_returned_sync/*]

# bridge acknowledge, core idle and core reset into hclk: levels of the four-phase handshake
bound_crossing [concat [get_cells {u_bridge/acknowledge* u_bridge/idle*}] [registers u_core_reset/*]] \
  [registers u_ahb/u_bridge/u_core_sync/*]

# bridge request into core: a level of the four-phase handshake
bound_crossing [get_cells u_ahb/u_bridge/bridge_request*] [registers u_bridge/u_request_sync/*]

# held access into core: stable from before the request rises until the acknowledge is seen,
# and sampled only after the synchronized request, so it needs only the request's bound
bound_crossing [get_cells {u_ahb/u_bridge/bridge_write* u_ahb/u_bridge/bridge_address*}] [registers u_bridge/access_*]

# answer into hclk: error and read data stable while the acknowledge is high, taken after it is synchronized
bound_crossing [get_cells {u_bridge/error* u_bridge/read_data*}] [registers u_ahb/*]

# link_enable into core: a level from the CTRL register
bound_crossing [get_cells {u_ahb/control[0]*}] [registers u_alignment/u_link_enable_sync/*]
