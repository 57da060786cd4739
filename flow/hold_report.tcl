# Hold buffers of a database by endpoint class and by the corner that asked for them

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
source flow/hold_classes.tcl
set_thread_count $thread_count

read_db $::env(DB)
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [classify_hold_buffers] classes endpoints served
print_hold_table "hold classes" $classes

# Corners
# The buffers come out again and each one's endpoints are timed at both corners on placement estimates, as the
# repair after the clock tree saw them.
set names [dict keys $classes]
if {[llength $names]} {
    remove_buffers {*}$names
}
estimate_parasitics -placement
set slow [hold_failing slow $hold_margin]
set fast [hold_failing fast $hold_margin]
set table [dict create]
dict for {buffer keys} $served {
    set at_slow 0
    set at_fast 0
    foreach key $keys {
        set at_slow [expr {$at_slow || [dict exists $slow $key]}]
        set at_fast [expr {$at_fast || [dict exists $fast $key]}]
    }
    set corner [expr {$at_slow && $at_fast ? "both" : $at_slow ? "slow" : $at_fast ? "fast" : "neither"}]
    dict incr table "[dict get $classes $buffer] $corner"
}
puts "hold corners: endpoints below the margin without buffers, slow [dict size $slow], fast [dict size $fast]"
foreach class $hold_class_order {
    set line [format "hold corners:   %-8s" $class]
    foreach corner {slow fast both neither} {
        set count [expr {[dict exists $table "$class $corner"] ? [dict get $table "$class $corner"] : 0}]
        append line [format " %s %5d" $corner $count]
    }
    puts $line
}

# Ports and other pins by name
set groups [dict create]
dict for {key class} $endpoints {
    if {[lindex $class 0] in {port other between}} {
        dict incr groups $class
    }
}
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    puts "hold endpoints: $group $count"
}
