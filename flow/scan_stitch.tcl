# Scan chains, stitched by location after the first global placement
# Chain 15 takes the cfg_clk flops and chain 14 the shared clk units. The engines share the other fourteen in
# proportion to their flops, and each engine's flops are cut into vertical slices, one a chain, walked in a
# serpentine from north to south. Each chain runs from scan_in[i] through SI and QN to a buffer on scan_out[i].
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set port [$net get1stBTerm]
        if {$port ne "NULL"} {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
                set iterm $pin
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Flops by chain group
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set name [string map {\\ {}} [$inst getName]]
    if {$clock eq "cfg_clk"} {
        set group config
    } elseif {$clock ne "clk"} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    } elseif {[regexp $engine_pattern $name -> engine]} {
        set group engine$engine
    } else {
        set group shared
    }
    dict lappend groups $group $inst
}

# Chains of each engine, by largest remainder
set engine_groups [lsort -dictionary [lsearch -all -inline [dict keys $groups] engine*]]
set engine_chains [expr {$scan_chains - 2}]
set engine_flops 0
foreach group $engine_groups {
    incr engine_flops [llength [dict get $groups $group]]
}
set given 0
set remainders {}
foreach group $engine_groups {
    set share [expr {double($engine_chains) * [llength [dict get $groups $group]] / $engine_flops}]
    dict set chains_of $group [expr {max(1, int($share))}]
    incr given [dict get $chains_of $group]
    lappend remainders [list $group [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $engine_chains} {
        break
    }
    dict incr chains_of [lindex $entry 0]
    incr given
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# Serpentine through one slice: bands of four rows, alternating direction
proc serpentine {flops} {
    set band [expr {4 * 270}]
    set rows [dict create]
    foreach inst $flops {
        dict lappend rows [expr {[y_of $inst] / $band}] $inst
    }
    set order {}
    set east 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sorted [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set east [expr {!$east}]
    }
    return $order
}

set chains [dict create]
set chain 0
foreach group $engine_groups {
    set flops [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $groups $group]]
    set count [dict get $chains_of $group]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * [llength $flops] / $count}]
        set last [expr {($slice + 1) * [llength $flops] / $count - 1}]
        dict set chains $chain [serpentine [lrange $flops $first $last]]
        incr chain
    }
}
if {$chain != $engine_chains} {
    error "scan stitch: $chain engine chains, expected $engine_chains"
}
dict set chains $scan_shared_chain [serpentine [dict get $groups shared]]
dict set chains $scan_config_chain [serpentine [dict get $groups config]]

# Stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # scan_out is tied low in the RTL: its tie cell goes and a buffer drives the port from the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach pin [$tie getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set last [lindex $flops end]
    $buffer setLocation [x_of $last] [y_of $last]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain [llength $flops] flops"
}
