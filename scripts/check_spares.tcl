# Holds the spare cells of a placed or routed aec to their plan (openroad; DEF, optional REPORT)

source flow/setup.tcl
source flow/settings.tcl
set failures {}
set lines {}
proc fail {text} { lappend ::failures $text }
proc say {text} { lappend ::lines "check spares: $text" }

if {![info exists spare_plan]} {
    puts "FAIL the settings hold no spare plan, so there is nothing to check against"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { format %.2f [expr {$value / double($::dbu)}] }
say "DEF $::env(DEF)"

# Cell kinds
set physical_masters [concat $decap_cells $fill_cells [list $tap_cell]]
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master getName] in $::physical_masters}
}
proc short_name {master_name} { regsub {_ASAP7.*} $master_name {} }
set kinds {}
foreach master_name [concat $spare_gates [list $spare_tie_low $spare_tie_high $spare_flop]] {
    if {[short_name $master_name] ni $kinds} {
        lappend kinds [short_name $master_name]
    }
}

# Planned spares
# Each name maps to its unit, group, master and role (gate, low, high or flop).
set plan [dict create]
set group_count 0
foreach {unit pattern groups flops} $spare_plan {
    for {set group 0} {$group < $groups} {incr group} {
        set group_name "${spare_prefix}${unit}_$group"
        incr group_count
        dict set plan "${group_name}_tie_low" [list $unit $group_name $spare_tie_low low]
        dict set plan "${group_name}_tie_high" [list $unit $group_name $spare_tie_high high]
        set index 0
        foreach master_name $spare_gates {
            dict set plan "${group_name}_[short_name $master_name]_$index" [list $unit $group_name $master_name gate]
            incr index
        }
        for {set flop 0} {$flop < $flops} {incr flop} {
            dict set plan "${group_name}_flop_$flop" [list $unit $group_name $spare_flop flop]
        }
    }
}
say "plan: $group_count groups, each of [llength $spare_gates] gates, two tie cells and its flops, [dict size $plan]\
    cells in all"

# Spares that a metal-only change has taken into the logic, each with the connections that it must have
set in_use [dict create]
if {[info exists ::env(SPARES_IN_USE)]} {
    source $::env(SPARES_IN_USE)
    foreach spare $eco_spares {
        dict set in_use [dict get $spare use] $spare
    }
    say "spares in use, from $::env(SPARES_IN_USE): [join [dict keys $in_use] {, }]"
}

