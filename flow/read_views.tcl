# Timing views and wire values for the layout steps (slow corner)
foreach lib [kit_libs SS] {
    read_liberty $lib
}
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
