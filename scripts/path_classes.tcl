# Worst setup path of each path class, with the parts of the period that it spends (openroad; DEF, SPEF, CORNER,
# optional CORE_PERIOD_PS and CONFIG_PERIOD_PS for the constraints)

source flow/setup.tcl
source flow/settings.tcl

foreach name {DEF SPEF CORNER} {
    if {![info exists ::env($name)]} {
        puts "path class: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
define_corners $corner
foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(SPEF)

# Every driver with a load takes its wires from the SPEF. Unused adder carry outputs and tie cells have none.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $text]} {
    puts "path class: FAIL no parasitic annotation report"
    exit 1
}
set unannotated 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # A port's net carries the port's name. The unread syn_data bits have none.
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    puts "path class: FAIL $unannotated drivers with loads have no wires in $::env(SPEF)"
    exit 1
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

puts [format "path classes: %s, clk %.0f ps, cfg_clk %.0f ps, DEF %s, SPEF %s" $corner \
    [get_property [get_clocks clk] period] [get_property [get_clocks cfg_clk] period] $::env(DEF) $::env(SPEF)]
set failures 0

# Object sets
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc data_pins {cells} {
    if {![llength $cells]} {
        return {}
    }
    get_pins -of_objects $cells -filter "lib_pin_name == D"
}

set engines {}
set context_macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
foreach macro $context_macros {
    if {[regexp $engine_pattern [get_full_name $macro] -> engine] && $engine ni $engines} {
        lappend engines $engine
    }
}
set engines [lsort -integer $engines]
set coder_pattern {^engine\[\d+\]\.core\.u_range_coder\.}
set range_pattern {^engine\[\d+\]\.core\.u_range_coder\.range_q\[}
set estimate_pattern {^engine\[\d+\]\.core\.u_ctx_update\.(fast|slow)\[}
set macro_outputs {}
set macro_inputs {}
if {[llength $context_macros]} {
    set macro_outputs [get_pins -of_objects $context_macros -filter "direction == output"]
    foreach pin [get_pins -of_objects $context_macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
            lappend macro_inputs $pin
        }
    }
}
set macro_names [dict create]
foreach macro $context_macros {
    dict set macro_names [get_full_name $macro] 1
}
set gate_enables {}
set gate_names [dict create]
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
}
foreach gate $gates {
    dict set gate_names [get_full_name $gate] 1
}

# Instance part of a pin name; a port keeps its own name
proc instance_name {name} {
    set at [string last / $name]
    if {$at < 0} {
        return $name
    }
    string range $name 0 [expr {$at - 1}]
}

# Worst path of a query as its slack, end pins and clocks, or empty. A path object lives only until the next
# search, so nothing else is kept.
proc path_summary {path} {
    dict create slack [get_property $path slack] start [get_property $path startpoint] \
        end [get_property $path endpoint] start_clock [get_full_name [get_property $path startpoint_clock]] \
        end_clock [get_full_name [get_property $path endpoint_clock]]
}

proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return ""
    }
    path_summary [lindex $paths 0]
}

# Class membership of a path, for the class of everything else
proc path_class {path} {
    set start [dict get $path start]
    set end [dict get $path end]
    set start_cell [instance_name [get_full_name $start]]
    set end_cell [instance_name [get_full_name $end]]
    set end_name [get_full_name $end]
    if {[regexp $::coder_pattern $start_cell] && [regexp $::range_pattern $end_cell]} {
        return range
    }
    if {[regexp $::estimate_pattern $start_cell] && [regexp "$::estimate_pattern|$::coder_pattern" $end_cell]} {
        return context
    }
    if {[dict get $path start_clock] ne [dict get $path end_clock]} {
        return crossing
    }
    if {[dict exists $::macro_names $start_cell]} {
        return macro_read
    }
    if {[dict exists $::macro_names $end_cell]} {
        return macro_inputs
    }
    if {[string match syn_* $start_cell] && $start_cell eq [get_full_name $start]} {
        return intake
    }
    if {[string match bs_* $end_name]} {
        return bitstream
    }
    if {[string match */ENA $end_name] && [dict exists $::gate_names $end_cell]} {
        return gate_enable
    }
    return ""
}

