# Release 1.2 logic edit on release 1.1's routed database, by name
#
# A first beat that finds every engine bound is dropped and flagged NO_ENGINE (ERROR bit 5) instead of waiting,
# and ID reads version 2. The decision logic of 1.1 already drops a first beat whose head enable is clear and
# gives its patch a discard slot, so we present "no engine free" to it as a clear enable and split the disabled
# event again behind it. The patched RTL's synthesis is the reference that the equivalence checks prove this
# netlist against. Every net is found from the registers that the RTL names.

# Queries
proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driver"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "eco1: [$inst getName] is [master_of $inst], not $pattern"
    }
}

# The load of a net on an instance of a cell pattern, the scan input aside
proc load_of {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of [$iterm getInst]]]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] drives no $pattern"
}

# Edits
proc add_cell {name master} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} {
        error "eco1: no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_cell $name]
    lappend ::eco_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

proc move_load {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_moved_pins "[$inst getName]/$pin"
}

# A new scan flop beside a register of the same clock and reset group: the same clock leaf and scan enable, and
# the next place in that register's scan chain. Its name is synthesis's, with the brackets escaped as the
# database keeps every other register's.
proc add_register {name output beside} {
    set flop [add_cell $name [master_of $beside]]
    set out [add_net $output]
    connect $flop [list CLK [pin_net $beside CLK] SE [pin_net $beside SE] QN $out]
    set chain_net [pin_net $beside QN]
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            move_load [$iterm getInst] SI $out
        }
    }
    connect $flop [list SI $chain_net]
    return $flop
}

set db [ord::get_db]
set block [[$db getChip] getBlock]
set eco_cells {}
set eco_moved_pins {}

set head_enable [inst {intake.head_enable$_DFF_P_}]
set enable_n [pin_net $head_enable QN]
set sticky_4 [inst {monitor.error_q[4]$_DFF_P_}]
set clear_4 [inst {csr.error_clear_q[4]$_DFF_P_}]
set clear_cfg_4 [inst {csr.error_clear_cfg_q[4]$_DFF_P_}]

# No engine free
# all_bound is the AND of the four binding bits, read after their output inverters.
set all_bound [add_net eco_all_bound]
set and_bound [add_cell eco_all_bound_and AND4x1_ASAP7_75t_L]
set index 0
foreach pin {A B C D} {
    set bound_n [pin_net [inst "intake.bound_q\[$index\]\$_DFF_P_"] QN]
    set bound [pin_net [load_of $bound_n INV*] Y]
    connect $and_bound [list $pin $bound]
    incr index
}
connect $and_bound [list Y $all_bound]

# Head enable seen by the decision
# Every functional load of the head enable register takes enable_n | all_bound, so that a first beat with no
# free engine is dropped like one that came while disabled, and its patch takes a discard slot. The scan chain
# keeps the register's own output.
set decided_n [add_net eco_head_enable_n]
set enable_gate [add_cell eco_head_enable_or OR2x2_ASAP7_75t_L]
connect $enable_gate [list A $enable_n B $all_bound Y $decided_n]
foreach iterm [$enable_n getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && $load ne $enable_gate && [[$iterm getMTerm] getName] ne "SI"} {
        move_load $load [[$iterm getMTerm] getName] $decided_n
    }
}

# DISABLED and NO_ENGINE events
# The disabled event of 1.1 is the event input of sticky bit 4's next-state gate (an AO32 whose B2 takes it). It
# now fires for both causes: with the register's enable clear it stays DISABLED, with the enable set it is
# NO_ENGINE. Its inverter in the intake gives the complement for the NOR.
set sticky_4_gate [driver [pin_net $sticky_4 D]]
expect_master $sticky_4_gate AO32x*
set either_event [pin_net $sticky_4_gate B2]
set disabled_event [add_net eco_disabled_event]
set disabled_and [add_cell eco_disabled_and AND2x2_ASAP7_75t_L]
connect $disabled_and [list A $either_event B $enable_n Y $disabled_event]
move_load $sticky_4_gate B2 $disabled_event

set no_engine_event [add_net eco_no_engine_event]
set either_inverter [load_of $either_event INV*]
set no_engine_nor [add_cell eco_no_engine_nor NOR2x1_ASAP7_75t_L]
connect $no_engine_nor [list A [pin_net $either_inverter Y] B $enable_n Y $no_engine_event]

# ERROR bit 5 and its clear strobe
# The new registers follow their bit 4 neighbours: the same next-state form, clock leaf, scan enable and chain.
set clear_cfg_5 [add_register {csr.error_clear_cfg_q\[5\]$_DFF_P_} eco_error_clear_cfg_5_n $clear_cfg_4]
set clear_5 [add_register {csr.error_clear_q\[5\]$_DFF_P_} eco_error_clear_5_n $clear_4]
set sticky_5 [add_register {monitor.error_q\[5\]$_DFF_P_} eco_error_5_n $sticky_4]

# cfg_clk strobe: write data bit 5 and the decode of a write to ERROR that bit 4 takes
set clear_cfg_4_gate [driver [pin_net $clear_cfg_4 D]]
expect_master $clear_cfg_4_gate AND2x*
set data_4_n [pin_net [inst {csr.write_data_q[4]$_DFFE_PP_}] QN]
if {[pin_net [driver [pin_net $clear_cfg_4_gate A]] A] ne $data_4_n} {
    error "eco1: the strobe gate of bit 4 does not take write data bit 4 on A"
}
set write_error [pin_net $clear_cfg_4_gate B]
set data_5_n [pin_net [inst {csr.write_data_q[5]$_DFFE_PP_}] QN]
set data_5 [pin_net [load_of $data_5_n INV*] Y]
set clear_cfg_5_d [add_net eco_error_clear_cfg_5_d]
set clear_cfg_and [add_cell eco_error_clear_cfg_and AND2x2_ASAP7_75t_L]
connect $clear_cfg_and [list A $data_5 B $write_error Y $clear_cfg_5_d]
connect $clear_cfg_5 [list D $clear_cfg_5_d]

