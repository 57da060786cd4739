# Release 1.5's final database, from the spliced DEF in a fresh session. DEF carries no dont-touch, so it is set
# again on the spares that the change leaves unused, on every tie cell and on the tie nets.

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

set in_use [lmap spare $eco_spares {dict get $spare use}]
set protected {}
set tie_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name] || $name in $in_use} {
        continue
    }
    lappend protected $name
    if {[string match *_tie_* $name]} {
        lappend tie_nets [[[$inst getFirstOutput] getNet] getName]
    }
}
set_dont_touch [concat $protected $tie_nets]
puts "eco final: [llength $in_use] spares in use ([join $in_use {, }]), [llength $protected] unused spare cells\
    and [llength $tie_nets] tie nets dont-touch"

write_db $result_dir/final/aec_final.odb
write_def $result_dir/final/aec_final.def
write_verilog $result_dir/final/aec_final.v