# The parts of one path from the timer's report: clock edges and arrivals, external delays, cell and wire delay,
# setup, uncertainty and reconvergence credit. A line that fits none of them fails the class, and so does a sum
# that does not give the reported slack.
proc path_parts {path} {
    set start [dict get $path start]
    set start_cell [instance_name [get_full_name $start]]
    set from [expr {[get_full_name $start] eq $start_cell ? $start : [get_cells -of_objects $start]}]
    with_output_to_variable text [list report_checks -from $from -to [dict get $path end] -path_delay max \
        -format full -fields {input_pin} -digits 3]
    set parts [dict create edges {} latencies {} input 0.0 output 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 \
        launch_cell 0.0 cell 0.0 wire 0.0 cells 0 arrival "" required "" slack ""]
    set side launch
    set previous ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Delay|-+$|\()} $line]} {
            continue
        }
        if {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> delay time]} {
            dict lappend parts edges $time
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
            dict lappend parts latencies $delay
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]? ?input external delay$} $line -> delay]} {
            dict set parts input $delay
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay$} $line -> delay]} {
            dict set parts output [expr {-$delay}]
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty$} $line -> delay]} {
            dict set parts uncertainty [expr {-$delay}]
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism$} $line -> delay]} {
            dict set parts crpr $delay
        } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time$} $line -> delay]} {
            dict set parts setup [expr {-$delay}]
        } elseif {[regexp {^(-?[\d.]+)\s+data (arrival|required) time$} $line -> time kind]} {
            if {[dict get $parts $kind] eq ""} {
                dict set parts $kind $time
            }
            set side capture
        } elseif {[regexp {^(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set parts slack $slack
        } elseif {$side eq "launch" && [regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((\S+)\)$} $line -> \
                delay time pin kind]} {
            # The drive of an input port counts as cell delay, the load of an output port as wire.
            set cell [instance_name $pin]
            if {$kind eq "in"} {
                dict set parts cell [expr {[dict get $parts cell] + $delay}]
            } elseif {$kind eq "out" || $cell ne $previous} {
                dict set parts wire [expr {[dict get $parts wire] + $delay}]
            } elseif {[dict get $parts cells] == 0 && [dict get $parts launch_cell] == 0.0 && $delay > 0 \
                    && $cell eq $start_cell} {
                dict set parts launch_cell $delay
            } else {
                dict set parts cell [expr {[dict get $parts cell] + $delay}]
                dict incr parts cells
            }
            set previous $cell
        } elseif {$side eq "capture" && [regexp {^(-?[\d.]+)\s+[v^]\s+\S+ \(\S+\)$} $line]} {
            continue
        } else {
            error "unparsed line in the report: $line"
        }
    }
    foreach key {arrival required slack} {
        if {[dict get $parts $key] eq ""} {
            error "no $key in the report"
        }
    }
    if {[llength [dict get $parts edges]] != 2 || [llength [dict get $parts latencies]] != 2} {
        error "expected a launch and a capture clock in the report"
    }
    lassign [dict get $parts edges] launch_edge capture_edge
    lassign [dict get $parts latencies] launch capture
    dict set parts launch $launch
    dict set parts capture $capture
    dict set parts period [expr {$capture_edge - $launch_edge}]
    set arrival [expr {$launch_edge + $launch + [dict get $parts input] + [dict get $parts launch_cell] \
        + [dict get $parts cell] + [dict get $parts wire]}]
    set required [expr {$capture_edge + $capture - [dict get $parts uncertainty] + [dict get $parts crpr] \
        - [dict get $parts setup] - [dict get $parts output]}]
    if {abs($arrival - [dict get $parts arrival]) > 0.05 || abs($required - [dict get $parts required]) > 0.05 \
            || abs([dict get $parts required] - [dict get $parts arrival] - [dict get $parts slack]) > 0.05} {
        error [format "parts add up to arrival %.3f and required %.3f, the report gives %s and %s" $arrival \
            $required [dict get $parts arrival] [dict get $parts required]]
    }
    return $parts
}

# One line for a class, from its worst path
proc report_class {class path {extra ""}} {
    if {$path eq ""} {
        puts "path class: FAIL $class: no path"
        incr ::failures
        return
    }
    if {[catch {path_parts $path} parts]} {
        puts "path class: FAIL $class: $parts"
        incr ::failures
        return
    }
    if {abs([dict get $parts slack] - [dict get $path slack]) > 0.05} {
        puts "path class: FAIL $class: the report gives slack [dict get $parts slack], the search\
            [format %.3f [dict get $path slack]]"
        incr ::failures
        return
    }
    set line [format "path class: %s slack %.1f from %s to %s" $class [dict get $parts slack] \
        [get_full_name [dict get $path start]] [get_full_name [dict get $path end]]]
    foreach {key label} {launch launch input input launch_cell clock_to_output cell cell wire wire period period
            capture capture setup setup uncertainty uncertainty crpr crpr output output} {
        append line [format " %s %.1f" $label [dict get $parts $key]]
    }
    append line " cells [dict get $parts cells]$extra"
    puts $line
}

