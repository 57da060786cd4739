# Hand-off views from the final database: VIEW is lef, corner (Liberty and SPEF of CORNER) or sdc (of MODE)

source flow/setup.tcl
source flow/settings.tcl
set result_dir $::env(RESULT_DIR)
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count
file mkdir $view_dir

read_db $result_dir/final/aec_final.odb

switch $::env(VIEW) {
    lef {
        # Abstract of the block: outline, pins and obstructions up to M9
        write_abstract_lef -bloat_occupied_layers $view_dir/aec.lef
    }
    corner {
        # One corner a session, so that no other corner's views leak into this one's model. The constraints are
        # the functional mode's without the port drivers, which the chip's own cells replace.
        set corner $::env(CORNER)
        foreach lib [kit_libs $corner] {
            read_liberty $lib
        }
        source $kit_dir/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $view_dir/aec_$corner.spef
        read_spef $view_dir/aec_$corner.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        write_timing_model -library_name aec_$corner $view_dir/aec_$corner.lib
    }
    sdc {
        # Each mode's constraints as they stand on the routed block, port budgets resolved against its trees
        foreach lib [kit_libs SS] {
            read_liberty $lib
        }
        source $kit_dir/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $result_dir/views_$::env(MODE).spef
        read_spef $result_dir/views_$::env(MODE).spef
        set ::clock_tree_built 1
        read_sdc constraints/$::env(MODE).sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/aec_$::env(MODE).sdc
    }
}