# Spares, macros and unit cells
set spares [dict create]
set macros {}
set cell_count 0
set cell_area 0
foreach {unit pattern groups flops} $spare_plan {
    dict set unit_x $unit {}
    dict set unit_y $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[is_physical $master]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ${spare_prefix}* $name]} {
        dict set spares $name $inst
        continue
    }
    set box [$inst getBBox]
    foreach {unit pattern groups flops} $spare_plan {
        if {[regexp $pattern $name]} {
            dict lappend unit_x $unit [expr {([$box xMin] + [$box xMax]) / 2}]
            dict lappend unit_y $unit [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
}

# Missing and unplanned spares
dict for {name entry} $plan {
    set master_name [lindex $entry 2]
    if {![dict exists $spares $name]} {
        fail "missing spare $name ($master_name)"
    } elseif {[[[dict get $spares $name] getMaster] getName] ne $master_name} {
        fail "spare $name is a [[[dict get $spares $name] getMaster] getName], not a $master_name"
    }
}
dict for {name inst} $spares {
    if {![dict exists $plan $name]} {
        fail "cell $name has the spare prefix but is not in the plan"
        dict unset spares $name
    }
}

# Table by unit and kind
foreach {unit pattern groups flops} $spare_plan {
    foreach kind [concat $kinds cells area] {
        dict set table $unit $kind 0
    }
}
set spare_area 0
dict for {name inst} $spares {
    set unit [lindex [dict get $plan $name] 0]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set spare_area [expr {$spare_area + $area}]
    set kind [short_name [$master getName]]
    dict set table $unit $kind [expr {[dict get $table $unit $kind] + 1}]
    dict set table $unit cells [expr {[dict get $table $unit cells] + 1}]
    dict set table $unit area [expr {[dict get $table $unit area] + $area}]
}
say "spares by unit and cell kind, as found in the DEF:"
set header [format %-18s unit]
foreach kind $kinds {
    append header [format " %[string length $kind]s" $kind]
}
lappend lines [append header [format " %6s %7s" cells um2]]
foreach {unit pattern groups flops} $spare_plan {
    set row [format %-18s $unit]
    foreach kind $kinds {
        append row [format " %[string length $kind]d" [dict get $table $unit $kind]]
    }
    lappend lines [append row [format " %6d %7.2f" [dict get $table $unit cells] \
        [expr {[dict get $table $unit area] / double($dbu * $dbu)}]]]
}
set row [format %-18s total]
foreach kind $kinds {
    set sum 0
    foreach {unit pattern groups flops} $spare_plan {
        incr sum [dict get $table $unit $kind]
    }
    append row [format " %[string length $kind]d" $sum]
}
lappend lines [append row [format " %6d %7.2f" [dict size $spares] [expr {$spare_area / double($dbu * $dbu)}]]]
say "[dict size $spares] spares of [format %.2f [expr {$spare_area / double($dbu * $dbu)}]] um2 are\
    [format %.2f [expr {100.0 * [dict size $spares] / max($cell_count, 1)}]]% of the $cell_count standard cells\
    and [format %.2f [expr {100.0 * $spare_area / max($cell_area, 1)}]]% of their\
    [format %.2f [expr {$cell_area / double($dbu * $dbu)}]] um2 (spares counted in, macros, fill, decap and tap\
    cells left out)"

# Regions
# A unit's region is the box of its own cells' centres from the 2nd to the 98th percentile in x and in y, grown by
# 10 um on each side.
set margin [expr {10 * $dbu}]
set regions [dict create]
foreach {unit pattern groups flops} $spare_plan {
    set xs [lsort -integer [dict get $unit_x $unit]]
    set ys [lsort -integer [dict get $unit_y $unit]]
    set count [llength $xs]
    if {!$count} {
        fail "unit $unit has no cells matching $pattern, so it has no region"
        continue
    }
    set low [expr {int(floor(0.02 * ($count - 1)))}]
    set high [expr {int(ceil(0.98 * ($count - 1)))}]
    set region [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
        [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
    dict set regions $unit $region
    lassign $region x0 y0 x1 y1
    say "region of $unit: x [microns $x0] to [microns $x1] um, y [microns $y0] to [microns $y1] um, from $count cells"
}

# Placement
set halo [expr {round($macro_halo * $dbu)}]
dict for {name inst} $spares {
    set unit [lindex [dict get $plan $name] 0]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare $name is [$inst getPlacementStatus], not FIRM"
    }
    set box [$inst getBBox]
    if {[dict exists $regions $unit]} {
        lassign [dict get $regions $unit] x0 y0 x1 y1
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {$dx || $dy} {
            fail "spare $name is [microns [expr {hypot($dx, $dy)}]] um outside the region of unit $unit\
                (x [microns $x0] to [microns $x1] um, y [microns $y0] to [microns $y1] um)"
        }
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fail "spare $name stands inside the $macro_halo um halo of macro [string map {\\ {}} [$macro getName]]"
        }
    }
}
say "placement: each spare must be FIRM (FIXED in the DEF), have its centre inside its unit's region, and keep out\
    of the $macro_halo um halo of all [llength $macros] macros"

# Tie nets
# A group's tie net is the net on its tie cell's output, which must be its one driver. It reaches no port and no
# pin outside the spares.
set tie_nets [dict create]
dict for {name entry} $plan {
    lassign $entry unit group_name master_name role
    if {$role ni {low high} || ![dict exists $spares $name]} {
        continue
    }
    set output [[dict get $spares $name] getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        fail "tie cell $name drives no net"
        continue
    }
    dict set tie_nets $group_name $role $net
    foreach port [$net getBTerms] {
        fail "tie net [$net getName] reaches port [$port getName]"
    }
    foreach iterm [$net getITerms] {
        set owner [string map {\\ {}} [[$iterm getInst] getName]]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $owner ne $name} {
            fail "tie net [$net getName] has a second driver, $owner/$pin"
        } elseif {![dict exists $spares $owner]} {
            fail "tie net [$net getName] reaches $owner/$pin, which is no spare pin"
        }
    }
}

# Gate and flop pins
# Inputs of the AND-type gates are on the group's tie-high net, the other inputs and the flops' D, SI and SE on
# its tie-low net. Gate outputs and the flops' QN are open.
dict for {name entry} $plan {
    lassign $entry unit group_name master_name role
    if {$role ni {gate flop} || ![dict exists $spares $name]} {
        continue
    }
    set level low
    foreach pattern $spare_high_inputs {
        if {$role eq "gate" && [string match $pattern $master_name]} {
            set level high
        }
    }
    set tie_net [expr {[dict exists $tie_nets $group_name $level] ? [dict get $tie_nets $group_name $level] : ""}]
    if {[dict exists $in_use $name]} {
        set spare [dict get $in_use $name]
        foreach iterm [[dict get $spares $name] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$iterm getIoType] eq "OUTPUT"} {
                set wanted [dict get $spare output]
            } elseif {[dict exists $spare inputs $pin]} {
                set wanted [dict get $spare inputs $pin]
            } else {
                set wanted [expr {$tie_net eq "" ? "its tie net" : [$tie_net getName]}]
            }
            if {$on ne $wanted} {
                fail "spare in use $name pin $pin is on $on, not on $wanted"
            }
        }
        set output_net [$block findNet [dict get $spare output]]
        foreach load [dict get $spare loads] {
            lassign $load load_name load_pin
            set load_inst [$block findInst $load_name]
            if {$load_inst eq "NULL" || $output_net eq "NULL"
                || [[$load_inst findITerm $load_pin] getNet] ne $output_net} {
                fail "spare in use $name does not drive $load_name/$load_pin"
            }
        }
        continue
    }
    foreach iterm [[dict get $spares $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && $role eq "flop"} {
                fail "spare flop $name is on a scan chain: its $pin drives $on"
            } elseif {$net ne "NULL"} {
                fail "spare $name output $pin is on $on"
            }
        } elseif {$role eq "flop" && $pin eq "CLK"} {
            continue
        } elseif {$net eq "NULL" || $net ne $tie_net} {
            if {$role eq "flop" && $pin in {SI SE}} {
                fail "spare flop $name is on a scan chain: its $pin is on $on, not on its group's tie-low net"
            } else {
                fail "spare $name input $pin is on $on, not on its group's tie-$level net"
            }
        }
    }
}
if {[dict size $in_use]} {
    say "in use: [dict size $in_use] spares must have each input that the change names on its net, every other\
        input on its group's tie net, and drive the new net and the pins that the change names"
}
say "ties: each gate input must be on its group's tie net (high for [join $spare_high_inputs {, }], low for the\
    rest), each tie net driven by its tie cell alone and reaching spare pins only, and each gate output open"

