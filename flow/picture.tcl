# Layout picture from a DEF (DEF, IMAGE), three times the width of the one in doc/
source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and signal layers only: the power grid would hide everything below it.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
    lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options $::env(IMAGE)
