# Checks on the globally placed design: constraints, macros and supplies (STAGE, REPORT_DIR)

source flow/setup.tcl
source flow/settings.tcl
set_thread_count $thread_count
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)

read_db $result_dir/$stage.odb
source flow/read_views.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report_dir/check_setup.txt
set report [open $report_dir/check_setup.txt]
foreach line [split [read $report] \n] {
    if {[string match "Warning:*" $line]} {
        lappend failures "constraints: [string range $line 9 end]"
    }
}
close $report

# Macros: placed and fixed, inside the core, on the grid, apart, R0 or MY
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
# Cells stand on their rails only once legalized, so the grid alone is checked before that.
set grid_only [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "ci check: FAIL $failure"
}
if {[llength $failures]} {
    puts "ci check: [llength $failures] failures"
    exit 1
}
puts "ci check: constraints, [expr {[llength $boxes] / 2}] macros and both supplies pass"
