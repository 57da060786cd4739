# Timing views at the slow and fast corners, for the stages from the clock tree on
define_corners slow fast
foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
}
foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
}
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
