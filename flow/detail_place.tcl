# Detailed placement and placed timing (slow corner, ideal clocks)

source flow/setup.tcl
source flow/settings.tcl
set_thread_count $thread_count
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/global_place.odb
source flow/read_views.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/detail_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/detail_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_electrical.txt

write_db $result_dir/detail_place.odb
write_def $result_dir/detail_place.def
write_verilog $result_dir/detail_place.v

# Trial global route for the congestion map; its routes are not kept.
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
