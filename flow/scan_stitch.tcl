# Scan chains, stitched by location after the first global placement
# Chain 15 takes the cfg_clk flops. The clk flops, shared units included, are sorted west to east and cut into
# fifteen slices of equal count, so each chain takes the flops of its stretch of the strip and the chains differ
# by one flop at most. Each slice is walked in a serpentine from north to south. Each chain runs from scan_in[i]
# through SI and QN to a buffer on scan_out[i].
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

# Flops by clock
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq "cfg_clk"} {
        lappend config_flops $inst
    } elseif {$clock eq "clk"} {
        lappend core_flops $inst
    } else {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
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

# Slices of equal count along the strip
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $core_flops]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [serpentine [lrange $core_flops $first $last]]
}
dict set chains $scan_config_chain [serpentine $config_flops]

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
