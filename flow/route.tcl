# Global route, repair on the global routes at both corners, detailed route

source flow/setup.tcl
source flow/settings.tcl
source tools/layout_steps.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

read_db $result_dir/cts.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Global route
# Detailed routing starts only from a global route without overflow, so congestion stops the stage here.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/port_hold.tcl
# Hold is padded only where it misses the margin, since the placement estimate asks for more than the routed
# wires need. What the routed wires still miss is repaired in the ECO stage.
repair_missed_hold $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: after repair on the global routes"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/global_route_hold.txt
write_db $result_dir/global_route.odb
write_guides $result_dir/global_route.guide

source flow/decap.tcl
global_connect
check_placement

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt
write_db $result_dir/route.odb
write_def $result_dir/route.def
