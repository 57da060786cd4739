# Layout picture from a DEF (DEF, IMAGE), three times the width of the one in doc/. AREA (x0 y0 x1 y1 in um)
# draws a part of the die only, and HIGHLIGHT (an instance name pattern) marks the cells that it names.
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
if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA)
}
if {[info exists ::env(HIGHLIGHT)]} {
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
}
save_image -width 3000 {*}$options $::env(IMAGE)
