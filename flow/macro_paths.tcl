# Macro clock offset against the slack of the paths into and out of each macro

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count

read_db $::env(DB)
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extracted wires, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file join [file dirname $::env(DB)] macro_paths.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set block [ord::get_db_block]

# Without the hold buffers, the inputs show the hold that the clock offset alone leaves
if {[info exists ::env(REMOVE_HOLD)]} {
    set names [lmap buffer [hold_buffers] {$buffer getName}]
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    estimate_parasitics -placement
}

# Worst slack over a set of pins at one corner, as endpoints (-to) or startpoints (-from)
proc worst {direction pins scene kind} {
    set paths [find_timing_paths -path_delay $kind -$direction $pins -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# Output net of the clock gate above a clock pin
proc clock_root_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set register_means [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set clock_iterms {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$pin in $macro_clock_pins} {
            lappend clock_iterms $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [sta_pin $iterm]
        }
    }

    # The macro's clock against the mean of its engine's registers, at both corners
    set root [clock_root_net [lindex $clock_iterms 0]]
    set line "macro paths: $name"
    foreach scene {slow fast} {
        if {![dict exists $register_means "$root $scene"]} {
            dict set register_means "$root $scene" [mean_arrival [register_clock_pins [$block findNet $root]] $scene]
        }
        set offset [expr {[dict get $register_means "$root $scene"] - [pin_arrival [lindex $clock_iterms 0] $scene]}]
        append line [format " offset_%s %.1f" $scene $offset]
    }
    set clock_pin [get_full_name [sta_pin [lindex $clock_iterms 0]]]
    set cell [get_cells [string range $clock_pin 0 [expr {[string last / $clock_pin] - 1}]]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    append line " in_setup_ss [worst to $inputs slow max] in_hold_ff [worst to $inputs fast min]"
    append line " in_hold_ss [worst to $inputs slow min]"
    append line " out_setup_ss [worst through $outputs slow max] out_hold_ff [worst through $outputs fast min]"
    puts $line
}
