# Dont-touch of the spares on a final database (laypnr; DB, GRADE_SETTINGS, SPARES_IN_USE): every spare that the
# change leaves unused, and every tie net, must be dont-touch

source flow/setup.tcl
source flow/settings.tcl
source $::env(GRADE_SETTINGS)
source $::env(SPARES_IN_USE)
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
foreach name $in_use {
    set inst [$block findInst $name]
    puts "dont touch: spare in use $name, [expr {[$inst isDoNotTouch] ? "dont-touch" : "free"}]"
}
puts "dont touch: $unused unused spares and $tie_nets tie nets in $::env(DB), $failures not dont-touch"
puts "dont touch: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
