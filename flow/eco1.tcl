# Release 1.2 ECO on release 1.1's final routed database: logic edit, placement in decap and filler sites,
# incremental routing of the touched nets, timing repair at the changed endpoints, final database

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
source tools/layout_steps.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set start_db $::env(START_DB)
set_thread_count $thread_count
file mkdir $report_dir

read_db $start_db
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Start cells
# Every placed instance of the start database is locked until the final database is written, so that neither
# legalization nor the router's placement of changed cells can move one. Each gets its own status back at the end.
set start_placed {}
foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_placed [$inst getName]
    }
}

# Start timing on the same extraction as the ECO's own, for the before-and-after figures
proc extract_both_corners {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::result_dir/eco1_$label.spef
    read_spef -corner slow $::result_dir/eco1_$label.spef
    read_spef -corner fast $::result_dir/eco1_$label.spef
}
extract_both_corners start
puts "eco1 start: worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
    worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# The router follows the edits from here
puts "eco1 start: [open_edit_session]"

# Logic edit
source flow/eco1_edit.tcl
write_db $result_dir/eco1_edit.odb

# Placement
# A new cell goes into the nearest run of decap and filler cells, by row, that is as wide as the cell, seen from
# the mean place of the cells on its nets. Nets of more than 40 pins (clock leaves, scan enable) do not pull.
set free_masters [concat $decap_cells $fill_cells]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] >= 0 || ![$inst isPlaced]} {
        continue
    }
    set y [lindex [$inst getLocation] 1]
    if {[dict exists $rows_by_y $y]} {
        dict lappend row_cells $y $inst
    }
}

proc pull_point {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} {
                continue
            }
            lassign [$peer getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Runs of decap and filler cells in a row: {x_start x_end cells}
proc free_runs {y} {
    set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [dict get $::row_cells $y]]
    set runs {}
    set run_start -1
    set run_end -1
    set run_cells {}
    foreach inst $cells {
        set x [lindex [$inst getLocation] 0]
        set width [[$inst getMaster] getWidth]
        set free [expr {[lsearch -exact $::free_masters [[$inst getMaster] getName]] >= 0}]
        if {$free && $run_start >= 0 && $x == $run_end} {
            set run_end [expr {$x + $width}]
            lappend run_cells $inst
        } elseif {$free} {
            if {$run_start >= 0} {
                lappend runs [list $run_start $run_end $run_cells]
            }
            set run_start $x
            set run_end [expr {$x + $width}]
            set run_cells [list $inst]
        } else {
            if {$run_start >= 0} {
                lappend runs [list $run_start $run_end $run_cells]
            }
            set run_start -1
            set run_cells {}
        }
    }
    if {$run_start >= 0} {
        lappend runs [list $run_start $run_end $run_cells]
    }
    return $runs
}

set removed_cells {}
proc place_in_free_sites {inst} {
    lassign [pull_point $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    foreach y [lsort -integer [dict keys $::row_cells]] {
        set dy [expr {abs($y - $target_y)}]
        if {$dy > $best_cost} {
            continue
        }
        foreach run [free_runs $y] {
            lassign $run run_start run_end run_cells
            # Whole cells of the run from the one nearest the target, enough to hold the new cell
            foreach first $run_cells {
                set start [lindex [$first getLocation] 0]
                if {$start + $width > $run_end} {
                    break
                }
                set cost [expr {abs($start - $target_x) + $dy}]
                if {$cost < $best_cost} {
                    set taken {}
                    foreach cell $run_cells {
                        set cell_x [lindex [$cell getLocation] 0]
                        set cell_end [expr {$cell_x + [[$cell getMaster] getWidth]}]
                        if {$cell_end > $start && $cell_x < $start + $width} {
                            lappend taken $cell
                        }
                    }
                    set best_cost $cost
                    set best [list $start $y $taken]
                }
            }
        }
    }
    if {$best eq {}} {
        error "eco1: no decap or filler sites for [$inst getName]"
    }
    lassign $best x y taken
    set row [dict get $::rows_by_y $y]
    foreach cell $taken {
        lappend ::removed_cells "[$cell getName] [[$cell getMaster] getName]"
        dict set ::row_cells $y [lsearch -all -inline -not -exact [dict get $::row_cells $y] $cell]
        odb::dbInst_destroy $cell
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::row_cells $y $inst
    puts "eco1 place: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, [llength $taken] cells removed"
}

proc place_new_cells {cells} {
    foreach inst $cells {
        place_in_free_sites $inst
    }

    detailed_placement
    check_placement
}

place_new_cells $eco_cells
puts "eco1 place: [llength $removed_cells] decap and filler cells removed"
foreach cell $removed_cells {
    puts "eco1 place: removed $cell"
}
write_db $result_dir/eco1_place.odb

# Routing of the touched nets, then extraction at both corners
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc route_and_time {label} {
    set result [route_edits $::report_dir/eco1_${label}_drc.rpt]
    puts "eco1 $label: $result"
    extract_both_corners $label
}
route_and_time route
write_db $result_dir/eco1_route.odb

# Changed endpoints
# The endpoints in the fan-out of every new cell and every moved pin, and the new registers' own inputs. Only
# these are timed and repaired; the rest of the start database keeps its timing.
proc changed_endpoints {} {
    set pins {}
    set ::eco_pins {}
    foreach inst $::eco_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta_pin $iterm]
                lappend ::eco_pins [sta_pin $iterm]
            }
            if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
                set name [[$iterm getMTerm] getName]
                if {$name eq "D" || $name eq "SI"} {
                    lappend pins [sta_pin $iterm]
                }
            }
        }
    }
    set register_pins {}
    foreach pin $::eco_moved_pins {
        lappend pins [get_pins $pin]
        lappend ::eco_pins [get_pins $pin]
        if {[string match SDF* [[[$::block findInst [file dirname $pin]] getMaster] getName]]} {
            lappend register_pins [get_pins $pin]
        }
    }
    lsort -unique [concat [get_fanout -from $pins -endpoints_only -flat] $register_pins]
}

