# Hold at the input ports, fixed on the port's own net
# Every register that takes an input port straight or through one cell misses hold by about the same amount at
# FF, because its clock comes late of the mean arrival that the input budget counts from. A buffer after the
# port's input buffer serves all of the port's loads at once, where repair would buffer each load apart. Each port
# gets as many as the least of its loads' needs calls for, and repair mends what is left.

set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $port_hold_buffer]
set added 0
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set added_now 0
    foreach port [get_ports -filter "direction == input" $port_hold_ports] {
        set paths [find_timing_paths -path_delay min -from $port -scenes fast -group_path_count 10000 \
            -endpoint_path_count 1]
        if {![llength $paths]} {
            continue
        }
        set least_need 1e9
        foreach path_end $paths {
            set need [expr {$hold_margin - [get_property $path_end slack]}]
            set least_need [expr {min($least_need, $need)}]
        }
        if {$least_need < $port_hold_least} {
            continue
        }
        # The net after the port's input buffer, which feeds every load of the port
        set port_net [$block findNet [get_full_name $port]]
        set stem $port_net
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set stem [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        insert_buffer -buffer_cell $port_hold_buffer -net [$stem getName] -buffer_name hold_port -net_name hold_port_net
        incr added_now
    }
    incr added $added_now
    estimate_parasitics -global_routing
    if {!$added_now} {
        break
    }
}
puts "port hold: $added buffers on the nets of the input ports"