# Flop clocks
# From each flop's CLK back through nets of one driver to the clock port, with only buffers and inverters on the
# way and never a clock gate.
set deepest 0
dict for {name entry} $plan {
    if {[lindex $entry 3] ne "flop" || ![dict exists $spares $name]} {
        continue
    }
    set iterm [[dict get $spares $name] findITerm CLK]
    set cells 0
    set problem ""
    while {$problem eq ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set problem "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
            break
        }
        set ports [lmap port [$net getBTerms] {$port getName}]
        if {$ports eq [list $core_clock_port]} {
            break
        } elseif {[llength $ports]} {
            set problem "net [$net getName] comes from port [join $ports {, }]"
            break
        }
        set drivers [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}]
        if {[llength $drivers] != 1} {
            set problem "net [$net getName] has [llength $drivers] drivers"
            break
        }
        set driver [[lindex $drivers 0] getInst]
        set driver_master [[$driver getMaster] getName]
        if {[string match ICG* $driver_master]} {
            set problem "net [$net getName] comes from clock gate [$driver getName]"
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $driver_master]} {
            set problem "net [$net getName] comes from [$driver getName], a $driver_master"
        } elseif {[incr cells] > 64} {
            set problem "more than 64 buffers and inverters from the port"
        } else {
            set iterm [lindex [lmap pin [$driver getITerms] {if {[$pin isInputSignal]} {set pin} else continue}] 0]
        }
    }
    if {$problem ne ""} {
        fail "spare flop $name CLK does not come from $core_clock_port through buffers and inverters alone: $problem"
    }
    set deepest [expr {max($deepest, $cells)}]
}
say "clocks: each spare flop's CLK must come from port $core_clock_port through buffers and inverters alone, never a\
    clock gate (here through at most $deepest), and its QN must be open and SI, SE on the tie-low net, off every\
    scan chain"

