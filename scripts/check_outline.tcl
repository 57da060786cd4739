# Holds the floorplan of aec to its outline and starting utilization (openroad; DEF)

source flow/setup.tcl
source flow/settings.tcl
set failures {}
set notes {}
proc fail {text} { lappend ::failures $text }
proc note {text} { lappend ::notes $text }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc is_physical {master} { expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} }

read_def $::env(DEF)
set block [ord::get_db_block]

# Outline and starting utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
note "starting utilization [format %.4f $utilization], die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um"
# The outline is the one frozen at RTL freeze from 53%. A later netlist may fill it less, never more.
set site [[lindex [$block getRows] 0] getSite]
set rows [expr {round(double([$core dy]) / [$site getHeight])}]
set core_sites [expr {round(double([$core dx]) / [$site getWidth])}]
if {$rows != $frozen_rows || $core_sites != $frozen_sites} {
    fail "core of $rows rows by $core_sites sites is not the frozen $frozen_rows by $frozen_sites"
}
if {$utilization > $core_utilization + 0.005} {
    fail "starting utilization [format %.4f $utilization] is over $core_utilization"
}
if {abs($aspect - $die_aspect) / $die_aspect > 0.01} {
    fail "die aspect [format %.3f $aspect] is not $die_aspect"
}

foreach line $notes {
    puts "check outline: $line"
}
foreach failure $failures {
    puts "check outline: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check outline: pass"
