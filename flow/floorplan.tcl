# Floorplan of aec: outline, macros, pins and taps

source flow/setup.tcl
source flow/settings.tcl
source tools/layout_steps.tcl
set_thread_count $thread_count
set result_dir $::env(RESULT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source flow/read_views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design aec
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Unit of an instance, from its hierarchical name
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp $::engine_pattern $name -> engine]} {
        set side [expr {[regexp $::front_pattern $name] ? "front" : "back"}]
        return "engine$engine $side"
    }
    if {[regexp $::config_pattern $name]} {
        return "config"
    }
    return "spine"
}

# Areas after scan insertion: every flop counts as its scan twin
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]] && ![string match $scan_exclude_pattern [$inst getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set engines 0
while {[dict exists $unit_area "engine$engines back"] || [dict exists $unit_area "engine$engines front"]} {
    foreach side {front back} {
        if {![dict exists $unit_area "engine$engines $side"]} {
            dict set unit_area "engine$engines $side" 0.0
        }
    }
    incr engines
}

# Outline
# The die is 4:1 with the margin all round, so (4h - 2m)(h - 2m) is the core area and h follows from a quadratic.
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $die_aspect
set die_height [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# The outline is frozen: the netlist's own figure is printed beside it, and a
# netlist that needs more core area at 53% than the frozen outline holds, by
# more than a row, stops the flow. A smaller netlist keeps the outline and runs
# at a lower starting utilization, so that the pins and die do not move.
puts "floorplan: netlist asks for $rows rows by $sites sites, frozen at $frozen_rows by $frozen_sites"
if {$core_target > ($frozen_rows + 1) * $row_height * $frozen_sites * $site_width} {
    error "floorplan: the netlist no longer fits the frozen outline at $core_utilization"
}
set rows $frozen_rows
set sites $frozen_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
build_rows $rows $sites $core_margin $site
source $kit_dir/openRoad/make_tracks.tcl
match_tracks_to_rows

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

puts "floorplan: standard cells after scan [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um\
    ([format %.1f [expr {$core_width * $core_height}]] um2, target [format %.1f $core_target] at $core_utilization)"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect\
    [format %.3f [expr {$die_width / $die_height}]], utilization\
    [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
dict for {unit area} [lsort -stride 2 -index 0 $unit_area] {
    puts "floorplan: unit $unit [format %.1f $area] um2, frozen [format %.1f [dict get $frozen_unit_area $unit]] um2"
}
set unit_area $frozen_unit_area

# Macros of each engine
set line_macros [dict create]
set context_macros [dict create]
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $engine_pattern $name -> engine]} {
        error "floorplan: macro $name lies in no engine"
    }
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 { dict lappend line_macros $engine $inst }
        fakeregfile_64x64 { dict lappend context_macros $engine $inst }
        default { error "floorplan: unexpected macro $name" }
    }
}
set line_master [$db findMaster fakeram7_256x32]
set context_master [$db findMaster fakeregfile_64x64]
set macro_width [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]
set column [expr {$macro_width + 2 * $macro_halo}]
set track_pitch 0.048

# Columns along the strip
# West to east: config, engines of the west half, spine, engines of the east half. Each region's width follows
# its share of the area, macros with their halos included.
set west_engines [expr {($engines + 1) / 2}]
set order [list config]
for {set engine 0} {$engine < $engines} {incr engine} {
    if {$engine == $west_engines} {
        lappend order spine
    }
    lappend order engine$engine
}
set weights [dict create]
foreach region $order {
    set weight 0.0
    if {[string match engine* $region]} {
        set weight [expr {[dict get $unit_area "$region front"] + [dict get $unit_area "$region back"]}]
        set weight [expr {$weight + $macro_width * ($line_height + 2 * $context_height)}]
    } elseif {[dict exists $unit_area $region]} {
        set weight [dict get $unit_area $region]
    }
    dict set weights $region $weight
}
set least [dict create]
foreach region $order {
    dict set least $region [expr {[string match engine* $region] ? 2 * $column + 2 * $min_channel : $min_channel}]
}
set widths [dict create]
set settled 0
while {!$settled} {
    set settled 1
    set free_width $core_width
    set free_weight 0.0
    foreach region $order {
        if {[dict exists $widths $region]} {
            set free_width [expr {$free_width - [dict get $widths $region]}]
        } else {
            set free_weight [expr {$free_weight + [dict get $weights $region]}]
        }
    }
    foreach region $order {
        if {![dict exists $widths $region]
            && $free_width * [dict get $weights $region] / $free_weight < [dict get $least $region]} {
            dict set widths $region [dict get $least $region]
            set settled 0
        }
    }
}
set x $core_lx
set region_x [dict create]
foreach region $order {
    if {[dict exists $widths $region]} {
        set width [dict get $widths $region]
    } else {
        set width [expr {$free_width * [dict get $weights $region] / $free_weight}]
    }
    dict set region_x $region [list $x [expr {$x + $width}]]
    puts "floorplan: region $region x [format %.2f $x] to [format %.2f [expr {$x + $width}]] um"
    set x [expr {$x + $width}]
}
if {$free_width < 0} {
    error "floorplan: the regions' least widths exceed the [format %.2f $core_width] um core"
}