# Hold slack at an endpoint of the paths that pass the edit (new cells' outputs and moved pins)
proc edited_hold_slack {pin} {
    with_output_to_variable text {report_checks -path_delay min -through $::eco_pins -to $pin -format slack_only -digits 3}
    set slack INF
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s*$} $line -> value] || [regexp {slack\s+(-?[0-9.]+)} $line -> value]} {
            if {$slack eq "INF" || $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

proc endpoint_slacks {endpoints} {
    set worst_setup 1e9
    set worst_hold 1e9
    set short {}
    foreach pin $endpoints {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "INF" && $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$hold ne "INF" && $hold < $worst_hold} {
            set worst_hold $hold
        }
        if {$hold ne "INF" && $hold < $::eco_hold_margin} {
            set edited [edited_hold_slack $pin]
            puts "eco1 timing: [get_full_name $pin] hold $hold ps, through the edit $edited ps"
            if {$edited ne "INF" && $edited < $::eco_hold_margin} {
                lappend short $pin
            }
        }
    }
    list $worst_setup $worst_hold $short
}

set endpoints [changed_endpoints]
lassign [endpoint_slacks $endpoints] worst_setup worst_hold short_hold
puts "eco1 timing: [llength $endpoints] changed endpoints, worst setup $worst_setup ps, worst hold $worst_hold ps,\
    [llength $short_hold] under the hold margin of $eco_hold_margin ps on paths through the edit"
report_checks -path_delay min -to $endpoints -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/eco1_changed_hold.txt
report_checks -path_delay max -to $endpoints -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/eco1_changed_setup.txt

# Hold repair at the changed endpoints
# A buffer in front of each changed endpoint that misses the margin, placed like the edit's cells.
set hold_cells {}
foreach pin $short_hold {
    set name [get_full_name $pin]
    set buffer [insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $name] \
        -buffer_name eco_hold -net_name eco_hold]
    set inst [$block findInst [get_full_name $buffer]]
    lappend hold_cells $inst
    lappend eco_cells $inst
    puts "eco1 hold: [$inst getName] in front of $name"
}
if {[llength $hold_cells]} {
    global_connect
    place_new_cells $hold_cells
    route_and_time repair
    lassign [endpoint_slacks $endpoints] worst_setup worst_hold short_hold
    puts "eco1 timing: after repair, worst setup $worst_setup ps, worst hold $worst_hold ps,\
        [llength $short_hold] under the hold margin"
    report_checks -path_delay min -to $endpoints -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/eco1_changed_hold.txt
    report_checks -path_delay max -to $endpoints -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/eco1_changed_setup.txt
}
global_route -end_incremental
write_db $result_dir/eco1_repair.odb

# Whole design on the new extraction
puts "eco1 timing: whole design"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
check_antennas -report_file $report_dir/eco1_antenna.rpt

# Final database: fill the sites that the new cells left, start cells unlocked, supplies, DEF and netlist
filler_placement $fill_cells
foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement
puts "eco1 final: [llength [$block getInsts]] instances, [llength $eco_cells] cells added,\
    [llength $removed_cells] decap and filler cells removed"
file mkdir $result_dir/final
write_db $result_dir/final/aec_final.odb
write_def $result_dir/final/aec_final.def
write_verilog $result_dir/final/aec_final.v
