# Prints the slow-corner Liberty files of flow/setup.tcl for the rules of tools/flow.mk (tclsh)
source flow/setup.tcl
puts [kit_libs SS]
