# Clock trees of release 1.6's respin: a trunk for clk from the west pin to the strip's centre, one tree below it
# through the clock gates, the port registers one stage up, the copy registers' gates led, the tree's branches
# balanced against each other (flow/clock_balance.tcl), then the macros hung early on the register tree, cfg_clk
# matched to clk at the CSR, and setup repair at both corners. flow/cts.tcl is the grade's stage, without the
# balance and in the order macros, cfg_clk, port registers, gate leads.

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
source tools/layout_steps.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

read_db $result_dir/detail_place.odb
source flow/read_corners.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock gates beside their registers
# Each gate stands among the registers that it clocks, so that its subtree stays short and its registers are not
# late. The placer leaves a gate by its enable logic, up to 70 um from them where the registers spread along a
# port edge, so a gate farther than gate_reach from the centre of its registers moves there. The enables keep
# over 100 ps at SS for the longer wire. The report gives each gate's distance before the move.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count} {
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / $dbu}]
        puts "clock tree: gate [$inst getName] [format %.1f $distance] um from the centre of its $count loads"
        if {$distance > $gate_reach} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            incr gates_moved
        }
    }
}
detailed_placement
puts "clock tree: $gates_moved clock gates moved to the centre of their registers"

# Macro clock pins off the nets until the trees stand
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off their nets"

# Trunk of clk
# Buffers at an even pitch on the straight line from the pin to the strip's centre. The last one drives every
# sink that the pin drove, so the tree below it is rooted at the centre and both ends of the strip are about
# equally far from it.
set clock_port [$block findBTerm $core_clock_port]
set port_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set length [expr {hypot($root_x - $pin_x, $root_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / $trunk_pitch)))}]
set sinks [$port_net getITerms]
set trunk_master [$db findMaster $trunk_buffer]
set net $port_net
set trunk_cells {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$pin_x + ($root_x - $pin_x) * $stage / $stages}]
    set y [expr {$pin_y + ($root_y - $pin_y) * $stage / $stages}]
    set x [expr {max([$core xMin] / double($dbu), min($x, [$core xMax] / double($dbu) - 2.0))}]
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clk_trunk_net_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $buffer
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
set trunk_root $net
global_connect
detailed_placement
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
}
puts "clock tree: trunk of $stages $trunk_buffer from ([format %.1f $pin_x], [format %.1f $pin_y]) to\
    ([format %.1f $root_x], [format %.1f $root_y]) um, [format %.1f $length] um"

# Trees
# One tree below the trunk, through the clock gates, so the gated subtrees are balanced into it, and one for
# cfg_clk. The trunk's cells and nets are kept as built.
set_dont_touch [concat [lmap cell $trunk_cells {$cell getName}] [lmap cell $trunk_cells {[[$cell findITerm A] getNet] getName}]]
build_clock_trees $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Spare flops are sinks of the tree now, and no repair may touch them from here on.
if {[info exists spare_plan]} {
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]] && [$inst getMaster] eq [$db findMaster $spare_flop]} {
            lappend spare_flops [$inst getName]
        }
    }
    set_dont_touch $spare_flops
    puts "clock tree: [llength $spare_flops] spare flops on the tree, now dont-touch"
}

# Port registers one stage up, with the constraints read on the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/port_clocks.tcl

# Copy registers' gates led (flow/gate_leads.tcl), which loads the nets that they move to
estimate_parasitics -placement
source flow/gate_leads.tcl

# Balance of the clk registers across the tree's branches (flow/clock_balance.tcl), with the gate leads' loads in
# place. The macro taps and cfg_clk's match count from the balanced registers' mean arrival, so they follow it.
source flow/clock_balance.tcl

