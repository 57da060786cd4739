# Scan chains ordered by clock leaf, once the trees stand
# Each chain keeps its flops, its ports and its length. Its flops are grouped by the clock net at their CLK pins,
# the groups follow one another in a depth-first walk of the clock tree, and each group is walked as a
# serpentine. A shift path then stays on one leaf, or steps to a leaf on the same branch. Either way launch and
# capture share nearly all of their clock path, so the derates cost little and the path needs no hold buffer.
# Placed by location alone, neighbouring flops sat on different gated subtrees, and the derates on their separate
# clock paths asked for about 4,400 hold buffers.

# Input of the buffers that lead to a chain's scan_out port, or the port itself where a flop drives it. A buffer
# whose output also feeds logic is not part of the tail.
proc chain_tail {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tail $port
    set net [$port getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan order: scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {![string match BUF* [[$inst getMaster] getName]] || $loads != 1} {
            return $tail
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
}

# Next scan load behind a net, through buffers and inverter pairs that repair put in: the SI pin of a flop, or
# the chain's tail. Returns the pin and the cells passed.
proc next_scan_load {net tail} {
    if {$tail in [$net getBTerms]} {
        return [list $tail {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ($iterm eq $tail
            || ([[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]))} {
            return [list $iterm {}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lassign [next_scan_load [[$inst findITerm Y] getNet] $tail] found more
            if {$found ne ""} {
                return [list $found [concat [list $inst] $more]]
            }
        }
    }
    return {}
}

# Flops of a chain in shift order, the net that feeds the first, and the cells between flops
proc chain_flops {chain tail} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [next_scan_load $net $tail] load passed
    if {$load eq "" || $load eq $tail} {
        error "scan order: scan_in\[$chain\] reaches no flop"
    }
    set head_net [$load getNet]
    set flops {}
    set between {}
    while {$load ne $tail} {
        set inst [$load getInst]
        lappend flops $inst
        lassign [next_scan_load [[$inst findITerm QN] getNet] $tail] load passed
        if {$load eq ""} {
            error "scan order: chain $chain stops at [$inst getName]"
        }
        lappend between {*}$passed
    }
    list $flops $head_net $between
}

# Serpentine through a group: bands of two rows, alternating direction
proc leaf_serpentine {flops} {
    set band [expr {2 * 270}]
    set rows [dict create]
    foreach inst $flops {
        dict lappend rows [expr {[lindex [$inst getLocation] 1] / $band}] $inst
    }
    set order {}
    set east 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
                        [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set east [expr {!$east}]
    }
    return $order
}

# Position of each clock net in a depth-first walk of the trees, so that neighbouring leaves share the deepest
# branch. Siblings are taken west to east.
proc clock_tree_order {ports} {
    set block [ord::get_db_block]
    set order [dict create]
    foreach port $ports {
        set stack [list [[$block findBTerm $port] getNet]]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            dict set order [$net getName] [dict size $order]
            set children {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend children [list [lindex [$inst getLocation] 0] [$output getNet]]
                    }
                }
            }
            foreach child [lsort -integer -decreasing -index 0 $children] {
                lappend stack [lindex $child 1]
            }
        }
    }
    return $order
}

# Registers of the early-tapped gates. A chain's first and last flops face the scan ports, whose budgets count
# from the mean arrival, so they must not be led registers.
proc led_registers {} {
    set led [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set matched 0
        foreach {pattern lead} $::gate_leads {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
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
                    dict set led [$load getName] 1
                }
            }
        }
    }
    return $led
}

set block [ord::get_db_block]
set tree_order [clock_tree_order [list $core_clock_port $config_clock_port]]
set led [led_registers]
set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail [chain_tail $chain]
    lassign [chain_flops $chain $tail] flops head_net repair_buffers

    # Groups by leaf, in the order of the tree
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf members} $groups {
        lappend ranked [list [dict get $tree_order $leaf] $leaf]
    }
    # The walk is turned so that it starts and ends on leaves of registers that are not led, where the chain has
    # any.
    set entries [lsort -integer -index 0 $ranked]
    set count [llength $entries]
    set is_led [lmap entry $entries {dict exists $led [[lindex [dict get $groups [lindex $entry 1]] 0] getName]}]
    for {set start 0} {$start < $count} {incr start} {
        if {![lindex $is_led $start] && ![lindex $is_led [expr {($start + $count - 1) % $count}]]} {
            set entries [concat [lrange $entries $start end] [lrange $entries 0 [expr {$start - 1}]]]
            break
        }
    }
    set order {}
    foreach entry $entries {
        lappend order {*}[leaf_serpentine [dict get $groups [lindex $entry 1]]]
    }
    if {[llength $order] != [llength $flops]} {
        error "scan order: chain $chain lost flops"
    }

    # Stitching again
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    $tail disconnect

    # Buffers that drove only scan pins go; those that also drive logic stay.
    set removed 0
    foreach buffer [lreverse $repair_buffers] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }
    set net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    $tail connect $net
    incr reordered [llength $order]
    puts "scan order: chain $chain [llength $order] flops in [dict size $groups] leaf groups,\
        $removed buffers taken out"
}
puts "scan order: $reordered flops in $scan_chains chains"
