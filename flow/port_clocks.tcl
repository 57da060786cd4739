# Port registers one tree stage early
# The input budgets count from the mean clock arrival with the early derate, and the registers that capture
# syn_*, bs_* and axi_* sit on leaves that the late derate puts 20 to 30 ps after it at the fast corner. Each such
# leaf buffer is moved from its parent's net to its grandparent's, which takes one buffer stage off its clock
# path. A parent left with no load goes.

set block [ord::get_db_block]
set port_inputs [get_ports {syn_* bs_* axi_*} -filter "direction == input"]
set leaf_drivers [dict create]
foreach path [find_timing_paths -path_delay min -from $port_inputs -scenes fast \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
    }
}

# A leaf that hangs straight on a clock gate cannot pass the gate, so the gate itself moves one stage up, which
# takes the stage off every register of that gate. The log lists the gates moved.
set moved 0
set parents {}
set gates [dict create]
dict for {name leaf} $leaf_drivers {
    set input [$leaf findITerm A]
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
        dict set gates [$parent getName] $parent
        continue
    }
    if {![string match BUF* [[$parent getMaster] getName]] || [string match clk_trunk_* [$parent getName]]} {
        continue
    }
    set grandparent_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grandparent_net
    lappend parents $parent
    incr moved
}
set gates_moved 0
dict for {name gate} $gates {
    set input [$gate findITerm CLK]
    set parent [[[$input getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]] || [string match clk_trunk_* [$parent getName]]} {
        continue
    }
    set grandparent_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grandparent_net
    lappend parents $parent
    incr gates_moved
    puts "port clocks: gate $name one stage up"
}
set removed 0
foreach parent [lsort -unique $parents] {
    set net [[$parent findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "port clocks: $moved of [dict size $leaf_drivers] leaf buffers one stage up, $gates_moved of\
    [dict size $gates] clock gates one stage up, $removed parents removed"