# Macros back on the register tree
# Each macro gets a clock buffer of its own beside its clock pins, because those pins load a net as much as fifty
# registers. A tap buffer beside a tree buffer of the macro's own clock drives the wire to it, so the tree sees
# one buffer input and the wire, up to 100 um, a strong driver. The tap takes the tree buffer whose arrival, plus
# both buffers and the wire, lies closest to the planned offset ahead of the mean arrival at that clock's
# registers.
set macro_master [$db findMaster $macro_clock_buffer]
set tap_master [$db findMaster $macro_tap_buffer]
set macro_buffers [dict create]
set aims [dict create]
set macro_places [dict create]
set macro_pins [dict create]
foreach {iterm name} $macro_clocks {
    dict lappend macro_pins [list [[$iterm getInst] getName] $name] $iterm
}
set targets [dict create]
dict for {key iterms} $macro_pins {
    lassign $key macro_name name
    set macro [$block findInst $macro_name]
    set root [$block findNet $name]
    if {![dict exists $targets $name]} {
        dict set targets $name [expr {[mean_arrival [register_clock_pins $root] slow] - $macro_clock_offset}]
    }
    set target [dict get $targets $name]

    # Clock pins, seen from just outside the halo
    set pin_box [[lindex $iterms 0] getBBox]
    set box [$macro getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu)}]
    } else {
        set buffer_x [expr {[$box xMax] + round(($macro_halo + 0.2) * $dbu)}]
    }
    set buffer [odb::dbInst_create $block $macro_master "[string map {\\ {} [ _ ] _ . _} $macro_name]_clock_buffer"]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master "[$buffer getName]_tap"]
    set net [odb::dbNet_create $block "[$tap getName]_net"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $tap setPlacementStatus PLACED

    lassign [pick_tree_net $root $buffer_x $pin_y $target] tree_net tap_x tap_y
    [$tap findITerm A] connect $tree_net
    $tap setLocation $tap_x $tap_y
    dict set macro_buffers $key $tap
    dict set macro_places $key [list $buffer_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# The buffer's delay depends on its load and wire, so each macro is placed again by the error measured, in a
# few rounds.
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    dict for {key buffer} $macro_buffers {
        lassign $key macro_name name
        set iterms [dict get $macro_pins $key]
        set target [dict get $targets $name]
        set error [expr {[pin_arrival [lindex $iterms 0] slow] - $target}]
        if {abs($error) < $macro_clock_tolerance} {
            continue
        }
        dict set aims $key [expr {[dict exists $aims $key] ? [dict get $aims $key] - $error : $target - $error}]
        lassign [dict get $macro_places $key] x y
        lassign [pick_tree_net [$block findNet $name] $x $y [dict get $aims $key]] tree_net tap_x tap_y
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $tree_net
        $buffer setLocation $tap_x $tap_y
    }
    detailed_placement
    estimate_parasitics -placement
}
estimate_parasitics -placement
dict for {key buffer} $macro_buffers {
    lassign $key macro_name name
    set iterms [dict get $macro_pins $key]
    puts "clock tree: $macro_name on [[[$buffer findITerm A] getNet] getName], clock at\
        [format %.1f [pin_arrival [lindex $iterms 0] slow]] ps, target [format %.1f [dict get $targets $name]] ps"
}
set macro_clock_cells {}
foreach inst [$block getInsts] {
    if {[string match *_clock_buffer* [$inst getName]]} {
        lappend macro_clock_cells [$inst getName]
    }
}
set_dont_touch $macro_clock_cells

# cfg_clk matched to clk at the CSR
# Delay buffers go in at the root of cfg_clk one at a time until its registers' mean arrival meets that of
# the clk registers of the CSR.
set config_net [[$block findBTerm $config_clock_port] getNet]
set config_flops [register_clock_pins $config_net]
set csr_flops {}
foreach pin [register_clock_pins $trunk_root] {
    if {[regexp $config_pattern [string map {\\ {}} [[$pin getInst] getName]]]} {
        lappend csr_flops $pin
    }
}
set delay_master [$db findMaster $config_delay_buffer]
set target [mean_arrival $csr_flops slow]
set arrival [mean_arrival $config_flops slow]
set added 0
while {$arrival < $target - $config_clock_tolerance && $added < 64} {
    incr added
    set buffer [odb::dbInst_create $block $delay_master "cfg_clk_delay_$added"]
    set net [odb::dbNet_create $block "cfg_clk_delay_net_$added"]
    $net setSigType CLOCK
    foreach iterm [$config_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $config_net
    [$buffer findITerm Y] connect $net
    set port_box [lindex [[lindex [[$block findBTerm $config_clock_port] getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {[$core xMin] + 2 * $dbu}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $config_flops slow]
}
# The last buffer stays only if it brought cfg_clk nearer to clk.
if {$added && $arrival - $target > $target - $before} {
    set buffer [$block findInst "cfg_clk_delay_$added"]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {$iterm ne [$buffer findITerm Y]} {
            $iterm disconnect
            $iterm connect $config_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr added -1
    estimate_parasitics -placement
    set arrival [mean_arrival $config_flops slow]
}
puts "clock tree: cfg_clk [format %.1f $arrival] ps after $added delay buffers, clk at the CSR [format %.1f $target] ps"

source flow/scan_order.tcl

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair against the propagated clocks
# The port budgets count from the trees' mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
lassign [count_macro_hold_buffers] macro_buffers macro_inputs
puts "clock tree: [count_hold_buffers] hold buffers, $macro_buffers of them at $macro_inputs macro inputs"

report_clock_latency -digits 1
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.txt

write_db $result_dir/cts.odb
write_def $result_dir/cts.def
write_verilog $result_dir/cts.v
