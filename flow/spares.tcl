# Spare cells, placed after the first global placement and the scan stitching
# Each group of the plan goes to the middle of one slice of its unit's cells and fills the free sites nearest
# that point, fixed (FIRM), so that no later placement, repair or fill moves it. Gates and tie cells are
# dont-touch at once. The flops take clk, with D, SI and SE tied low, and stay off the chains. They stay free
# until the clock trees are built, since the tree builder stops on a dont-touch sink (flow/cts.tcl protects
# them after the trees).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Rows and their fixed cells
# Rows stop at the macros' halos, so a place inside a row is outside every keep-out.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
        step [$site getWidth] orient [$row getOrient] taken {}]
}
proc take {index x0 x1} {
    global rows
    set row [lindex $rows $index]
    dict lappend row taken [list $x0 $x1]
    lset rows $index $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
    dict lappend rows_at [dict get [lindex $rows $index] y] $index
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    dict for {y indices} $rows_at {
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        foreach index $indices {
            set row [lindex $rows $index]
            if {[$box xMax] > [dict get $row x0] && [$box xMin] < [dict get $row x1]} {
                take $index [$box xMin] [$box xMax]
            }
        }
    }
}

# Nearest free stretch of a row to x, on the row's sites, or {} if none is wide enough
proc free_place {row x width} {
    set taken [lsort -integer -index 0 [dict get $row taken]]
    set step [dict get $row step]
    set x0 [dict get $row x0]
    set best {}
    set start $x0
    foreach span [concat $taken [list [list [dict get $row x1] [dict get $row x1]]]] {
        lassign $span taken_x0 taken_x1
        set gap_start [expr {$x0 + (($start - $x0 + $step - 1) / $step) * $step}]
        set gap_end [expr {$taken_x0 - $width}]
        if {$gap_end >= $gap_start} {
            set want [expr {$x0 + round(($x - $width / 2.0 - $x0) / double($step)) * $step}]
            set place [expr {min(max($want, $gap_start), $x0 + (($gap_end - $x0) / $step) * $step)}]
            if {$place >= $gap_start && ($best eq "" || abs($place - $x) < abs($best - $x))} {
                set best $place
            }
        }
        set start [expr {max($start, $taken_x1)}]
    }
    return $best
}

# Place one cell at the free site nearest (x, y), within the reach in rows
proc place_spare {inst x y} {
    global rows row_height spare_row_reach
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        set dy [expr {abs([dict get $row y] - $y)}]
        if {$dy > $spare_row_reach * $row_height} {
            continue
        }
        set place [free_place $row $x $width]
        if {$place eq ""} {
            continue
        }
        set cost [expr {abs($place + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $place]
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] within $spare_row_reach rows of\
            ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    lassign $best cost index place
    set row [lindex $rows $index]
    $inst setOrient [dict get $row orient]
    $inst setLocation $place [dict get $row y]
    $inst setPlacementStatus FIRM
    take $index $place [expr {$place + $width}]
}

# Cells of each unit of the plan
set unit_cells [dict create]
foreach {unit pattern groups flops} $spare_plan {
    dict set unit_cells $unit {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern groups flops} $spare_plan {
        if {[regexp $pattern $name]} {
            lassign [$inst getLocation] x y
            dict lappend unit_cells $unit [list $x $y]
            break
        }
    }
}

# Groups
set clock_net [[$block findBTerm $core_clock_port] getNet]
set low_master [$db findMaster $spare_tie_low]
set high_master [$db findMaster $spare_tie_high]
set flop_master [$db findMaster $spare_flop]
set protected {}
set protected_nets {}
set count 0
set area 0
foreach {unit pattern groups flops} $spare_plan {
    set cells [lsort -integer -index 0 [dict get $unit_cells $unit]]
    if {[llength $cells] < $groups} {
        error "spares: unit $unit has [llength $cells] cells for $groups groups"
    }
    for {set group 0} {$group < $groups} {incr group} {
        # Middle of the slice: the median of its cells in x and in y
        set slice [lrange $cells [expr {$group * [llength $cells] / $groups}] \
            [expr {($group + 1) * [llength $cells] / $groups - 1}]]
        set middle [expr {[llength $slice] / 2}]
        set x [lindex [lsort -integer -index 0 $slice] $middle 0]
        set y [lindex [lsort -integer -index 1 $slice] $middle 1]
        set name "${spare_prefix}${unit}_$group"

        set low [odb::dbInst_create $block $low_master "${name}_tie_low"]
        set high [odb::dbInst_create $block $high_master "${name}_tie_high"]
        set low_net [odb::dbNet_create $block "${name}_low"]
        set high_net [odb::dbNet_create $block "${name}_high"]
        [$low findITerm L] connect $low_net
        [$high findITerm H] connect $high_net
        set members [list $low $high]
        lappend protected_nets [$low_net getName] [$high_net getName]

        set index 0
        foreach master_name $spare_gates {
            set master [$db findMaster $master_name]
            set gate [odb::dbInst_create $block $master "${name}_[regsub {_ASAP7.*} $master_name {}]_$index"]
            set net $low_net
            foreach high $spare_high_inputs {
                if {[string match $high $master_name]} {
                    set net $high_net
                }
            }
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend members $gate
            incr index
        }
        for {set flop 0} {$flop < $flops} {incr flop} {
            set cell [odb::dbInst_create $block $flop_master "${name}_flop_$flop"]
            [$cell findITerm CLK] connect $clock_net
            [$cell findITerm D] connect $low_net
            [$cell findITerm SI] connect $low_net
            [$cell findITerm SE] connect $low_net
            lappend members $cell
        }

        foreach cell $members {
            place_spare $cell $x $y
            set master [$cell getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            incr count
            if {$master ne $flop_master} {
                lappend protected $cell
            }
        }
        puts "spares: group $name at ([format %.2f [expr {$x / double($dbu)}]],\
            [format %.2f [expr {$y / double($dbu)}]]) um, [llength $members] cells, $flops flops"
    }
}
set_dont_touch [concat [lmap cell $protected {$cell getName}] $protected_nets]
global_connect
puts "spares: $count cells, [format %.2f [expr {$area / double($dbu * $dbu)}]] um2"
