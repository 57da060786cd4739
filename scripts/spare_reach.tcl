# Reach of the spare cells from each unit of the spare plan, and the setup cost of a fix through them (openroad; DEF,
# CORNER, SPEF or none for the placement estimate, CORE_PERIOD_PS and CONFIG_PERIOD_PS for the constraints)

source flow/setup.tcl
source flow/settings.tcl

foreach name {DEF CORNER} {
    if {![info exists ::env($name)]} {
        puts "spare reach: FAIL $name is not set"
        exit 1
    }
}
if {![info exists spare_plan]} {
    puts "spare reach: FAIL the settings hold no spare plan (GRADE_SETTINGS)"
    exit 1
}
set corner $::env(CORNER)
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

# Parasitics
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
if {$spef ne ""} {
    read_spef -corner $corner $spef

    # Every driver with a load takes its wires from the SPEF. Unused adder carry outputs, tie cells and the spares'
    # open outputs have none.
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        puts "spare reach: FAIL no parasitic annotation report"
        exit 1
    }
    set unannotated 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string match "${spare_prefix}*" $name]} {
            continue
        }
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
    if {$unannotated} {
        puts "spare reach: FAIL $unannotated drivers with loads have no wires in $spef"
        exit 1
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set parasitics "SPEF $spef, propagated clocks"
} else {
    read_sdc constraints/func.sdc
    estimate_parasitics -placement
    set parasitics "placement estimate (no SPEF), ideal clocks"
}

puts [format "spare reach: %s, clk %.0f ps, cfg_clk %.0f ps, DEF %s, %s" $corner \
    [get_property [get_clocks clk] period] [get_property [get_clocks cfg_clk] period] $::env(DEF) $parasitics]
set failures 0

# Leg wires
# A leg runs its horizontal part first, then its vertical part, on the two lowest signal layers with the
# resistance and capacitance per um that the layout's parasitic estimate uses.
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set wire [dict create]
foreach layer_name {M2 M3} {
    set layer [$tech findLayer $layer_name]
    set resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $layer $scene] * 1e9}]
    set direction [string tolower [$layer getDirection]]
    if {$resistance <= 0 || $capacitance <= 0} {
        puts "spare reach: FAIL $layer_name has no resistance or capacitance set"
        exit 1
    }
    dict set wire $direction [list $layer_name $resistance $capacitance]
    puts [format "spare reach: %s %s, %.2f ohm/um, %.4f fF/um" $layer_name $direction [expr {$resistance * 1e3}] \
        $capacitance]
}
if {![dict exists $wire horizontal] || ![dict exists $wire vertical]} {
    puts "spare reach: FAIL M2 and M3 do not give one horizontal and one vertical layer"
    exit 1
}

# Capacitance (fF) and Elmore delay (ps) of a leg of dx by dy um into a pin load (fF)
proc leg_wire {dx dy load} {
    lassign [dict get $::wire horizontal] name r_h c_h
    lassign [dict get $::wire vertical] name r_v c_v
    set capacitance [expr {$c_h * $dx + $c_v * $dy}]
    set delay [expr {$r_h * $dx * ($c_h * $dx / 2.0 + $c_v * $dy + $load) + $r_v * $dy * ($c_v * $dy / 2.0 + $load)}]
    list $capacitance $delay
}

