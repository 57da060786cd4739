# Clock gates of the copy registers tapped early
# A copy register behind its own gate has no cell on D, and its launching register hangs on another gated subtree
# that shares little of the tree with it, so the derates leave its hold short at FF. Each such gate is moved to the
# tree net from which its registers reach the lead of gate_leads ahead of the mean arrival at the clk registers, at
# SS. Only nets below the gate's own root (the trunk, or the gate above it) are taken, so nested gating stays.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_registers [register_clock_pins [[$block findBTerm $core_clock_port] getNet]]
set mean [mean_arrival $clock_registers slow]

# Net at the top of a gate's own subtree: up through buffers and inverters to a gate's output or the trunk's root
proc gate_root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clk_trunk_* [$inst getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern lead} $gate_leads {
        if {[string match $pattern $name]} {
            lappend gates $inst $lead
            break
        }
    }
}

for {set round 0} {$round < $gate_lead_rounds} {incr round} {
    set moved 0
    foreach {gate lead} $gates {
        set clock_pin [$gate findITerm CLK]
        set registers [register_clock_pins [[$gate findITerm GCLK] getNet]]
        set error [expr {[mean_arrival $registers slow] - ($mean - $lead)}]
        if {abs($error) < $gate_lead_tolerance} {
            continue
        }
        set aim [expr {[pin_arrival $clock_pin slow] - $error}]
        lassign [$gate getLocation] x y
        set best [$clock_pin getNet]
        set best_cost [expr {abs($error)}]
        foreach net [tree_nets [gate_root_net [$clock_pin getNet]] BUF|INV] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]
                || [string match *_clock_buffer* [[$driver getInst] getName]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            if {$distance > $macro_clock_reach} {
                continue
            }
            set cost [expr {abs([pin_arrival $driver slow] + $distance * $macro_clock_ps_per_um - $aim)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best ne [$clock_pin getNet]} {
            $clock_pin disconnect
            $clock_pin connect $best
            incr moved
        }
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}

foreach {gate lead} $gates {
    set registers [register_clock_pins [[$gate findITerm GCLK] getNet]]
    puts "gate leads: [$gate getName] on [[[$gate findITerm CLK] getNet] getName], registers\
        [format %.1f [expr {$mean - [mean_arrival $registers slow]}]] ps ahead, aim $lead ps"
}

# Tree buffers left with no load go.
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_trunk_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "gate leads: [expr {[llength $gates] / 2}] gates, $removed tree buffers left without load removed"
