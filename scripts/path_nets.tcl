# Worst path to each named port (latest) and to each named pin (earliest) at one corner, with every net on the path
# and its load, so that two layouts' paths can be compared net by net (openroad; DEF, SPEF, CORNER as SS, TT or FF,
# MAX_TO as a list of ports, MIN_TO as a list of pins, optional SDC, default constraints/func.sdc)

source flow/setup.tcl
source flow/settings.tcl

foreach name {DEF SPEF CORNER} {
    if {![info exists ::env($name)]} {
        puts "path nets: $name is not set"
        exit 1
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
define_corners $::env(CORNER)
foreach lib [kit_libs $::env(CORNER)] {
    read_liberty -corner $::env(CORNER) $lib
}
read_spef -corner $::env(CORNER) $::env(SPEF)
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
read_sdc $sdc

set found 0
if {[info exists ::env(MAX_TO)]} {
    foreach port $::env(MAX_TO) {
        puts "path nets: latest path to $port"
        report_checks -to [get_ports $port] -path_delay max -unconstrained -format full_clock_expanded \
            -fields {cap slew fanout net} -digits 4
        incr found
    }
}
if {[info exists ::env(MIN_TO)]} {
    foreach pin $::env(MIN_TO) {
        puts "path nets: earliest path to $pin"
        report_checks -to [get_pins $pin] -path_delay min -format full_clock_expanded \
            -fields {cap slew fanout net} -digits 4
        incr found
    }
}
if {$found == 0} {
    puts "path nets: neither MAX_TO nor MIN_TO names anything"
    exit 1
}
puts "path nets: done"