# Worst slack of a class in each engine, for the two loops
proc in_engine {cells engine} {
    set found {}
    foreach cell $cells {
        if {[string first "engine\[$engine\]." [get_full_name $cell]] == 0} {
            lappend found $cell
        }
    }
    return $found
}

proc engine_slacks {class all_starts all_ends} {
    set text ""
    foreach engine $::engines {
        set starts [in_engine $all_starts $engine]
        set ends [in_engine $all_ends $engine]
        set path ""
        if {[llength $starts] && [llength $ends]} {
            set path [worst_path -from $starts -to [data_pins $ends]]
        }
        if {$path eq ""} {
            puts "path class: FAIL $class: no path in engine $engine"
            incr ::failures
            continue
        }
        append text [format " engine%s %.1f" $engine [dict get $path slack]]
    }
    return $text
}

if {![llength $engines]} {
    puts "path class: FAIL no context macro named as an engine's"
    incr failures
}

# Range loop, S7
set starts [registers $coder_pattern]
set ends [registers $range_pattern]
if {[llength $starts] && [llength $ends]} {
    report_class range [worst_path -from $starts -to [data_pins $ends]] [engine_slacks range $starts $ends]
} else {
    puts "path class: FAIL range: [llength $starts] range coder registers, [llength $ends] range registers"
    incr failures
}

# Context loop and mix, S6
set starts [registers $estimate_pattern]
set ends [concat $starts [registers $coder_pattern]]
if {[llength $starts]} {
    report_class context [worst_path -from $starts -to [data_pins $ends]] [engine_slacks context $starts $ends]
} else {
    puts "path class: FAIL context: no estimate register"
    incr failures
}

# Context banks, S4 and S5
if {[llength $macro_outputs]} {
    report_class macro_read [worst_path -through $macro_outputs]
} else {
    puts "path class: FAIL macro_read: no context macro"
    incr failures
}

# Clock lead of each bank: the mean arrival of the clk registers, from which the port budgets count, less the
# macro's clock pin arrival, both midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

set register_mean [mean_clock_arrival clk]
set leads [dict create]
foreach macro $context_macros {
    set arrival ""
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
            set arrival [clock_arrival $pin]
            break
        }
    }
    if {$arrival eq ""} {
        puts "path class: FAIL macro lead: no clock arrival at [get_full_name $macro]"
        incr failures
        continue
    }
    dict set leads [get_full_name $macro] [expr {$register_mean - $arrival}]
    puts [format "macro lead: %s %.1f" [get_full_name $macro] [dict get $leads [get_full_name $macro]]]
}
if {[llength $macro_inputs]} {
    set path [worst_path -to $macro_inputs]
    set extra ""
    if {$path ne ""} {
        set macro [instance_name [get_full_name [dict get $path end]]]
        set lead_values [dict values $leads]
        if {[dict exists $leads $macro]} {
            set extra [format " lead %.1f leads %.1f to %.1f" [dict get $leads $macro] \
                [tcl::mathfunc::min {*}$lead_values] [tcl::mathfunc::max {*}$lead_values]]
        }
    }
    report_class macro_inputs $path $extra
} else {
    puts "path class: FAIL macro_inputs: no context macro input"
    incr failures
}

# Syntax link into the intake
set syntax_in [get_ports syn_* -filter "direction == input"]
if {[llength $syntax_in]} {
    report_class intake [worst_path -from $syntax_in]
} else {
    puts "path class: FAIL intake: no syn_ input"
    incr failures
}

# Merge to the bitstream link
set bitstream_out [get_ports bs_* -filter "direction == output"]
if {[llength $bitstream_out]} {
    report_class bitstream [worst_path -to $bitstream_out]
} else {
    puts "path class: FAIL bitstream: no bs_ output"
    incr failures
}

# Clock gate enables
if {[llength $gate_enables]} {
    report_class gate_enable [worst_path -to $gate_enables]
} else {
    puts "path class: FAIL gate_enable: no clock gate"
    incr failures
}

# Between the two clocks, one clk cycle each way
report_class config_to_core [worst_path -from [get_clocks cfg_clk] -to [get_clocks clk]]
report_class core_to_config [worst_path -from [get_clocks clk] -to [get_clocks cfg_clk]]

# Everything else: the worst path to each endpoint, taken in order of slack, until one falls in no class
set path_limit 20000
set others ""
foreach path [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack] {
    set summary [path_summary $path]
    if {[path_class $summary] eq ""} {
        set others $summary
        break
    }
}
if {$others eq ""} {
    puts "path class: FAIL other: none of the $path_limit worst endpoints lies outside the classes"
    incr failures
} else {
    report_class other $others
}

if {$failures} {
    puts "path classes: FAIL, $failures failures"
    exit 1
}
puts "path classes: done"
