# Hand-off views from the final database: VIEW is lef, corner (Liberty and SPEF of CORNER) or sdc (of MODE at CORNER)

source flow/setup.tcl
source flow/settings.tcl
set result_dir $::env(RESULT_DIR)
set view_dir $::env(VIEW_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
file mkdir $view_dir

read_db $result_dir/final/aec_final.odb

switch $::env(VIEW) {
    lef {
        # Abstract of the block: outline, pins and obstructions up to M9
        write_abstract_lef -bloat_occupied_layers $view_dir/aec.lef
    }
    corner {
        # One corner a session, since with several loaded the fast model can take the slow clock-to-output.
        set corner $::env(CORNER)
        foreach lib [kit_libs $corner] {
            read_liberty $lib
        }
        source $kit_dir/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $view_dir/aec_$corner.spef
        read_spef $view_dir/aec_$corner.spef

        # The model's constraints are the functional mode's without set_driving_cell, so that no driver's delay
        # enters the arcs. The chip's own drivers take its place.
        set ::clock_tree_built 1
        read_sdc $::env(MODEL_SDC)
        set_propagated_clock [all_clocks]
        set model $view_dir/aec_$corner.lib
        write_timing_model -library_name aec_$corner $model

        # The writer gives the block the area of its cells. The chip places it by its outline, so that is its area.
        set die [[ord::get_db_block] getDieArea]
        set dbu [[ord::get_db_block] getDefUnits]
        set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
        set file [open $model]
        set text [read $file]
        close $file
        if {![regsub {(cell \("aec"\) \{\s*area : )[0-9.]+;} $text "\\1$area;" text]} {
            error "views: no area in the model of $corner"
        }
        set file [open $model w]
        puts -nonewline $file $text
        close $file
    }
    sdc {
        # Each mode's constraints as they stand on the routed block at one corner, port budgets resolved against
        # its trees. The budgets take the register nearest the mean clock arrival at that corner as their
        # reference pin, as the sign-off does, so each corner gets a file written in a session of its own, and the
        # file needs neither the helper that found the pin nor the extraction.
        set corner $::env(CORNER)
        foreach lib [kit_libs $corner] {
            read_liberty $lib
        }
        read_spef $view_dir/aec_$corner.spef
        set ::clock_tree_built 1
        read_sdc constraints/$::env(MODE).sdc
        set_propagated_clock [all_clocks]
        set written $view_dir/aec_$::env(MODE)_$corner.sdc
        write_sdc -no_timestamp $written

        # The writer lists the libraries that the session read. The chip reads its own, so the list goes.
        set file [open $written]
        set lines [split [read -nonewline $file] \n]
        close $file
        set file [open $written w]
        puts $file "# aec constraints, mode $::env(MODE), corner $corner, resolved on the routed block (ps, fF)"
        foreach line $lines {
            if {![string match "# libraries:*" $line]} {
                puts $file $line
            }
        }
        close $file
    }
}