# Spares by kind
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set kinds {NAND2x1 NOR2x1 AOI21x1 AO22x1 XOR2x2 INVx1 SDFHx1}
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} {
        continue
    }
    set kind [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
    set box [$inst getBBox]
    dict lappend spares $kind [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach kind $kinds {
    if {![dict exists $spares $kind]} {
        puts "spare reach: FAIL no spare $kind (no instance named ${spare_prefix}* of that cell)"
        incr failures
    }
}

# Registers of each unit and their worst setup path
set register_names {}
foreach cell [all_registers -cells] {
    lappend register_names [list [string map {\\ {}} [get_full_name $cell]] $cell]
}
set units {}
set groups [dict create]
foreach {unit pattern count flops} $spare_plan {
    lappend units $unit
    set cells {}
    foreach pair $register_names {
        if {[regexp $pattern [lindex $pair 0]]} {
            lappend cells [lindex $pair 1]
        }
    }
    set data_pins {}
    if {[llength $cells]} {
        set data_pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
    }
    if {![llength $data_pins]} {
        puts "spare reach: FAIL $unit: no register with a D input matches $pattern"
        incr failures
        continue
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $data_pins]
    if {![llength $paths]} {
        puts "spare reach: FAIL $unit: no setup path to its [llength $data_pins] registers"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        puts "spare reach: FAIL $unit: the worst path gives no slack"
        incr failures
        continue
    }
    dict set groups $unit [dict create registers [llength $data_pins] slack $slack end $end]
}

# Late arrival of a pin, the worse of rise and fall, or empty
proc late_arrival {pin} {
    set times {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set time [get_property $pin $property]
        if {[string is double -strict $time] && abs($time) < 1e9} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    tcl::mathfunc::max {*}$times
}

# Wire capacitance of a net as the timer sees it (fF), the larger figure of a range
proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "Wire capacitance: ($number)(?:-($number))?" $text -> low high]} {
        return ""
    }
    expr {$high eq "" ? $low : max($low, $high)}
}

# Pin capacitance from the library (fF)
proc pin_capacitance {pin} {
    set cell [get_cells -of_objects $pin]
    set library_pin [lindex [get_lib_pins "*/[get_property $cell ref_name]/[get_property $pin lib_pin_name]"] 0]
    get_property $library_pin capacitance
}

# Place of a pin (um)
proc pin_place {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clock-to-output delay of a register on the worst path to a pin, from the timer's report
proc clock_to_output {end output_pin} {
    with_output_to_variable text [list report_checks -to $end -path_delay max -format full -digits 3]
    set name [get_full_name $output_pin]
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+) \(} $line -> delay pin] && $pin eq $name} {
            return $delay
        }
    }
    return ""
}

# Trial of one fix
# The register's D moves behind the spare: the cut net takes the spare's input and a new net joins the spare's
# output to D. Both carry their leg's wire as a lumped load, so the timer gives the driver's slowdown and the spare's
# delay with their derate. The spare's other inputs are left open, since tied inputs could hold its output constant.
# The legs' Elmore delays are added outside the timer: a delay assigned to a net arc stays behind on the graph once
# the trial's arcs are removed. Everything goes back as it was, and the register's arrival must come back with it.
set leg_net spare_reach_leg
proc try_spare {unit spare input dx dy} {
    global block leg_net
    set group [dict get $::groups $unit]
    set end [dict get $group end]
    set net_name [dict get $group net]
    set driver [dict get $group driver]
    set cell [get_cells $spare]
    set input_pin [get_pins $spare/$input]
    set output_pin [get_pins -of_objects $cell -filter "direction == output"]
    set flop [expr {$input eq "D"}]
    set detached $input_pin
    if {!$flop} {
        set detached [get_pins -of_objects $cell -filter "direction == input"]
    }
    lassign [leg_wire $dx $dy [pin_capacitance $input_pin]] out_capacitance out_wire
    lassign [leg_wire $dx $dy [dict get $group end_capacitance]] back_capacitance back_wire

    set saved {}
    foreach pin $detached {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend saved $pin [get_full_name $net]
            disconnect_pin [get_full_name $net] $pin
        }
    }
    disconnect_pin $net_name $end
    connect_pin $net_name $input_pin
    odb::dbNet_create $block $leg_net
    connect_pin $leg_net $output_pin
    connect_pin $leg_net $end
    set_load [expr {[dict get $group wire_capacitance] + $out_capacitance}] [get_nets $net_name]
    set_load $back_capacitance [get_nets $leg_net]

    set times [dict create]
    foreach {key pin} [list driver $driver input $input_pin output $output_pin] {
        dict set times $key [late_arrival $pin]
    }
    if {$flop} {
        dict set times clock_to_output [clock_to_output $end $output_pin]
    }

    disconnect_pin $leg_net $end
    disconnect_pin $leg_net $output_pin
    odb::dbNet_destroy [$block findNet $leg_net]
    disconnect_pin $net_name $input_pin
    foreach {pin net} $saved {
        connect_pin $net $pin
    }
    connect_pin $net_name $end
    set_load [dict get $group wire_capacitance] [get_nets $net_name]

    dict for {key time} $times {
        if {$time eq ""} {
            error "no [string map {_ -} $key] time in the trial through $spare/$input"
        }
    }
    set restored [late_arrival $end]
    if {$restored eq "" || abs($restored - [dict get $group arrival]) > 0.01} {
        error "the register's arrival did not come back after the trial through $spare/$input ($restored ps)"
    }
    set driver_delay [expr {[dict get $times driver] - [dict get $group driver_arrival]}]
    set leg_out [expr {$driver_delay + $out_wire}]
    if {$flop} {
        set spare_delay [dict get $times clock_to_output]
        set cost [expr {max($leg_out, $spare_delay + $back_wire)}]
    } else {
        set spare_delay [expr {[dict get $times output] - [dict get $times input]}]
        set cost [expr {$leg_out + $spare_delay + $back_wire}]
    }
    dict create input $input leg_out $leg_out driver_delay $driver_delay out_capacitance $out_capacitance \
        out_wire $out_wire spare_delay $spare_delay back_capacitance $back_capacitance leg_back $back_wire cost $cost
}