# clk stage: the strobe while not yet seen and out of reset, the NAND term that bit 4 takes
set clear_4_gate [driver [pin_net $clear_4 D]]
expect_master $clear_4_gate NOR2x*
if {[pin_net $clear_4_gate A] ne [pin_net $clear_cfg_4 QN]} {
    error "eco1: the clk stage of bit 4 does not take its strobe on A"
}
set strobe_first_n [pin_net $clear_4_gate B]
set clear_5_d [add_net eco_error_clear_5_d]
set clear_nor [add_cell eco_error_clear_nor NOR2x1_ASAP7_75t_L]
connect $clear_nor [list A [pin_net $clear_cfg_5 QN] B $strobe_first_n Y $clear_5_d]
connect $clear_5 [list D $clear_5_d]

# Strobe seen: the AO32 term that is true when no strobe is set takes bit 5 too, ANDed into the input of bit 0
set seen_gate [driver [pin_net [driver [pin_net [inst {csr.strobe_seen_q$_DFF_P_}] D]] A]]
expect_master $seen_gate AO32x*
set clear_cfg_0_n [pin_net [inst {csr.error_clear_cfg_q[0]$_DFF_P_}] QN]
if {[pin_net $seen_gate A3] ne $clear_cfg_0_n} {
    error "eco1: the strobe-seen gate does not take error_clear_cfg_q\[0\] on A3"
}
set none_0_5 [add_net eco_strobe_none]
set seen_and [add_cell eco_strobe_none_and AND2x2_ASAP7_75t_L]
connect $seen_and [list A $clear_cfg_0_n B [pin_net $clear_cfg_5 QN] Y $none_0_5]
move_load $seen_gate A3 $none_0_5

# Sticky bit 5: out of reset, (bit & ~clear) | event, the AO32 form of bit 4
set sticky_5_value [add_net eco_error_5]
set sticky_inverter [add_cell eco_error_5_inv INVx1_ASAP7_75t_L]
connect $sticky_inverter [list A [pin_net $sticky_5 QN] Y $sticky_5_value]
set reset_ok [pin_net $sticky_4_gate A1]
set sticky_5_d [add_net eco_error_5_d]
set sticky_gate [add_cell eco_error_5_next AO32x1_ASAP7_75t_L]
connect $sticky_gate [list A1 $reset_ok A2 $sticky_5_value A3 [pin_net $clear_5 QN] \
    B1 $reset_ok B2 $no_engine_event Y $sticky_5_d]
connect $sticky_5 [list D $sticky_5_d]

# ERROR read: status bit 5 takes the ERROR address decode that gates bit 4 (the AO332 input beside bit 4's value)
set sticky_4_value [pin_net $sticky_4_gate A2]
set status_4_gate [load_of $sticky_4_value AO332x*]
if {[pin_net $status_4_gate A2] ne $sticky_4_value} {
    error "eco1: bit 4 is not on A2 of the status gate [$status_4_gate getName]"
}
set read_error [pin_net $status_4_gate A1]
set status_5 [inst {csr.status_q[5]$_DFF_P_}]
set status_5_old [pin_net $status_5 D]
set status_5_d [add_net eco_status_5_d]
set status_gate [add_cell eco_status_5_or AO21x1_ASAP7_75t_L]
connect $status_gate [list A1 $read_error A2 $sticky_5_value B $status_5_old Y $status_5_d]
move_load $status_5 D $status_5_d

# ID version 2: read data bit 8 clears and bit 9 sets at address 0, decoded from the ten read word bits
set id_low [add_net eco_id_low]
set id_high [add_net eco_id_high]
set low_and [add_cell eco_id_low_and AND5x1_ASAP7_75t_L]
set high_and [add_cell eco_id_high_and AND5x1_ASAP7_75t_L]
foreach {gate bits net} [list $low_and {2 3 4 5 6} $id_low $high_and {7 8 9 10 11} $id_high] {
    foreach pin {A B C D E} bit $bits {
        connect $gate [list $pin [pin_net [inst "csr.read_word_q\[$bit\]\$_DFFE_PP_"] QN]]
    }
    connect $gate [list Y $net]
}
set id_n [add_net eco_id_n]
set id_nand [add_cell eco_id_nand NAND2x1_ASAP7_75t_L]
connect $id_nand [list A $id_low B $id_high Y $id_n]

set data_8 [inst {csr.rdata_q[8]$_DFF_P_}]
set data_8_old [pin_net $data_8 D]
set data_8_d [add_net eco_rdata_8_d]
set data_8_and [add_cell eco_rdata_8_and AND2x2_ASAP7_75t_L]
connect $data_8_and [list A $data_8_old B $id_n Y $data_8_d]
move_load $data_8 D $data_8_d

set data_9 [inst {csr.rdata_q[9]$_DFF_P_}]
set data_9_old [pin_net $data_9 D]
set data_9_d [add_net eco_rdata_9_d]
set data_9_or [add_cell eco_rdata_9_or AO21x1_ASAP7_75t_L]
connect $data_9_or [list A1 $id_low A2 $id_high B $data_9_old Y $data_9_d]
move_load $data_9 D $data_9_d

# Supplies of the new cells
global_connect

puts "eco1 edit: [llength $eco_cells] cells added, [llength $eco_moved_pins] pins moved"
foreach inst $eco_cells {
    puts "eco1 edit: added [$inst getName] [master_of $inst]"
}
foreach pin $eco_moved_pins {
    puts "eco1 edit: moved $pin"
}
