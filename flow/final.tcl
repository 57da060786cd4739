# Final database: fill, supplies, DEF and netlist

source flow/setup.tcl
source flow/settings.tcl
source flow/clock_procs.tcl
set result_dir $::env(RESULT_DIR)
set_thread_count $thread_count

read_db $result_dir/eco.odb
filler_placement $fill_cells
global_connect
check_placement
puts "final: [llength [[ord::get_db_block] getInsts]] instances"
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "final: $decaps decap cells"
lassign [count_macro_hold_buffers] macro_buffers macro_inputs
puts "final: [count_hold_buffers] hold buffers, $macro_buffers of them at $macro_inputs macro inputs"

write_db $result_dir/final/aec_final.odb
write_def $result_dir/final/aec_final.def
write_verilog $result_dir/final/aec_final.v