# Pin access
# A pin is reached from M2 by a V1 via on its M1, or on M2 itself where the cell draws part of the pin there (D
# and SI of the scan flop). The router's pin access takes no list of cells and needs a quarter of an hour for the
# whole block with 4 threads, so every other cell is removed first, in memory only. An open pin gets a net of its
# own, because the router gives no access point to a pin that no cell of its kind connects.
set started [clock seconds]
foreach inst [$block getInsts] {
    if {![dict exists $spares [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set pins 0
set opened 0
dict for {name inst} $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]_access"]
            incr opened
        }
    }
}
set judged 0
if {$pins} {
    set_routing_layers -signal $signal_layers
    # The router stops at the first pin that it cannot reach, so that pin is taken from its message.
    if {[catch {tee -variable access_log pin_access} message]} {
        set blocked [regexp -inline -all {No access point for (\S+)/(\S+)} $access_log]
        foreach {line name pin} $blocked {
            fail "spare $name pin $pin has no access point, and the router's pin access stopped there ($message)"
        }
        if {![llength $blocked]} {
            fail "the router's pin access stopped: $message"
        }
    } else {
        dict for {name inst} $spares {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                incr judged
                set reached 0
                foreach point [$iterm getPrefAccessPoints] {
                    set layer [[$point getLayer] getName]
                    if {($layer eq "M1" && [$point hasAccess UP]) || $layer eq "M2"} {
                        set reached 1
                    }
                }
                if {!$reached} {
                    fail "spare $name pin [[$iterm getMTerm] getName] has no access point from M2"
                }
                if {[dict exists $in_use $name]} {
                    # Access points are kept in the cell's own frame, so they are mirrored by the orientation.
                    set box [$inst getBBox]
                    set width [[$inst getMaster] getWidth]
                    set height [[$inst getMaster] getHeight]
                    set orient [$inst getOrient]
                    set places [lmap point [$iterm getPrefAccessPoints] {
                        lassign [$point getPoint] x y
                        if {$orient in {MY R180}} {
                            set x [expr {$width - $x}]
                        }
                        if {$orient in {MX R180}} {
                            set y [expr {$height - $y}]
                        }
                        format "%s (%.3f, %.3f)" [[$point getLayer] getName] \
                            [expr {([$box xMin] + $x) / double($dbu)}] [expr {([$box yMin] + $y) / double($dbu)}]
                    }]
                    say "access of $name/[[$iterm getMTerm] getName]: [join $places {, }]"
                }
            }
        }
    }
}
say "pin access: each of the $pins signal pins of the spares must have a preferred access point on M1 with a via\
    up to M2, or on the pin's own M2; $judged judged from the router's pin access on the spares alone ($opened open\
    pins given a net of their own), [expr {[clock seconds] - $started}] s"

# Verdict
foreach failure [lrange $failures 0 99] {
    lappend lines "FAIL $failure"
}
if {[llength $failures] > 100} {
    say "[expr {[llength $failures] - 100}] more failures not shown"
}
if {[llength $failures]} {
    say "[llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
} else {
    say pass
}
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) w]
    puts $report [join $lines \n]
    close $report
}
exit [expr {[llength $failures] ? 1 : 0}]
