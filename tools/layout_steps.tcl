# Layout steps that take the router's own commands and options

# Floorplan
proc build_rows {rows sites margin site} {
    initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $site
}

# A die built from rows and sites has its corner off the origin, so the tracks that the kit lays must be moved
# into step with the rows afterwards.
proc match_tracks_to_rows {} {
    align_tracks
}

# Placement
proc place_globally {seed args} {
    global_placement {*}$args -random_seed $seed
}

proc repair_electrical_with_case_ports {} {
    repair_design -case_ports
}

# Clock trees
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Hold repair
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Incremental ECO
# The session opens before the edit and global_route -end_incremental closes it. Both calls return the router's
# figures as a dict, which the ECO prints.
proc open_edit_session {} {
    follow_edits
}

proc route_edits {drc_report} {
    follow_edits -detailed -route_args [list -output_drc $drc_report]
}

# Timing paths
proc path_points {path_end} {
    $path_end points
}

# Release 1.5's metal-only change: the changed nets alone, routed in detail without timing, with vias kept inside
# their pins on the given layer. Returns the violations left.
proc route_held_change {drc_report via_in_pin_layer} {
    detailed_route -output_drc $drc_report -verbose 1 -no_timing \
        -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
    if {![file exists $drc_report]} {
        error "the router wrote no report $drc_report"
    }
    set report [open $drc_report]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $count
}

proc count_wiring_faults {} {
    check_wiring
}
