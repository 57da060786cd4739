# Decap cells in the free row space, ahead of detailed routing
# The cells that switch the most charge at once get theirs first: the clock trunk and tree roots, the clock
# gates, the macros' clock buffers and the cfg_clk delay buffers. Each takes the gaps in its own row and the two
# rows on either side, within a few microns. The remaining gaps then take decap cells too, widest first.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set decap_masters [lmap name $decap_cells {$db findMaster $name}]

# Occupied spans of each row, from every placed instance
set rows [dict create]
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set rows [$box yMin] {}
    dict set orients [$box yMin] [$row getOrient]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Macros with their halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    for {set y [expr {$y_min - ($y_min % $row_height)}]} {$y < $y_max} {incr y $row_height} {
        if {[dict exists $rows $y]} {
            dict lappend rows $y [list $x_min $x_max]
        }
    }
}

# Free gaps of a row between two x positions, as {start end} pairs, within the row's segments
proc row_gaps {y from to} {
    set spans [lsort -integer -index 0 [dict get $::rows $y]]
    set gaps {}
    foreach segment [dict get $::segments $y] {
        lassign $segment low high
        set at [expr {max($from, $low)}]
        set end [expr {min($to, $high)}]
        foreach span $spans {
            lassign $span start stop
            if {$stop <= $at} {
                continue
            }
            if {$start >= $end} {
                break
            }
            if {$start > $at} {
                lappend gaps [list $at $start]
            }
            set at [expr {max($at, $stop)}]
        }
        if {$at < $end} {
            lappend gaps [list $at $end]
        }
    }
    return $gaps
}

# Fill one gap with the widest decap cells that fit, and mark them occupied
proc fill_gap {y start end prefix} {
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    set start [expr {$start + ($site - $start % $site) % $site}]
    set placed 0
    foreach master $::decap_masters {
        set width [$master getWidth]
        while {$start + $width <= $end} {
            set inst [odb::dbInst_create $::block $master "${prefix}_[incr ::decap_count]"]
            $inst setOrient [dict get $::orients $y]
            $inst setLocation $start $y
            $inst setPlacementStatus PLACED
            dict lappend ::rows $y [list $start [expr {$start + $width}]]
            incr start $width
            incr placed
        }
    }
    return $placed
}

set decap_count 0

# Clock cells first
set reach [expr {round($decap_reach * $dbu)}]
set near_clock 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {!([string match ICG* $master] || [regexp {^(clk_trunk_|clkbuf_0_|cfg_clk_delay_)} $name]
          || [string match *_clock_buffer* $name])} {
        continue
    }
    set box [$inst getBBox]
    set row_y [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    for {set step -2} {$step <= 2} {incr step} {
        set y [expr {$row_y + $step * $row_height}]
        if {![dict exists $rows $y]} {
            continue
        }
        foreach gap [row_gaps $y [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]] {
            incr near_clock [fill_gap $y {*}$gap DECAP_CLOCK]
        }
    }
}

# Then every other gap
set elsewhere 0
foreach y [dict keys $rows] {
    foreach gap [row_gaps $y 0 [[$block getDieArea] xMax]] {
        incr elsewhere [fill_gap $y {*}$gap DECAP]
    }
}
puts "decap: $near_clock cells beside clock cells, $elsewhere elsewhere"
