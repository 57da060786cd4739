# Release 1.5's final database, from the spliced DEF in a fresh session. DEF carries neither dont-touch nor the
# routing layers, so both are set again as release 1.4's database has them: dont-touch from that database's own
# list (the clock trunk and its nets, the macros' clock buffers, every spare, tie cell and tie net), less the spares
# that the change takes into the logic.

source flow/setup.tcl
source flow/settings.tcl
source $::env(GRADE_SETTINGS)
source grade900_eco1/gates.tcl
set result_dir $::env(RESULT_DIR)
set_thread_count $thread_count
file mkdir $result_dir/final

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

set in_use [lmap spare $eco_spares {dict get $spare use}]
set cells {}
set nets {}
set list [open $::env(DONT_TOUCH_LIST)]
while {[gets $list line] >= 0} {
    lassign $line kind name
    if {$kind eq "cell" && $name ni $in_use} {
        lappend cells $name
    } elseif {$kind eq "net"} {
        lappend nets $name
    }
}
close $list
set_dont_touch [concat $cells $nets]
puts "eco final: [llength $in_use] spares in use ([join $in_use {, }]), [llength $cells] cells and [llength $nets]\
    nets dont-touch as in release 1.4's database"

write_db $result_dir/final/aec_final.odb
write_def $result_dir/final/aec_final.def
write_verilog $result_dir/final/aec_final.v
