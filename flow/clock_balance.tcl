# Balance of the clk registers across the tree's branches, sourced by the respin's clock tree stage
# (flow/grade900_respin_cts.tcl) after the tree, the port registers' moves and the gate leads, before the macro taps
# and the matching of cfg_clk, which count from the balanced registers' mean arrival.
#
# The balanced registers are those of scripts/clock_report.tcl: every register of clk but the ones below the gates
# that gate_leads aims early. The tree builder balances each gated branch within itself, but the branches against
# each other only coarsely: an engine gate's whole branch of 2,940 registers can come 40 ps after the other engines'
# (release 1.6's trials at seeds 1 to 3, runs/respin.rst), and the ungated registers near the trunk's end come
# early. A branch here is everything below one gate whose own root is the trunk's tree (nested gates belong to the
# branch of the gate above them), or one leaf net of ungated registers.
#
# Each round times the branches at SS on the placement's wires. The aim is the latest mean arrival among the
# branches of at least balance_gate_least registers, as the first round finds it; a gate that gate_leads leads (at
# the trunk's tree) is aimed its lead before it. A branch whose mean lies more than half a buffer delay before its
# aim gets one delay buffer: in front of its gate's clock pin, or in front of the registers of its leaf net
# (other loads of that net stay). Rounds go on until no branch is early or balance_rounds have run. A buffer's
# delay is taken as the mean that the round before gave, for gates and leaves apart, first balance_first_delay.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set balance_master [[ord::get_db] findMaster $balance_buffer]
if {$balance_master eq "NULL"} {
    error "clock balance: no master $balance_buffer"
}

# Registers of the led gates
set led_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern lead} $gate_leads {
        if {[string match $pattern $name]} {
            foreach pin [register_clock_pins [[$inst findITerm GCLK] getNet]] {
                dict set led_pins $pin 1
            }
            break
        }
    }
}

# The lead that gate_leads aims a gate's registers at, 0 for a gate that it does not lead
proc gate_lead {gate} {
    set name [string map {\\ {}} [$gate getName]]
    foreach {pattern lead} $::gate_leads {
        if {[string match $pattern $name]} {
            return $lead
        }
    }
    return 0
}

# Branches: {key {kind head pins lead}} with kind gate (head: the gate) or leaf (head: the leaf net's name). A gate
# that gate_leads leads is a branch of its led registers, aimed its lead before the others.
proc balance_branches {} {
    set root [[[ord::get_db_block] findBTerm $::core_clock_port] getNet]
    set branches [dict create]
    foreach net [tree_nets $root BUF|INV] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set lead [gate_lead $inst]
                set pins [lmap pin [register_clock_pins [[$inst findITerm GCLK] getNet]] {
                    expr {[dict exists $::led_pins $pin] == ($lead > 0) ? $pin : [continue]}
                }]
                if {[llength $pins]} {
                    dict set branches "gate [$inst getName]" [list gate $inst $pins $lead]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]
                      && ![dict exists $::led_pins $iterm]} {
                set key "leaf [$net getName]"
                if {[dict exists $branches $key]} {
                    dict set branches $key [list leaf [$net getName] [concat [lindex [dict get $branches $key] 2] $iterm] 0]
                } else {
                    dict set branches $key [list leaf [$net getName] [list $iterm] 0]
                }
            }
        }
    }
    return $branches
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrival at SS of each branch's registers: {key {mean count}}, and the spread over the balanced registers
proc branch_figures {branches} {
    set figures [dict create]
    set all {}
    dict for {key branch} $branches {
        set times [lmap pin [lindex $branch 2] {pin_arrival $pin slow}]
        dict set figures $key [list [mean_of $times] [llength $times]]
        if {[lindex $branch 3] == 0} {
            lappend all {*}$times
        }
    }
    list $figures [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]
}

