# Skew and insertion delay of each clock at every register and macro clock pin, at both corners or at CORNER alone
# (openroad; DEF, optional SPEF, optional LIMITS as "skew_ps latency_ps", optional CORNER as SS, TT or FF)

source flow/setup.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(CORNER)]} {
    # One corner a session, as sign-off times each
    set corners [list $::env(CORNER)]
    define_corners $::env(CORNER)
    foreach lib [kit_libs $::env(CORNER)] {
        read_liberty -corner $::env(CORNER) $lib
    }
    source $kit_dir/setRC.tcl
} else {
    set corners {slow fast}
    source flow/read_corners.tcl
}

# One set of extraction rules serves every corner.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef [file rootname $::env(DEF)].spef
    write_spef $spef
}
foreach corner $corners {
    read_spef -corner $corner $spef
}

# The port budgets take their reference registers from the extracted trees.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Rising-edge arrival at one clock pin and corner (ps), midway between early and late as sign-off takes it
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2}]]
        }
    }
    return {}
}

# Clock pins by clock and kind: registers, and macros
set groups [dict create]
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
                dict lappend groups macros [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
# The registers of the gates that gate_leads taps early are led on purpose: they form a group of their own, whose
# lead over the other registers is held to its aim, and stay out of the balanced group's skew.
set led_aims [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern lead} $gate_leads {
        if {[string match $pattern $name]} {
            set nets [list [[$inst findITerm GCLK] getNet]]
            for {set index 0} {$index < [llength $nets]} {incr index} {
                foreach iterm [[lindex $nets $index] getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                        lappend nets [[$load findITerm Y] getNet]
                    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                        dict set led_aims [string map {\\ {}} [$load getName]] $lead
                    }
                }
            }
            break
        }
    }
}
set most_lead [tcl::mathfunc::max 0 {*}[dict values $led_aims]]
set clock_stage_ps 20.0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] && ![dict exists $macros [get_full_name $cell]]} {
        if {[dict exists $led_aims [get_full_name $cell]]} {
            dict lappend groups led $pin
        } else {
            dict lappend groups registers $pin
        }
    }
}

set failures 0
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : ""}]
foreach corner $corners {
    set table [dict create]
    set named [dict create]
    dict for {kind pins} $groups {
        foreach pin $pins {
            set found [arrival $pin $corner]
            if {![llength $found]} {
                continue
            }
            lassign $found clock time
            dict lappend table "$clock $kind" $time
            dict lappend named "$clock $kind" [list $time [get_full_name $pin]]
        }
    }
    dict for {key times} [lsort -stride 2 -index 0 $table] {
        set times [lsort -real $times]
        set low [lindex $times 0]
        set high [lindex $times end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock report: %-4s %-8s %-9s %6d pins  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
            $corner {*}$key [llength $times] $low $high $mean [expr {$high - $low}]]
        dict set means $corner $key $mean
        set ranked [lsort -real -index 0 [dict get $named $key]]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            puts [format "clock report: %-4s %-8s %-9s %6.1f ps at %s" $corner {*}$key {*}$entry]
        }
        if {$limits ne "" && [lindex $key 1] eq "registers"} {
            lassign $limits skew_limit latency_limit
            if {$high - $low > $skew_limit || $high > $latency_limit} {
                puts "clock report: FAIL $corner [lindex $key 0] skew [format %.1f [expr {$high - $low}]] ps\
                    (limit $skew_limit), insertion [format %.1f $high] ps (limit $latency_limit)"
                incr failures
            }
        }
    }
    foreach clock [lsort -unique [lmap key [dict keys [dict get $means $corner]] {lindex $key 0}]] {
        # Led registers: no later than the balanced registers' latest and no earlier than their earliest less the
        # largest aim and a stage
        if {[dict exists $means $corner "$clock led"] && $limits ne ""} {
            set led_times [lsort -real [dict get $table "$clock led"]]
            set times [lsort -real [dict get $table "$clock registers"]]
            set floor [expr {[lindex $times 0] - $most_lead - $clock_stage_ps}]
            if {[lindex $led_times end] > [lindex $times end] || [lindex $led_times 0] < $floor} {
                puts "clock report: FAIL $corner $clock led registers [format %.1f [lindex $led_times 0]] to\
                    [format %.1f [lindex $led_times end]] ps, outside [format %.1f $floor] to\
                    [format %.1f [lindex $times end]] ps"
                incr failures
            }
        }
        if {[dict exists $means $corner "$clock macros"]} {
            puts [format "clock report: %-4s %-8s macros ahead of registers by %.1f ps on average" $corner $clock \
                [expr {[dict get $means $corner "$clock registers"] - [dict get $means $corner "$clock macros"]}]]
        }
    }
}
if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
puts "clock report: done"