# Method
puts "spare reach: place of a unit: the D pin of the register that ends the unit's worst setup path"
puts "spare reach: distance: Manhattan from that pin to the centre of the nearest spare of the kind,\
    run once out and once back"
puts "spare reach: cost = leg out + spare delay + leg back, timed with the spare wired into the netlist"
puts "spare reach: leg out: the driver's own slowdown at the leg's wire capacitance (its slope with load) plus the\
    leg's Elmore delay into the spare's input"
puts "spare reach: spare delay: its Liberty arc at $corner from the real input slew, loaded by the leg back and the\
    register's D pin, the slowest input of a gate"
puts "spare reach: leg back: the Elmore delay into the register's D pin, the spare's load being in its own delay"
puts "spare reach: the driver's and the spare's delays carry the constraints' late derate, the Elmore delays do not,\
    and the legs' vias and the slew that they lose are left out"
puts "spare reach: SDFHx1: the leg out ends at the spare's D in one cycle and its QN comes back the next, so the\
    cost is the larger of the leg out and clock-to-QN plus the leg back, with no credit for the clock-to-Q of the\
    register that the spare's output replaces"
puts "spare reach: slack left = worst slack - cost, marked ! where negative"

# Trials
set results [dict create]
foreach unit $units {
    if {![dict exists $groups $unit]} {
        continue
    }
    set end [dict get $groups $unit end]
    set net [get_nets -of_objects $end]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "spare reach: FAIL $unit: [get_full_name $end] has [llength $drivers] cell drivers"
        incr failures
        dict unset groups $unit
        continue
    }
    set driver [lindex $drivers 0]
    set wire_capacitance [wire_capacitance $net]
    if {$wire_capacitance eq ""} {
        puts "spare reach: FAIL $unit: no wire capacitance reported for [get_full_name $net]"
        incr failures
        dict unset groups $unit
        continue
    }

    # Driver slope, on lumped loads from the net's own wire capacitance
    set slope_step 5.0
    set_load [expr {$wire_capacitance + $slope_step}] $net
    set stepped [late_arrival $driver]
    set_load $wire_capacitance $net
    set driver_arrival [late_arrival $driver]
    set arrival [late_arrival $end]
    if {$stepped eq "" || $driver_arrival eq "" || $arrival eq ""} {
        puts "spare reach: FAIL $unit: no arrival at [get_full_name $driver] or [get_full_name $end]"
        incr failures
        dict unset groups $unit
        continue
    }
    lassign [pin_place $end] x y
    dict set groups $unit [dict merge [dict get $groups $unit] [dict create net [get_full_name $net] \
        driver $driver wire_capacitance $wire_capacitance end_capacitance [pin_capacitance $end] \
        driver_arrival $driver_arrival arrival $arrival slope [expr {($stepped - $driver_arrival) / $slope_step}] \
        x $x y $y]]
    puts [format "spare reach: %s: %d registers, worst slack %.1f ps at %s (%.2f, %.2f) um, driver %s (%s)\
        slope %.2f ps/fF" $unit [dict get $groups $unit registers] [dict get $groups $unit slack] \
        [get_full_name $end] $x $y [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
        [dict get $groups $unit slope]]

    foreach kind $kinds {
        if {![dict exists $spares $kind]} {
            continue
        }
        set nearest ""
        foreach spare [dict get $spares $kind] {
            lassign $spare name spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $name $distance [expr {abs($spare_x - $x)}] [expr {abs($spare_y - $y)}]]
            }
        }
        lassign $nearest name distance dx dy
        if {$kind eq [regsub {_ASAP7.*} $spare_flop {}]} {
            set inputs D
        } else {
            set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
                get_property $pin lib_pin_name
            }]
        }
        set worst ""
        foreach input $inputs {
            if {[catch {try_spare $unit $name $input $dx $dy} trial]} {
                puts "spare reach: FAIL $unit $kind: $trial"
                incr failures
                set worst ""
                break
            }
            if {$worst eq "" || [dict get $trial cost] > [dict get $worst cost]} {
                set worst $trial
            }
        }
        if {$worst eq ""} {
            continue
        }
        dict set worst spare $name
        dict set worst distance $distance
        dict set worst left [expr {[dict get $groups $unit slack] - [dict get $worst cost]}]
        dict set results $unit $kind $worst
        puts [format "spare reach: %s %s: %s/%s at %.1f um, leg out %.1f ps (driver %.1f, wire %.1f at %.2f fF),\
            spare %.1f ps, leg back %.1f ps (%.2f fF), cost %.1f ps, slack left %.1f ps" $unit $kind $name \
            [dict get $worst input] $distance [dict get $worst leg_out] [dict get $worst driver_delay] \
            [dict get $worst out_wire] [dict get $worst out_capacitance] [dict get $worst spare_delay] \
            [dict get $worst leg_back] [dict get $worst back_capacitance] [dict get $worst cost] \
            [dict get $worst left]]
    }
}