# A delay buffer in front of the given input pins of one net
set inserted 0
proc insert_delay {pins} {
    global block balance_master inserted
    set net [[lindex $pins 0] getNet]
    set driver [$net getFirstOutput]
    # Names go on from those that an earlier balance of the same tree left.
    incr inserted
    while {[$block findInst "clk_balance_$inserted"] ne "NULL" || [$block findNet "clk_balance_net_$inserted"] ne "NULL"} {
        incr inserted
    }
    set buffer [odb::dbInst_create $block $balance_master "clk_balance_$inserted"]
    set new_net [odb::dbNet_create $block "clk_balance_net_$inserted"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    # A spare flop is dont-touch from the tree on; it moves with its leaf and stays dont-touch.
    set x 0
    set y 0
    foreach pin $pins {
        set inst [$pin getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $pin disconnect
        $pin connect $new_net
        $inst setDoNotTouch $kept
        lassign [$inst getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    # Beside its loads: a gate's clock pin, or the centre of a leaf's registers
    $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The wires that the timing reads: the placement's, unless the caller gives its own balance_update (the routed
# balance of flow/grade900_respin_clock.tcl), which places, routes and extracts the new buffers.
if {![llength [info procs balance_update]]} {
    proc balance_update {} {
        detailed_placement
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
}
set branches [balance_branches]
lassign [branch_figures $branches] figures low high count
puts "clock balance: $count registers in [dict size $branches] branches, [format %.1f $low] to [format %.1f $high] ps\
    at SS, skew [format %.1f [expr {$high - $low}]] ps"
set delay [dict create gate $balance_first_delay leaf $balance_first_delay]
set buffers [dict create gate 0 leaf 0]
# The aim stays as the first round finds it, so that a branch that a buffer takes past it does not raise it.
set aim -1e9
dict for {key figure} $figures {
    lassign $figure mean size
    if {$size >= $balance_gate_least && [lindex [dict get $branches $key] 3] == 0} {
        set aim [expr {max($aim, $mean)}]
    }
}
set grouped 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set changed {}
    set early_leaves [dict create]
    dict for {key branch} $branches {
        lassign $branch kind head pins lead
        lassign [dict get $figures $key] mean
        if {$aim - $lead - $mean <= [dict get $delay $kind] / 2.0} {
            continue
        }
        if {$kind eq "gate"} {
            insert_delay [list [$head findITerm CLK]]
            lappend changed $key $mean
            dict incr buffers gate
        } else {
            dict lappend early_leaves $head $key
        }
    }
    # Early leaves whose leaf buffers share their driving net, and make up all its loads, take one buffer in front
    # of those leaf buffers; the others each take one in front of their registers.
    set parents [dict create]
    dict for {head keys} $early_leaves {
        set driver [[$block findNet $head] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && ![string match clk_trunk_* [[$driver getInst] getName]]
            && [llength [[$block findNet $head] getITerms]] == [llength [lindex [dict get $branches [lindex $keys 0]] 2]] + 1} {
            dict lappend parents [[[$driver getInst] findITerm A] getNet] [list $head [[$driver getInst] findITerm A]]
        } else {
            dict lappend parents "" [list $head ""]
        }
    }
    dict for {parent entries} $parents {
        if {$parent ne "" && [llength $entries] > 1 && [llength [$parent getITerms]] == [llength $entries] + 1} {
            insert_delay [lmap entry $entries {lindex $entry 1}]
            foreach entry $entries {
                lassign $entry head
                lappend changed "leaf $head" [lindex [dict get $figures "leaf $head"] 0]
            }
            dict incr buffers leaf
            incr grouped [llength $entries]
            continue
        }
        foreach entry $entries {
            lassign $entry head
            set key "leaf $head"
            set buffer [insert_delay [lindex [dict get $branches $key] 2]]
            lappend changed "leaf [[[$buffer findITerm Y] getNet] getName]" [lindex [dict get $figures $key] 0]
            dict incr buffers leaf
        }
    }
    if {![llength $changed]} {
        puts "clock balance: round $round, no branch before the aim of [format %.1f $aim] ps"
        break
    }
    balance_update
    set branches [balance_branches]
    lassign [branch_figures $branches] figures low high count
    # Each kind's delay as the changed branches gained it
    set gains [dict create gate {} leaf {}]
    foreach {key before} $changed {
        if {[dict exists $figures $key]} {
            dict lappend gains [lindex $key 0] [expr {[lindex [dict get $figures $key] 0] - $before}]
        }
    }
    foreach kind {gate leaf} {
        if {[llength [dict get $gains $kind]]} {
            dict set delay $kind [mean_of [dict get $gains $kind]]
        }
    }
    puts "clock balance: round $round, aim [format %.1f $aim] ps, [expr {[llength $changed] / 2}] branches delayed\
        (gates by [format %.1f [dict get $delay gate]] ps, leaves by [format %.1f [dict get $delay leaf]] ps),\
        [format %.1f $low] to [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
}
puts "clock balance: [dict get $buffers gate] buffers at gates, [dict get $buffers leaf] at leaves ($grouped leaves\
    delayed in groups), skew\
    [format %.1f [expr {$high - $low}]] ps at SS"
