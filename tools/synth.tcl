# gatesyn script: aec at the slow corner
# gatesyn tools/synth.tcl NUM_ENGINES OUT_DIR RTL_FILES...

set files [lassign $argv engines out_dir]
source flow/setup.tcl
source flow/settings.tcl
file mkdir $out_dir

set_thread_count $thread_count

# Libraries: LVT first, macros last
foreach lib [kit_libs SS] {
    read_liberty $lib
}
set_dont_use [concat $dont_use_cells $synthesis_dont_use]
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
flow_source $kit_dir/setRC.tcl
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, stored upright, so that sign-off's RTL check and the equivalence proof pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Design
read_rtl -top aec -parameter NUM_ENGINES=$engines {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_netlist -flat -paths $out_dir/aec_synth.v
