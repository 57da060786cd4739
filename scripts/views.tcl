# Prints the kit's views and settings for make: lef, gds, lyt, or libs CORNER
source flow/setup.tcl
switch [lindex $argv 0] {
    lef { puts [concat $tech_lef $cell_lefs $macro_lefs] }
    gds { puts $cell_gds }
    lyt { puts $kit_dir/KLayout/asap7.lyt }
    libs { puts [kit_libs [lindex $argv 1]] }
}