# Table
set header [format "%-18s %9s %8s" group registers slack]
set units_line [format "%-18s %9s %8s" "" "" ps]
foreach kind $kinds {
    append header [format " %14s" $kind]
    append units_line [format " %6s %7s" um ps]
}
puts ""
puts $header
puts $units_line
set negative {}
foreach unit $units {
    if {![dict exists $results $unit]} {
        continue
    }
    set line [format "%-18s %9d %8.1f" $unit [dict get $groups $unit registers] [dict get $groups $unit slack]]
    set short {}
    foreach kind $kinds {
        if {![dict exists $results $unit $kind]} {
            append line [format " %14s" -]
            continue
        }
        set result [dict get $results $unit $kind]
        set mark " "
        if {[dict get $result left] < 0} {
            set mark !
            lappend short [format "%s %.1f" $kind [dict get $result left]]
        }
        append line [format " %6.1f %6.1f%s" [dict get $result distance] [dict get $result cost] $mark]
    }
    puts $line
    if {[llength $short]} {
        lappend negative "$unit ([join $short {, }])"
    }
}
puts ""

if {$failures} {
    puts "spare reach: FAIL, $failures failures"
    exit 1
}
if {[llength $negative]} {
    puts "spare reach: done, [dict size $results] groups, [llength $kinds] kinds, negative slack left in\
        [llength $negative]: [join $negative {; }]"
} else {
    puts "spare reach: done, [dict size $results] groups, [llength $kinds] kinds, no negative slack left"
}
