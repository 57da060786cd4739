# Routed ECO of release 1.6's respin, one corner a session (CORNER: FF, SS or TT), from INPUT_DB to OUTPUT_DB
#
# The port budgets count from a reference register that the constraints pick near the mean clock arrival of the
# corners loaded in the session. The sign-off times each corner in a session of its own, so a session that holds
# two corners picks another register than the sign-off does at either (187.2 against 181.0 ps at FF in release
# 1.4's flow). Here each corner has its session, as at the sign-off, and the make rule runs FF, then SS, then TT,
# each from the database of the one before. A session repairs only where the extracted timing at its corner fails
# setup or lies under the ECO's hold margin, and routes only the nets that its repair changed.

source flow/setup.tcl
source flow/settings.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set corner $::env(CORNER)
if {$corner ni {FF SS TT}} {
    error "eco: CORNER is $corner, not FF, SS or TT"
}
set_thread_count $thread_count

read_db $::env(INPUT_DB)
define_corners $corner
foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
}
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit has one set of extraction rules, which serves every corner.
proc extract_corner {file} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $file
    read_spef -corner $::corner $file
}
define_process_corner -ext_model_index 0 X
extract_corner $result_dir/eco_${corner}_before.spef

# The constraints are read with the extracted trees, so that the reference register is this corner's.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "eco: $corner reference of $clock is $pin"
}

proc corner_figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "eco: $::corner $label, worst setup slack [format %.2f $setup] ps, worst hold slack [format %.2f $hold] ps"
    list $setup $hold
}
lassign [corner_figures "routed, before the round"] setup_slack hold_slack

# Repair round
# Only when the extracted timing at this corner fails setup or lies under the hold margin. The changed nets lose
# their wires and are routed again.
set hold_buffers_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
    global_route -start_incremental
    repair_design
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_slack < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_${corner}_drc.rpt -verbose 1
    extract_corner $result_dir/eco_${corner}_after.spef
    corner_figures "after the round"
}
set hold_buffers_after [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
puts "eco: $corner [expr {$hold_buffers_after - $hold_buffers_before}] hold buffers added, $hold_buffers_after in all"
check_antennas -report_file $report_dir/eco_${corner}_antenna.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $report_dir/eco_${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_${corner}_hold.txt
write_db $::env(OUTPUT_DB)
