# gatesyn script: links a netlist against the kit views of flow/setup.tcl
# gatesyn tools/link.tcl NETLIST TOP

lassign $argv netlist top
source flow/setup.tcl
foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_rtl -top $top $netlist
link_design
puts "linked $top"
