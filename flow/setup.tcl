# Kit views for synthesis and layout (ASAP7)

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# The memory release withdraws both 128x64 shapes. Their views stay out of every list below, so a netlist that
# names either one fails to link.
set withdrawn_macros {fakeregfile_128x64 fakeram7_128x64}

# Physical views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list \
    $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Memory macros of the release
set macro_lefs {}
set macro_libs {}
foreach view [lsort [glob $kit_dir/lef/fake*.lef]] {
    set name [file rootname [file tail $view]]
    if {[lsearch -exact $withdrawn_macros $name] >= 0} {
        continue
    }
    lappend macro_lefs $view
    lappend macro_libs $kit_dir/lib/NLDM/$name.lib
}

# Cell timing by corner (SS, TT or FF). LVT comes first, so its units and its cells lead.
proc kit_cell_libs {corner} {
    set libs {}
    foreach vt {LVT SLVT} {
        foreach {group date} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
            lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Every Liberty file of a corner, macros last
proc kit_libs {corner} {
    return [concat [kit_cell_libs $corner] $::macro_libs]
}
