# Dont-touch of the spares on a final database (the router; DB, GRADE_SETTINGS, SPARES_IN_USE, DONT_TOUCH_LIST):
# every spare that a change leaves unused, and every tie net, must be dont-touch. Without SPARES_IN_USE no spare is
# in use, as in a layout that no metal-only change has touched.

source flow/setup.tcl
source flow/settings.tcl
source $::env(GRADE_SETTINGS)
if {[info exists ::env(SPARES_IN_USE)] && $::env(SPARES_IN_USE) ne ""} {
    source $::env(SPARES_IN_USE)
} else {
    set eco_spares {}
}
read_db $::env(DB)
set block [ord::get_db_block]
set in_use [lmap spare $eco_spares {dict get $spare use}]
set failures 0
set unused 0
set tie_nets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name] || $name in $in_use} {
        continue
    }
    incr unused
    if {![$inst isDoNotTouch]} {
        puts "FAIL spare $name is not dont-touch"
        incr failures
    }
    if {[string match *_tie_* $name]} {
        set net [[$inst getFirstOutput] getNet]
        incr tie_nets
        if {![$net isDoNotTouch]} {
            puts "FAIL tie net [$net getName] is not dont-touch"
            incr failures
        }
    }
}
# Everything else that release 1.4's database holds dont-touch (its clock trunk and the macros' clock buffers)
set listed 0
if {[info exists ::env(DONT_TOUCH_LIST)]} {
    set list [open $::env(DONT_TOUCH_LIST)]
    while {[gets $list line] >= 0} {
        lassign $line kind name
        if {$name in $in_use} {
            continue
        }
        set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
        incr listed
        if {$object eq "NULL" || ![$object isDoNotTouch]} {
            puts "FAIL $kind $name is dont-touch in release 1.4's database but not here"
            incr failures
        }
    }
    close $list
    puts "dont touch: $listed cells and nets of release 1.4's list checked"
}
foreach name $in_use {
    set inst [$block findInst $name]
    puts "dont touch: spare in use $name, [expr {[$inst isDoNotTouch] ? "dont-touch" : "free"}]"
}
puts "dont touch: $unused unused spares and $tie_nets tie nets in $::env(DB), $failures not dont-touch"
puts "dont touch: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
