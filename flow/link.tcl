# Link a netlist against the kit views of flow/setup.tcl (NETLIST, TOP)
source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [kit_libs SS] {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "linked $::env(TOP)"
