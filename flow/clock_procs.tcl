# Clock tree queries shared by the clock tree and routing stages

# Pin of an odb instance terminal, as the timer names it
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the rising clock edge at a pin (ps), at one corner
proc pin_arrival {iterm {corner ""}} {
    set options {}
    if {$corner ne ""} {
        lappend options -scene $corner
    }
    with_output_to_variable text [list report_arrival {*}$options -digits 3 [sta_pin $iterm]]
    foreach line [split $text \n] {
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return $late
        }
    }
    return 0.0
}

proc mean_arrival {iterms {corner ""}} {
    if {![llength $iterms]} {
        return 0.0
    }
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm $corner]}]
    }
    expr {$sum / [llength $iterms]}
}

# Clock nets below a net, through the cells that the pattern names, the net itself first
proc tree_nets {root {cells BUF|INV|ICG}} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp "^($cells)" [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $nets
}

# Register clock pins below a net
proc register_clock_pins {root} {
    set pins {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Hold buffers that repair added, and those of them that drive a macro input
proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc count_hold_buffers {} {
    llength [hold_buffers]
}

# A macro input counts once however many hold buffers stand in front of it.
proc count_macro_hold_buffers {} {
    set buffers 0
    set inputs [dict create]
    foreach inst [hold_buffers] {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set chain [list $net]
        set macro_pins {}
        for {set index 0} {$index < [llength $chain]} {incr index} {
            foreach iterm [[lindex $chain $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    lappend macro_pins "[$load getName]/[[$iterm getMTerm] getName]"
                } elseif {[string match hold* [$load getName]]} {
                    lappend chain [[$load findITerm Y] getNet]
                }
            }
        }
        if {[llength $macro_pins]} {
            incr buffers
            foreach pin $macro_pins {
                dict set inputs $pin 1
            }
        }
    }
    list $buffers [dict size $inputs]
}

# Tree net of a clock, driven by a tree buffer or by the clock gate at the tree's root, within reach of a point
# (dbu), whose driver's arrival plus the buffer delay and the wire from there lies closest to the target (ps).
# Returns the net and its driver's place.
proc pick_tree_net {root x y target} {
    set dbu [[ord::get_db_block] getDefUnits]
    set best [list $root $x $y]
    set best_cost 1e9
    foreach net [tree_nets $root BUF|INV] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]
            || [string match *_clock_buffer* [[$driver getInst] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $::macro_clock_reach} {
            continue
        }
        set arrival [expr {[pin_arrival $driver slow] + $::macro_buffer_delay + $distance * $::macro_clock_ps_per_um}]
        set cost [expr {abs($arrival - $target)}]
        if {$cost < $best_cost} {
            set best [list $net $driver_x $driver_y]
            set best_cost $cost
        }
    }
    return $best
}
