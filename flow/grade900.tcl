# Flow settings of the 900 MHz grade, read after flow/settings.tcl

# Spare cells
# One group of gates with its two tie cells stands at each place below, with zero to two scan flops. The units
# are found by the flat instance names of the netlist; each unit's groups spread over its cells in slices of
# equal count from west to east. Every spare's name starts with the prefix, then the unit and group.
set spare_prefix spare_
set spare_gates {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AND3x1_ASAP7_75t_L OR3x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# Inputs of the AND-type gates are tied high, all others low, so each tie cell drives about twenty pins. The flops
# have D, SI and SE tied low.
set spare_high_inputs {NAND2* AND2* AND3* AOI21* AOI22* AO22*}

# unit, pattern of its instance names, groups, flops per group
set spare_plan {
    csr {^csr\.} 3 1
    monitor {^monitor\.} 2 1
    intake {^intake\.} 6 2
    merge {^merge\.} 4 2
}
for {set engine 0} {$engine < 4} {incr engine} {
    set prefix "^engine\\\[$engine\\\]\\.core\\."
    lappend spare_plan \
        engine${engine}_binarizer "${prefix}u_front\\.u_binarizer\\." 2 2 \
        engine${engine}_unpack "${prefix}u_front\\.u_unpack\\." 2 2 \
        engine${engine}_core "${prefix}\[^.\]+\$" 1 2 \
        engine${engine}_neighbor "${prefix}u_front\\.u_neighbor\\." 1 1 \
        engine${engine}_coder "${prefix}(u_range_coder|u_ctx_update|u_ctx_store)\\." 1 1 \
        engine${engine}_packer "${prefix}u_packer\\." 1 1
}
# A group fills the free sites nearest its place, within this many rows above and below it.
set spare_row_reach 8

# Placement
# The clock trees' skew at SS follows the placement closely in this outline. At seed 1 the grade with spares
# gave 62.3 ps of clk skew at its registers and release 1.3's own flow at seed 2 gave 80.0 ps, both over the
# 55 ps that the grade allows, while the grade with spares at seed 2 gave 44.7 ps (runs/spares.rst).
set place_seed 2

# Routed ECO
# At seed 2 the sign-off missed hold at FF by 3.2 ps on 19 syn_data inputs into the intake's skid registers,
# where the flow's own timing read +5.2 ps. The sign-off refers the input delays to a register near the mean
# clock arrival of its one corner, 6 ps earlier at FF than the reference of the flow's two-corner session, so
# the grade's routed ECO keeps 12 ps of hold in hand.
set eco_hold_margin 12
