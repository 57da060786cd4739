# Flow settings of release 1.6, the respin of the 900 MHz grade, read after flow/settings.tcl: the grade's settings
# (flow/grade900.tcl), then what the respin changes. They take effect in the respin's build only.

source flow/grade900.tcl

# A trial's own settings (seed, threads), for scratch builds only; a stock trial takes the grade's settings alone.
if {[info exists ::env(TRIAL_SETTINGS)]} {
    source $::env(TRIAL_SETTINGS)
}
if {[info exists ::env(RESPIN_STOCK)]} {
    return
}

# Clock tree balancing (flow/clock_balance.tcl)
# Once the tree stands and the port registers are one stage up, the branches of the clk tree (each gate whose root
# is the trunk's tree with all below it, and each leaf net of ungated registers) are balanced at SS on the
# placement's wires against the latest branch of at least balance_gate_least registers, by delay buffers in front
# of the early branches, one a round, for at most balance_rounds rounds.
set balance_gate_least 16
set balance_rounds 4
set balance_first_delay 25.0
set balance_buffer BUFx2_ASAP7_75t_L

# Routed ECO (flow/grade900_respin_eco.tcl)
# The ECO runs once for each corner (FF, SS, TT), each session with that corner alone, as the sign-off times each,
# so the port budgets take the sign-off's reference register at that corner. The margin is set in the
# specification's Clock section from the measured difference between the flow's timing and the sign-off's.
set eco_hold_margin 3
# Hold on the global routes: the routed ECO now times each corner as the sign-off does, so the repair on the
# global routes no longer pads ends by the estimate's margin; it mends only what misses there.
set hold_margin 0
