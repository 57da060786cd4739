# Routed balance of the clk tree, release 1.6's respin: the stage between detailed routing and the routed ECO
# (INPUT_DB to OUTPUT_DB)
#
# The clock tree stage balances the tree's branches on the placement's wires, but the routed clock wires move each
# branch by up to 15 ps from that estimate, a different way at each placement. Here the branches are timed again at
# SS on the extracted wires and balanced the same way (flow/clock_balance.tcl): each round puts its delay buffers
# in, places them, routes the changed nets and extracts again. The routed ECO after it mends the hold that the
# moved branches change.

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

read_db $::env(INPUT_DB)
source flow/read_corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
proc extract_both {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::result_dir/clock_balance.spef
    read_spef -corner slow $::result_dir/clock_balance.spef
    read_spef -corner fast $::result_dir/clock_balance.spef
}
extract_both
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Each round's buffers are placed, routed and extracted before the next round times the branches.
set balance_round_number 0
proc balance_update {} {
    incr ::balance_round_number
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/clock_balance_drc_$::balance_round_number.rpt -verbose 1
    extract_both
    global_route -start_incremental
}
set balance_rounds $routed_balance_rounds
global_route -start_incremental
source flow/clock_balance.tcl
global_route -end_incremental
check_placement
write_db $::env(OUTPUT_DB)
