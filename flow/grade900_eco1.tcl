# Release 1.5: the metal-only change on release 1.4's routed base. A scratch session from the base's DEF takes
# the spares of grade900_eco1/gates.tcl into the logic, holds every other net's wiring as special wiring, routes
# the changed nets on M2 to M4 and writes their wiring for the splice into the base's DEF.

source flow/setup.tcl
source flow/settings.tcl
source tools/layout_steps.tcl
source [expr {[info exists ::env(PLAN)] ? $::env(PLAN) : "grade900_eco1/gates.tcl"}]
if {[info exists ::env(ONLY)]} {
    set eco_spares [lrange $eco_spares $::env(ONLY) $::env(ONLY)]
}
set out_dir $::env(OUT_DIR)
set_thread_count $thread_count
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: FAIL, the base has no net $name"
        exit 1
    }
    return $net
}

# Spares and terms
# A spare must still be unused: every input on its group's tie net and its output open.
set changed [dict create]
set rerouted [dict create]
set created [dict create]
foreach spare $eco_spares {
    set name [dict get $spare use]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: FAIL, the base has no spare $name"
        exit 1
    }
    regexp {^(.*_[0-9]+)_[A-Za-z0-9]+_[0-9]+$} $name -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            puts "eco: FAIL, spare $name already drives [$net getName]"
            exit 1
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
            puts "eco: FAIL, spare $name input [[$iterm getMTerm] getName] is not on a tie net of $group"
            exit 1
        }
    }
}

# Connections
foreach spare $eco_spares {
    set inst [$block findInst [dict get $spare use]]
    dict for {pin net_name} [dict get $spare inputs] {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $iterm disconnect
        $iterm connect [find_net $net_name]
        dict set changed [$tie getName] 1
        dict set rerouted [$tie getName] 1
        dict set changed $net_name 1
    }
    set output [odb::dbNet_create $block [dict get $spare output]]
    [$inst getFirstOutput] connect $output
    dict set changed [$output getName] 1
    dict set created [$output getName] 1
    foreach load [dict get $spare loads] {
        lassign $load load_name pin
        set iterm [[$block findInst $load_name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        dict set changed [$old getName] 1
        dict set rerouted [$old getName] 1
    }
    puts "eco: [dict get $spare use] drives [dict get $spare output] from [dict values [dict get $spare inputs]]"
}
puts "eco: [dict size $changed] nets change, [dict size $rerouted] of them lose pins and are routed anew"

# Release 1.4's wiring of each changed net, before any is touched
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc layer_counts {net} {
    set counts [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::walker begin $wire
        while {[$::walker next $::shape]} {
            if {[$::shape isVia]} {
                set via [$::shape getTechVia]
                dict incr counts [expr {$via eq "NULL" ? "via" : [$via getName]}]
            } else {
                dict incr counts [[$::shape getTechLayer] getName]
            }
        }
    }
    return $counts
}
foreach name [lsort [dict keys $changed]] {
    if {![dict exists $created $name]} {
        puts "eco base net $name: [layer_counts [find_net $name]]"
    }
}

# A net that lost a pin is routed anew. A net that only gains one keeps its wiring, and the router adds a branch.
dict for {name flag} $rerouted {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Held nets
# The router loads sound wires of regular nets but may move them to make way, so every net outside the change
# becomes special for this session, its wire turned into special wiring of the same shapes.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes"

# Route
# New wiring stays on M2 to M4, so that V4 and the layers above keep release 1.4's masks, and a V1 via stays
# inside its M1 pin.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion
set violations [route_held_change $out_dir/eco_drc.rpt M1]
set faults [count_wiring_faults]
puts "eco: route left $violations violations and $faults wiring faults"

# Changed nets
set list [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [find_net $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    puts "eco net $name: [llength [$net getITerms]] pins, [format %.2f $length] um,\
        [expr {[dict exists $created $name] ? "new" : [dict exists $rerouted $name] ? "routed anew" : "branch added"}],\
        [layer_counts $net]"
    puts $list $name
}
close $list

# Where the new wiring enters each spare pin: the V1 vias inside the pin's box
foreach spare $eco_spares {
    set inst [$block findInst [dict get $spare use]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set entries {}
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[$shape getTechVia] getName] ne "VIA12"} {
                continue
            }
            lassign [$shape getViaXY] x y
            if {$x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
                lappend entries [format "(%.3f, %.3f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
        }
        puts "eco pin [dict get $spare use]/[[$iterm getMTerm] getName] on [$net getName]: V1 at\
            [expr {[llength $entries] ? [join [lsort -unique $entries] { }] : "none inside the pin"}]"
    }
}

write_def $out_dir/eco_routed.def
exit [expr {$violations || $faults ? 1 : 0}]
