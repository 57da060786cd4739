# Routed ECO: timing on extracted wires at both corners, and a repair round for what still fails

source flow/setup.tcl
source flow/settings.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

read_db $result_dir/route.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit has one set of extraction rules, so both corners read the same parasitics.
proc extract_both_corners {file} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $file
    read_spef -corner slow $file
    read_spef -corner fast $file
}
define_process_corner -ext_model_index 0 X
extract_both_corners $result_dir/eco_before.spef
puts "eco: routed, before the round"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair round
# Only when the extracted timing fails or hold lies under the ECO margin: the changed nets lose their wires and
# are routed again.
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
    global_route -start_incremental
    repair_design
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    extract_both_corners $result_dir/eco_after.spef
    puts "eco: after the round"
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}
check_antennas -report_file $report_dir/eco_antenna.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_hold.txt
write_db $result_dir/eco.odb
