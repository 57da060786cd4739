# Timing of release 1.5's change at one corner (openroad; DEF, SPEF, CORNER, GRADE_SETTINGS and the grade's periods).
# On release 1.4's layout (MODE estimate) the spares are wired into the timer with each new leg as a lumped load,
# as the section Spare cells costs a fix. On release 1.5's layout (MODE routed) the routed wires are read as they are.

source flow/setup.tcl
source flow/settings.tcl
source grade900_eco1/gates.tcl
foreach name {DEF SPEF CORNER MODE} {
    if {![info exists ::env($name)]} {
        puts "eco cost: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
define_corners $corner
foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
}
source $kit_dir/setRC.tcl
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set check [expr {$corner eq "FF" ? "min" : "max"}]
puts "eco cost: $mode, $corner, [expr {$check eq "max" ? "setup" : "hold"}], DEF $::env(DEF), SPEF $::env(SPEF)"

# Paths of the change: into the two registers whose next state changes, and through every net that the change taps
set points [list \
    [list "status_q\[8\] to rdata_q\[8\] (clk, 1,111 ps)" -from [get_cells {csr.status_q[8]$_DFF_P_}] \
        -to [get_pins {csr.rdata_q[8]$_DFF_P_/D}]] \
    [list "read_word_q to rdata_q\[8\] (cfg_clk, 2,222 ps)" -from [get_cells {csr.read_word_q*}] \
        -to [get_pins {csr.rdata_q[8]$_DFF_P_/D}]] \
    [list "into bresp_q\[1\] (cfg_clk, 2,222 ps)" -to [get_pins {csr.bresp_q[1]$_DFFE_PP_/D}]]]
foreach term $eco_terms {
    set net [dict get $term net]
    lappend points [list "through $net" -through [get_nets $net]]
}
proc worst {arguments} {
    set paths [find_timing_paths -path_delay $::check -group_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set before {}
foreach point $points {
    lappend before [worst [lrange $point 1 end]]
}

# Leg wires, as in the spare reach: M2 and M3 at the parasitic estimate's values, Manhattan from the spare's pin to
# the nearest pin of the net that it joins
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
foreach layer_name {M2 M3} {
    set layer [$tech findLayer $layer_name]
    dict set wire [string tolower [$layer getDirection]] [list [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
        [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
}
proc leg_capacitance {dx dy} {
    lassign [dict get $::wire horizontal] r_h c_h
    lassign [dict get $::wire vertical] r_v c_v
    expr {$c_h * $dx + $c_v * $dy}
}
proc pin_place {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "Wire capacitance: ($number)(?:-($number))?" $text -> low high]} {
        return 0
    }
    expr {$high eq "" ? $low : max($low, $high)}
}
proc nearest_leg {pin net} {
    lassign [pin_place $pin] x y
    set best ""
    foreach other [get_pins -of_objects $net] {
        lassign [pin_place $other] ox oy
        set length [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length [expr {abs($ox - $x)}] [expr {abs($oy - $y)}]]
        }
    }
    return $best
}

if {$mode eq "estimate"} {
    set loads [dict create]
    foreach spare $eco_spares {
        set cell [get_cells [dict get $spare use]]
        set output_pin [get_pins -of_objects $cell -filter "direction == output"]
        set output [dict get $spare output]
        dict for {input net_name} [dict get $spare inputs] {
            set pin [get_pins [dict get $spare use]/$input]
            set tie [get_nets -of_objects $pin]
            disconnect_pin [get_full_name $tie] $pin
            set net [get_nets $net_name]
            lassign [nearest_leg $pin $net] length dx dy
            dict set loads $net_name [expr {[dict exists $loads $net_name] ? [dict get $loads $net_name] : \
                [wire_capacitance $net]} + [leg_capacitance $dx $dy]]
            connect_pin $net_name $pin
            puts [format "eco cost: leg %s to %s/%s, %.2f um" $net_name [dict get $spare use] $input $length]
        }
        odb::dbNet_create $block $output
        connect_pin $output $output_pin
        set capacitance 0
        foreach load [dict get $spare loads] {
            lassign $load inst pin_name
            set pin [get_pins $inst/$pin_name]
            set old [get_nets -of_objects $pin]
            disconnect_pin [get_full_name $old] $pin
            connect_pin $output $pin
            lassign [pin_place $pin] x y
            lassign [pin_place $output_pin] ox oy
            set capacitance [expr {$capacitance + [leg_capacitance [expr {abs($ox - $x)}] [expr {abs($oy - $y)}]]}]
            puts [format "eco cost: leg %s to %s, %.2f um" $output $inst/$pin_name [expr {abs($ox - $x) + abs($oy - $y)}]]
        }
        dict set loads $output $capacitance
    }
    dict for {net_name capacitance} $loads {
        set_load $capacitance [get_nets $net_name]
    }
}

# Table
puts [format "%-52s %9s %9s %9s  %s" "path" "before" "after" "change" "worst end after"]
set index 0
set failures 0
foreach point $points {
    set after [worst [lrange $point 1 end]]
    lassign [lindex $before $index] slack_before
    lassign $after slack_after end
    incr index
    if {$slack_after eq "" || $slack_before eq ""} {
        puts "eco cost: FAIL no path [lindex $point 0]"
        incr failures
        continue
    }
    puts [format "%-52s %9.1f %9.1f %9.1f  %s" [lindex $point 0] $slack_before $slack_after \
        [expr {$slack_after - $slack_before}] $end]
    if {$slack_after < 0} {
        incr failures
    }
}
puts "eco cost: [expr {$failures ? "FAIL, $failures paths miss or are missing" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
