# Hand-off SDC timed with the hand-off netlist and the SPEF of its corner

source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set sdc $::env(SDC)
set_thread_count $::env(THREADS)

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_verilog $view_dir/aec.v
link_design aec
read_spef $view_dir/aec_$corner.spef
read_sdc $sdc

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -fields {slew cap} -digits 2

# A file that constrains nothing gives no slack, and that fails as a miss does
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set verdict PASS
foreach name {setup hold} {
    set slack [set $name]
    if {![string is double -strict $slack]} {
        set verdict FAIL
        continue
    }
    if {$slack < 0 || $slack > 1e6} {
        set verdict FAIL
    }
    set $name [format %.2f $slack]
}
puts "check view timing: [file tail $sdc] at $corner: setup $setup ps, hold $hold ps $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
