# Names of the dont-touch cells and nets of a database (DB), one a line with its kind, into LIST

read_db $::env(DB)
set block [ord::get_db_block]
set list [open $::env(LIST) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $list "cell [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $list "net [$net getName]"
    }
}
close $list
