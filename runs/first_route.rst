===============================================
First routed layout and its sign-off
===============================================

This is the flow from synthesis to GDS (``make gds``) on the RTL at cf0d258,
with the stages added for the clock tree, routing, the routed ECO and the final
database, and the first whole sign-off run on it (``signoff run
signoff/aec.toml``, both modes, every corner, extracted parasitics).

Stages
======

Each stage reads the database of the one before and writes its own database
and DEF. The run times are those of one make run on 8 threads.

============== ========= ==========================================================
Stage          Time      Result
============== ========= ==========================================================
synthesis      10 s      55,400 cells, 11,353 um2
floorplan      4 s       die 318.276 x 79.380 um (4:1), core 53.0% used
global place   18 s      scan chains stitched, 301 input and 207 output buffers
detail place   5 s       check_placement clean, setup met with ideal clocks
clock tree     46 s      trunk and trees, setup and hold repair at both corners
route          28 s      global route, repair, detailed route, 0 violations
routed ECO     7 s       extracted timing met at both corners, no round needed
final          3 s       fill, supplies, DEF and netlist
GDS            56 s      kit cells merged, the memory macros left empty
============== ========= ==========================================================

Global routing used 505,519 um of wire. The tightest spot is over engine 0's
context banks (54.7, 27.4 um), at 108% of what detailed routing can fill, and
1.3% of the die lies above 100%. Four gcell edges exceed the capacity that the
layer adjustments leave (they keep 15 to 50% of each layer back), and none
exceeds a layer's full capacity. Detailed routing ended with no violation and
``check_antennas`` found none (the kit has no antenna rules).

Sign-off, first whole run
=========================

The run took 36 minutes. Slack passed in both modes at SS, TT and FF::

    setup/func/SS   0.13788 ns, syn_patch[7] to intake.next_q[1]$_DFF_P_/D
    hold/func/FF    0.005004 ns, engine[1].core.u_packer.g_word[0].data[15]$_DFF_P_/QN to
                    engine[1].core.u_packer.word_data[60]$_DFFE_PP_/SI
    port_skew/func/SS/clk  0.0092992 ns (at most 0.0625), 0 of 828 port registers over
    drop/VDD        1.3347 % (at most 3), 9.34 mV
    SIGNOFF FAIL aec (not signed off): 25 passed; failed: structure, crossings, electrical, record

============= ==================================================================== ================================
Check         Failure                                                              Fix
============= ==================================================================== ================================
structure     50 unread inputs: axi address bits 1:0, axi_wdata[31:12],            listed under ``[[allow]]`` with
              axi_wstrb[3:2], bits 27:25 of each syntax slot                       the specification's reasons
electrical    62 ports meet logic with no buffer (axi_araddr[10] and others)       ``buffer_ports`` after global
                                                                                   placement
crossings     stage 2 of both reset synchronizers feeds the port handshakes        open: the RTL takes its warning
              and reset logic beside stage 3 (45 loads for cfg_clk, 812 for clk)  from that stage (pending)
record        runs/signoff.csv has no row                                          the next whole run is recorded
============= ==================================================================== ================================

The unread inputs are all bits that the interface document says are ignored:
the byte address bits 1:0, write data above the widest register field
(``WIDTH[11:0]``) with the strobes of bytes 2 and 3, and the three bits of each
32-bit syntax slot that no element kind uses.

The crossing rule wants every stage of a synchronizer but the last to feed the
next flop and nothing else. ``aec_reset_sync`` gives its warning from stage 2,
one cycle ahead of the internal reset from stage 3, so the warning path is
synchronized by two flops. That is an RTL matter and stays in
``signoff/pending`` for its owner.

Two faults of the flow showed first. The netlist reader of sign-off refused a
net and a cell of the same name (``cfg_clk_delay_1``), so the trunk and delay
nets now carry a ``_net`` part. The first ECO timed the fast corner without
parasitics, because extraction annotates one corner only. It now writes the
SPEF and reads it at both corners, and then found nothing to repair (setup
+103.0 ps and hold +3.3 ps over both corners).

After the fixes
===============

``signoff run --only slack,electrical,structure,power,ir`` on the rebuilt
layout: structure, electrical and slack pass (setup +119.0 ps, hold +5.6 ps).
The IR drop, fed at bump points instead of over every M9 strap, failed at
4.45% on VDD and led to the power grid change in ``power_grid.rst``.

===================== ============ ============
Figure                First run    After fixes
===================== ============ ============
setup slack (SS)      +137.9 ps    +119.0 ps
hold slack (FF)       +5.0 ps      +5.6 ps
ports without buffer  62           0
unread inputs unlisted 50          0
power (TT, workload)  88.9 mW      89.2 mW
===================== ============ ============

Not checked here: the hand-off views were not built, and the slack and IR
figures of the last layout are in ``power_grid.rst``.
