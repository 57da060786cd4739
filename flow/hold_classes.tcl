# Hold buffers by the endpoint that needed them and by the corner that asked for them

# Nearest clock gate above a clock pin, or the clock port for a register on the free tree
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [$net get1stBTerm]
        if {$port ne "NULL"} {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock pin of the register or macro that launches the worst short path into a pin, or the port it starts at
proc hold_start {iterm} {
    set block [ord::get_db_block]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    if {[set port [$block findBTerm $start]] ne "NULL"} {
        return $port
    }
    set cut [string last / $start]
    set inst [$block findInst [string range $start 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach name {CLK clk rclk wclk} {
        set clock [$inst findITerm $name]
        if {$clock ne "NULL"} {
            return $clock
        }
    }
    return ""
}

# Class of the endpoint of the worst short path through a pin of logic
proc hold_class_through {iterm} {
    set block [ord::get_db_block]
    set pin [sta_pin $iterm]
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "other unconstrained"
    }
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    if {[set port [$block findBTerm $end]] ne "NULL"} {
        return "port [regsub {_.*} $end {}]"
    }
    set cut [string last / $end]
    set inst [$block findInst [string range $end 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        return "other $end"
    }
    hold_class [$inst findITerm [string range $end [expr {$cut + 1}] end]]
}

# Class of a hold endpoint: scan (SI), macro input, port (output, or a D pin fed from an input port), D pins
# between registers of two gated subtrees or within one, or other pins
proc hold_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
        return [hold_class_through $iterm]
    }
    if {$pin eq "SI"} {
        return scan
    }
    if {$pin ne "D"} {
        return "other $pin"
    }
    set start [hold_start $iterm]
    if {$start eq ""} {
        return "other unconstrained"
    }
    if {[string match *dbBTerm* $start]} {
        return "port [regsub {_.*} [$start getName] {}]"
    }
    set start_root [clock_root $start]
    set end_root [clock_root [$inst findITerm CLK]]
    if {$start_root eq $end_root} {
        return within
    }
    return [list between "[regsub {\.[^.]*$} [string map {\\ {}} $start_root] {}] to [regsub {\.[^.]*$} [string map {\\ {}} $end_root] {}]"]
}

# Loads behind a hold buffer, through any further hold buffers: pins, and ports as dbBTerm
proc hold_loads {buffer} {
    set loads {}
    set nets [list [[$buffer findITerm Y] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL"} {
            continue
        }
        foreach port [$net getBTerms] {
            lappend loads $port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match hold* [[$iterm getInst] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Class of each hold buffer, by the first class in this order among its loads
set hold_class_order {macro port scan between within other}

proc classify_hold_buffers {} {
    set classes [dict create]
    set endpoints [dict create]
    set served [dict create]
    foreach buffer [hold_buffers] {
        set found {}
        set keys {}
        foreach load [hold_loads $buffer] {
            if {[string match *dbBTerm* $load]} {
                lappend found port
                lappend keys [$load getName]
                dict set endpoints [$load getName] port
                continue
            }
            set key [get_full_name [sta_pin $load]]
            if {![dict exists $endpoints $key]} {
                dict set endpoints $key [hold_class $load]
            }
            lappend found [lindex [dict get $endpoints $key] 0]
            lappend keys $key
        }
        dict set served [$buffer getName] $keys
        set class other
        foreach candidate $::hold_class_order {
            if {$candidate in $found} {
                set class $candidate
                break
            }
        }
        dict set classes [$buffer getName] $class
    }
    list $classes $endpoints $served
}

# Endpoints whose hold slack at a corner lies below a margin (ps)
proc hold_failing {scene margin} {
    set failing [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $failing
}

proc print_hold_table {label classes} {
    set counts [dict create]
    foreach class $::hold_class_order {
        dict set counts $class 0
    }
    dict for {buffer class} $classes {
        dict incr counts $class
    }
    puts "$label: [dict size $classes] hold buffers"
    foreach class $::hold_class_order {
        puts [format "%s:   %-8s %6d" $label $class [dict get $counts $class]]
    }
}
