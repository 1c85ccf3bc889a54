# worst paths of a tree database before and after an unrepaired global route, set
# up as the route stage does it; the route is not saved
#   LOSS_DB=build/backend/4_cts.odb NUM_CORES=4 openroad -no_init -exit scripts/route_loss.tcl
set root [file join [file dirname [info script]] ..]
source $root/flow/corners.tcl
read_db $::env(LOSS_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $root/scripts/loop_paths.tcl

proc worst_paths {stage} {
  set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts [format "loss: %s %8.1f ps  %s -> %s" $stage [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [lindex $paths 0]
}

# clock wires as the tree stage estimates them
set_wire_rc -clock -layer M5
estimate_parasitics -placement
worst_paths "placement estimate"
source $kit/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -resistance_aware
estimate_parasitics -global_routing
set path [worst_paths "global route"]

# the worst path's nets, each with its global-route layers
# (the next path search frees the path, so this comes first)
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    report_wire_length -net [get_full_name [get_nets -of_objects $pin]] -global_route -verbose
  }
}
report_checks -path_delay max -group_path_count 1 -fields {cap slew fanout} -digits 1
loop_paths_report "unrepaired global route" 20
report_wire_length -summary -global_route
