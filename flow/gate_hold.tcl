# Hold at FF of each load-enabled register group, with and without the feedback cell in front of D
#
# The feedback cell is the last cell on the D pin's worst short path. Taking its delay off the arrival gives the
# slack that the group's D pins would have behind a clock gate, with the clock tree as it stands.

source flow/setup.tcl
source flow/settings.tcl
source tools/layout_steps.tcl
set_thread_count $thread_count

read_db $::env(DB)
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# D pins of the flops that synthesis built with a load enable
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {\$_S?DFFE_} $name]} {
        lappend pins [get_pins "[string map {\\ \\\\} $name]/D"]
    }
}
puts "gate hold: [llength $pins] D pins of load-enabled flops"

# Worst short path into each, at the fast corner
set groups [dict create]
set paths [find_timing_paths -path_delay min -to $pins -scenes fast -group_path_count [llength $pins] \
    -endpoint_path_count 1]
foreach path_end $paths {
    set slack [expr {[get_property $path_end slack]}]
    set points [path_points $path_end]
    set last [lindex $points end]
    set end_arrival [$last arrival]
    # The input pin of the cell that drives D is the point before that cell's output.
    set cell_delay 0.0
    if {[llength $points] >= 3} {
        set input [lindex $points end-2]
        set cell_delay [expr {[sta::time_sta_ui [expr {$end_arrival - [$input arrival]}]]}]
    }
    set end [get_full_name [$last pin]]
    set register [regsub {\$_.*} $end {}]
    regsub {^engine\[[0-9]+\]} $register {engine[*]} register
    regsub -all {\[[0-9]+\]} $register {[]} register
    set without [expr {$slack - $cell_delay}]
    dict lappend groups $register [list $slack $without]
}

# Endpoints below zero, and below the margin that hold repair keeps on the global routes
set margin $hold_margin
puts [format "gate hold: %-62s %6s %8s %8s %7s %7s %7s" group pins "min ps" "w/o ps" "<0 now" "<0 w/o" "<m w/o"]
dict for {register rows} $groups {
    set min_now 1e9
    set min_without 1e9
    set fail_now 0
    set fail_without 0
    set short_without 0
    foreach row $rows {
        lassign $row now without
        set min_now [expr {min($min_now, $now)}]
        set min_without [expr {min($min_without, $without)}]
        if {$now < 0} {
            incr fail_now
        }
        if {$without < 0} {
            incr fail_without
        }
        if {$without < $margin} {
            incr short_without
        }
    }
    puts [format "gate hold: %-62s %6d %8.1f %8.1f %7d %7d %7d" $register [llength $rows] $min_now $min_without \
        $fail_now $fail_without $short_without]
}
