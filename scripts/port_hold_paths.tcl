# Hold slack of every end that an input port reaches, timed as the flow times it, on a given SPEF
# (openroad; DEF, SPEF, OUT, and SESSION: "one" for a session with the FF corner alone, as the sign-off and the
# respin's routed ECO time it, or "two" for the slow and fast corners together, as the grade's flow of release
# 1.4 timed it, with FF as the fast corner)
#
# OUT gets one line for each end: end pin, start port, hold slack in the libraries' time unit (ps on this kit). The log names the reference register that
# the constraints picked for each clock.

source flow/setup.tcl
source flow/settings.tcl
foreach name {DEF SPEF OUT SESSION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port hold paths: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(SPEF)]} {
    puts "port hold paths: FAIL no file $::env(SPEF)"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
switch $::env(SESSION) {
    one {
        define_corners FF
        foreach lib [kit_libs FF] {
            read_liberty -corner FF $lib
        }
        source $kit_dir/setRC.tcl
        read_spef -corner FF $::env(SPEF)
        set scene FF
    }
    two {
        source flow/read_corners.tcl
        read_spef -corner slow $::env(SPEF)
        read_spef -corner fast $::env(SPEF)
        set scene fast
    }
    default {
        puts "port hold paths: FAIL SESSION is $::env(SESSION), not one or two"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port hold paths: reference of $clock is $pin"
}
set inputs [get_ports -filter "direction == input" *]
set paths [find_timing_paths -path_delay min -from $inputs -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1]
set out [open $::env(OUT) w]
set count 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} {
        continue
    }
    puts $out "[get_full_name [get_property $path endpoint]]\t[get_full_name [get_property $path startpoint]]\t[format %.4f $slack]"
    incr count
}
close $out
puts "port hold paths: $count ends written to $::env(OUT)"
if {!$count} {
    puts "port hold paths: FAIL no port path was timed"
    exit 1
}
