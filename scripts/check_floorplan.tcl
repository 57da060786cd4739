# Holds the placed aec to the floorplan and scan targets (openroad; DEF)

source flow/setup.tcl
source flow/settings.tcl
set failures {}
set notes {}
proc fail {text} { lappend ::failures $text }
proc note {text} { lappend ::notes $text }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc is_physical {master} { expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} }

read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros: orientation, flush edges, halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "macro $name is [$macro getOrient]"
    }
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram7_256x32" && [microns [expr {[$core yMax] - [$box yMax]}]] >= 0.048} {
        fail "line buffer $name is not flush with the north core edge"
    }
    if {[string match *bank0* $name] && [$box yMin] != [$core yMin]} {
        fail "context bank $name is not flush with the south core edge"
    }
    if {[string match *bank1* $name]} {
        set partner [$block findInst [string map {bank1 bank0} $name]]
        if {$partner eq "NULL" || [[$partner getBBox] xMin] != [$box xMin] || [[$partner getBBox] yMax] > [$box yMin]
            || [microns [expr {[$box yMin] - [[$partner getBBox] yMax]}]] >= 0.096} {
            fail "context bank $name is not stacked on bank 0"
        }
    }
}
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells stand inside a macro halo of $macro_halo um"
}

# Row pieces: none narrower than the minimum channel
set narrow 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $min_channel - 0.001} {
        incr narrow
    }
}
if {$narrow} {
    fail "$narrow row pieces are narrower than $min_channel um"
}

# Pins by side and layer
set die_width [$die dx]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match syn_* $name]} {
        set side [expr {[$box yMax] == [$die yMax] && $x >= $die_width / 4 && $x <= 3 * $die_width / 4}]
        set where "the middle half of the north edge"
    } elseif {[string match bs_* $name]} {
        set side [expr {[$box yMin] == [$die yMin] && $x >= $die_width / 4 && $x <= 3 * $die_width / 4}]
        set where "the middle half of the south edge"
    } else {
        set side [expr {[$box xMin] == [$die xMin]}]
        set where "the west edge"
    }
    if {!$side} {
        fail "port $name is not on $where"
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "port $name is on $layer"
    }
}

# Routing layers: M8 and M9 hold the supplies alone, and the flow's signal layers end at M7
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]]} {
        fail "signal net [$net getName] has special wires"
    }
}
if {![regexp {^M\d-M(\d)$} $signal_layers -> top] || $top > 7} {
    fail "signal layers $signal_layers reach above M7"
}
if {![regexp {^M\d-M(\d)$} $clock_layers -> top] || $top > 7} {
    fail "clock layers $clock_layers reach above M7"
}

# Threshold voltages: SLVT at most 28% of the cells, and never in a flop or a clock gate
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
            fail "[$inst getName] is an SLVT [$master getName]"
        }
    }
}
set share [expr {double($slvt) / $cells}]
note "SLVT [format %.1f [expr {100 * $share}]]% of $cells cells"
if {$share > 0.28} {
    fail "SLVT cells are [format %.1f [expr {100 * $share}]]% of all"
}

# Scan chains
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
        set iterm ""
        foreach pin [[$driver getInst] getITerms] {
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
# Nets that one net reaches through buffers and inverter pairs, as repair leaves them
proc buffered {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}
set in_chain [dict create]
set domains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set flops {}
        foreach reached [buffered $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops [$iterm getInst]
                }
                if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_exclude_pattern [[$iterm getInst] getName]]} {
                    fail "chain $chain reaches the synchronizer flop [[$iterm getInst] getName]"
                }
            }
            set out [$reached get1stBTerm]
            if {$out ne "NULL" && [$out getName] eq "scan_out\[$chain\]"} {
                set ended 1
            }
        }
        if {$ended || [llength $flops] != 1} {
            if {[llength $flops] > 1} {
                fail "chain $chain forks after $length flops"
            }
            break
        }
        set inst [lindex $flops 0]
        if {[dict exists $in_chain [$inst getName]]} {
            fail "chain $chain meets [$inst getName] twice"
            break
        }
        dict set in_chain [$inst getName] $chain
        incr length
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    } elseif {[llength $clocks] != 1} {
        fail "chain $chain crosses clocks: $clocks"
    } else {
        dict lappend domains [lindex $clocks 0] $chain
    }
    set length_of($chain) $length
    note "chain $chain: $length flops [join $clocks]"
}
# The clk chains are cut from one list of flops in equal shares.
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_config_chain} {
        lappend core_lengths $length_of($chain)
    }
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 4} {
    fail "clk chains run from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
if {[dict exists $domains cfg_clk] && [dict get $domains cfg_clk] ne $scan_config_chain} {
    fail "the cfg_clk chains are [dict get $domains cfg_clk], not $scan_config_chain alone"
}
# Spare flops stay off the chains until a metal change puts them to use.
set spare_flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set spare [expr {[info exists spare_prefix] && [string first $spare_prefix $name] == 0}]
    if {[string match SDFH* $master]} {
        if {$spare && [dict exists $in_chain $name]} {
            fail "spare flop $name is on chain [dict get $in_chain $name]"
        } elseif {$spare} {
            incr spare_flops
        } elseif {![dict exists $in_chain $name]} {
            fail "scan flop $name is on no chain"
        }
    }
    if {[regexp {^DFF} $master]} {
        if {![string match $scan_exclude_pattern [$inst getName]]} {
            fail "flop [$inst getName] has no scan"
        }
        incr plain
    }
}
note "[dict size $in_chain] scan flops, $plain synchronizer flops without scan"
if {[info exists spare_prefix]} {
    note "$spare_flops spare flops off the chains"
}
set scan_enable [$block findNet $scan_en_port]
if {$scan_enable eq "NULL" || [$scan_enable getITermCount] > 64} {
    fail "scan_en has no buffer tree"
}

foreach line $notes {
    puts "check floorplan: $line"
}
foreach failure [lrange $failures 0 39] {
    puts "check floorplan: FAIL $failure"
}
if {[llength $failures]} {
    puts "check floorplan: [llength $failures] failures"
    exit 1
}
puts "check floorplan: pass"
