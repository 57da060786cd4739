# Global placement, scan stitching and electrical repair

source flow/setup.tcl
source flow/settings.tcl
source tools/layout_steps.tcl
set_thread_count $thread_count
set result_dir $::env(RESULT_DIR)

read_db $result_dir/floorplan.odb
source flow/read_views.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

place_globally $place_seed -timing_driven -density $place_density

source flow/scan_stitch.tcl

# Spare cells, where the settings plan them, off the chains
if {[info exists spare_plan]} {
    source flow/spares.tcl
}
global_connect

# Every port that switches gets a buffer of its own, so the port's pin and wire see one known load and driver.
buffer_ports -inputs -outputs

# scan_en is held by case analysis in this mode, so repair only buffers it when asked to.
estimate_parasitics -placement
repair_electrical_with_case_ports
place_globally $place_seed -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_wns
report_tns
write_db $result_dir/global_place.odb
write_def $result_dir/global_place.def
write_verilog $result_dir/global_place.v
