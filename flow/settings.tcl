# Flow settings by stage

# Cells
# DFFHQx4 has no scan twin, so synthesis keeps to the DFFHQN flops, which all have one. The thinnest cells stay
# out to ease pin access, and no flop or clock gate is SLVT.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
    *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}
# Scan flops and clock gates come from the RTL wrappers and the scan swap, never from synthesis.
set synthesis_dont_use {SDF* ICG*x2* ICG*x3* ICG*x4* ICG*x5* ICG*x6* ICG*x8* DFFL* DHL* DLL* DFFASRHQN*}
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Floorplan
set core_utilization 0.53
set die_aspect 4.0
set core_margin 2.16
set macro_halo 2.0
set min_channel 14.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_west M4
set pin_layer_north_south M5

# Routing layers
# Signals stay on M1 to M7, and M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16
set scan_config_chain 15
set scan_shared_chain 14
set scan_en_port scan_en

# Placement
set place_density 0.62
set place_seed 1

# Units of the floorplan, by the hierarchical names of the flat netlist. Engine instances carry their index.
set engine_pattern {^engine\[(\d+)\]\.}
set front_pattern {\.u_front\.}
set config_pattern {^(csr|cfg_reset_sync)\.}
set scan_exclude_pattern {*_reset_sync.*}
