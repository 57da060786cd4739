# Figures for the integration notes at one corner: the clock report, hold slack at the ports and, with LAYOUT set,
# the die, the pins by edge and the scan chains (openroad; DEF, SPEF, CORNER)

source scripts/clock_report.tcl
set corner $::env(CORNER)

# Worst hold slack of each interface's inputs and outputs, functional mode
foreach interface {syn bs axi scan} {
    foreach {direction option} {input -from output -to} {
        set ports [get_ports ${interface}_* -filter "direction == $direction"]
        set paths [find_timing_paths -path_delay min $option $ports -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            puts "figure: hold $corner $interface $direction none"
            continue
        }
        set path [lindex $paths 0]
        puts [format "figure: hold %s %s %s %.1f %s %s" $corner $interface $direction [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

if {![info exists ::env(LAYOUT)]} {
    exit
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Die
set die [$block getDieArea]
puts [format "figure: die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Pins by edge; the supply pins are the M9 straps over the whole block
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach pin [$port getBPins] {
            incr shapes [llength [$pin getBoxes]]
        }
        puts "figure: supply $name [$port getSigType] $shapes"
        continue
    }
    set box [$port getBBox]
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    puts "figure: pin $edge [$layer getName] [string tolower [$port getIoType]] $name"
}

# Scan chains: from each scan_in through SI and QN, buffers and inverters to the scan_out that it reaches
proc next_stages {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

foreach port [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        continue
    }
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set inversions 0
    set clocks {}
    set end ""
    while {$end eq ""} {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            error "chain $chain: [llength $stages] next stages after $flops flops"
        }
        lassign [lindex $stages 0] kind target through
        incr inversions $through
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr flops
        # SDFH has only QN, so each flop inverts.
        incr inversions
        set clock [lindex [arrival [get_pins "[$target getName]/CLK"] $corner] 0]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$target findITerm QN] getNet]
    }
    puts "figure: chain $chain $flops $inversions [join $clocks ,] $end"
}
