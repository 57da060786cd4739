# Flow settings by stage

# Threads
# Pinned, so that a rerun of any stage repeats its result exactly.
set thread_count 8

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

# Outline fixed at RTL freeze (cf0d258): 9,211.6 um2 of cells after scan and
# 3,277.1 um2 of macros at 53% give 278 rows by 5,814 sites, a die of
# 318.276 x 79.380 um.
set frozen_rows 278
set frozen_sites 5814
# Columns and macro places stay as frozen with the outline. They follow these unit areas of the RTL-freeze
# netlist after scan (um2), not the current netlist's, which the floorplan prints beside them.
set frozen_unit_area {
    config 127.3 spine 1470.1
    {engine0 front} 867.0 {engine0 back} 1030.7 {engine1 front} 867.0 {engine1 back} 1030.7
    {engine2 front} 867.0 {engine2 back} 1030.7 {engine3 front} 867.0 {engine3 back} 1030.7
}
# Signal pins stay where release 1.0 placed them, so that the chip's wiring to the block holds.
set frozen_pins flow/pin_places.tcl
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
set scan_en_port scan_en

# Placement
set place_density 0.62
set place_seed 1

# Clock trees
# Clock wires are estimated as M5, where the trees are routed, not by the platform's average. Clock buffers stay
# LVT. The macros' clock pins join the tree ahead of their engine's registers: their inputs need 20 ps of lead at
# FF to meet hold without buffers, and their input setup slack of over 240 ps at SS allows far more. The tap
# choice scatters by about 25 ps either way, so the aim is 70 ps at SS. The engines' clock gates sit near the
# strip's centre, up to 140 um from their far macros, so taps may lie 160 um away.
# Clock gates stand within this distance (um) of the centre of the registers that they clock.
set gate_reach 15.0
set core_clock_port clk
set config_clock_port cfg_clk
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_pitch 40.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 20
# Skew is bounded so that repair spends none of it on purpose: the port budgets count from the mean arrival, and
# sign-off holds the port registers to 30 ps of it.
set clock_max_skew 25
set macro_clock_pins {clk rclk wclk}
set macro_clock_offset 70.0
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_tap_buffer BUFx6f_ASAP7_75t_L
set macro_buffer_delay 55.0
set macro_clock_reach 160.0
set macro_clock_rounds 3
set macro_clock_tolerance 10.0
set macro_clock_ps_per_um 0.2
# Copy registers behind their own gates take their clock early, by these leads (ps at SS) ahead of the mean
# arrival at the clk registers. Each later copy stage is led further than the stage that feeds it, and the port
# registers (skid and head) stay inside sign-off's 30 ps of the mean.
set gate_leads {
    intake.skid_gate.gate 25.0
    intake.head_gate.gate 25.0
    intake.g_engine*.beat_gate.gate 25.0
    engine*.u_unpack.u_entry_1_gate.gate 55.0
    engine*.u_unpack.u_entry_0_gate.gate 65.0
}
set gate_lead_rounds 3
set gate_lead_tolerance 5.0
set config_delay_buffer BUFx4_ASAP7_75t_L
set config_clock_tolerance 5.0

# Repair after the clock tree (ps)
# Hold is repaired on the global routes, where the routed clock wires have moved each engine's arrivals by 6 to
# 16 ps from their placement estimate, and only at the ends that miss the margin there. The routed ECO mends what
# the extracted wires still miss.
set setup_margin 10
set hold_margin 5
# The routed ECO keeps a little hold in hand for the sign-off's own extraction.
set eco_hold_margin 5

# Hold at the input ports: a stem buffer for each port while every load of the port still needs this much (ps)
set port_hold_ports {syn_* bs_* axi_*}
set port_hold_buffer BUFx2_ASAP7_75t_L
set port_hold_least 8.0
set port_hold_rounds 4

# Routing
# Global routing keeps a share of each layer's tracks back for detailed routing's pin access and vias.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Decap cells go into the free row space before detailed routing, so the router sees their M1, first within
# 5 um of the clock cells. Fillers close the gaps narrower than a decap cell after routing.
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_reach 5.0
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Units of the floorplan, by the hierarchical names of the flat netlist. Engine instances carry their index.
set engine_pattern {^engine\[(\d+)\]\.}
set front_pattern {\.u_front\.}
set config_pattern {^(csr|cfg_reset_sync)\.}
set scan_exclude_pattern {*_reset_sync.*}

# Speed grade
# The 900 MHz grade's flow names its own settings, read after these.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