# Macro placement
# Engines of the west half have their pin edges east (MY), those of the east half west (R0), so both face
# their own rows. The line buffer sits flush with the north edge at the engine's outer side. The context banks
# stack in one column flush with the south edge, bank 0 below bank 1, between the front-end rows (binarizer,
# neighbor logic) and the back-end rows (context update, coder, packer). The front rows take their share of the
# engine's logic area, and at least the minimum channel.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
for {set engine 0} {$engine < $engines} {incr engine} {
    lassign [dict get $region_x engine$engine] x0 x1
    set front [dict get $unit_area "engine$engine front"]
    set back [dict get $unit_area "engine$engine back"]
    set rows_width [expr {$x1 - $x0 - 2 * $column}]
    set front_width [expr {max($min_channel, min($rows_width - $min_channel, $rows_width * $front / ($front + $back)))}]
    if {$engine < $west_engines} {
        set orient MY
        set line_x [expr {$x0 + $macro_halo}]
        set context_x [expr {$x0 + $column + $front_width + $macro_halo}]
    } else {
        set orient R0
        set line_x [expr {$x1 - $macro_halo - $macro_width}]
        set context_x [expr {$x1 - $column - $front_width - $macro_halo - $macro_width}]
    }
    set line_x [snap $line_x $site_width]
    set context_x [snap $context_x $site_width]

    set line [dict get $line_macros $engine]
    if {[llength $line] != 1} {
        error "floorplan: engine $engine has [llength $line] line buffers"
    }
    # Macros sit on the M4 tracks from the core's corner, so flush with the north edge means within one pitch.
    set line_y [expr {$core_ly + floor(($core_uy - $line_height - $core_ly) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [[lindex $line 0] getName] -location [list $line_x $line_y] -orientation $orient

    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $context_macros $engine]]
    if {[llength $banks] != 2} {
        error "floorplan: engine $engine has [llength $banks] context banks"
    }
    foreach bank $banks {
        if {[regexp {bank\D*(\d)} [$bank getName] -> index]} {
            set bank_of($index) $bank
        }
    }
    if {![info exists bank_of(0)] || ![info exists bank_of(1)]} {
        array set bank_of [list 0 [lindex $banks 0] 1 [lindex $banks 1]]
    }
    # Bank 1 stands one M4 track above bank 0: the banks' M4 shapes at the shared edge lie 32 nm apart when they
    # abut, under the layer's spacing.
    set y $core_ly
    foreach index {0 1} {
        place_macro -macro_name [$bank_of($index) getName] -location [list $context_x $y] -orientation $orient
        set y [expr {$y + (ceil($context_height / $track_pitch) + 1) * $track_pitch}]
    }
    array unset bank_of
    puts "floorplan: engine $engine $orient line buffer x [format %.3f $line_x], context banks x\
        [format %.3f $context_x], front rows [format %.2f $front_width] um"
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "floorplan: macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at\
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}

# Taps and keep-outs
# Rows stop a halo short of every macro, and row pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel

# Pins by interface
# The syntax link takes the middle half of the north edge and the bitstream link that of the south edge. Clocks,
# resets, test and AXI4-Lite enter on the west edge.
set north [list]
set south [list]
set west [list]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match syn_* $name]} {
        lappend north $name
    } elseif {[string match bs_* $name]} {
        lappend south $name
    } else {
        lappend west $name
    }
}
# The pins were placed so for release 1.0 and are now read back from its floorplan, so that they do not move.
source $frozen_pins
puts "floorplan: pins north [llength $north], south [llength $south], west [llength $west], as in $frozen_pins"

source flow/scan_swap.tcl
source flow/pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
write_verilog $result_dir/floorplan.v
