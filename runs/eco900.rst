=======================================
Release 1.5, a metal-only change
=======================================

Release 1.5 wires three spare cells of the CSR's groups into the 900 MHz
grade's base of release 1.4, so that a write to a read-only register is
answered SLVERR and ``ID`` reads version 3 (specification, section Release
1.5, a metal-only change). These runs took the change from its first trial
to the layout that signs off. Every run starts from release 1.4's final
database as ``make grade900`` builds it, checked against release-5's
checksums, on 8 threads.

Finding the terms
=================

The write and read address decodes are flattened into the CSR's gates, so no
net carries "writable" or "read-only" by name. We simulated every net of
release 1.4's final netlist on all 1,024 values of ``write_word_q`` (and
``read_word_q``), with every other register and port drawn at random twice,
and kept the nets that are a function of the word alone. No net decodes the
writable set or the read-only set, but the four terms of the OR5 that
builds the response's next state split the listed set as follows::

    csr._0300_  008 00c 020 02c
    csr._0303_  004 018 024 100 ... 13c
    csr._0304_  000 010 014
    csr._0305_  028

and the read side has ``csr._0289_``, the decode of 0x000 alone. A first
idea, an OR of a new read-only decode into the response, needed four terms
and about six gates. Narrowing the OR5 to the writable set instead takes two
spares, an AND2 that removes 0x02C from ``csr._0300_`` through its input
``csr._0299_`` and an AO22 that makes 0x004, 0x010 and 0x014 from
``csr._0303_`` and ``csr._0304_``. ``make grade900-eco1-terms`` checks the
terms and the edited next-state functions (PASS, 262,144 values in two
draws), and fails a plan whose AO22 takes the decode of 0x000 to 0x02C in
place of 0x000 to 0x00C (``make grade900-eco1-terms-probe``).

Trials
======

Each trial (``make grade900-eco1-trial TRIAL=...``) routes on a scratch copy
of release 1.4's final DEF with every other net held as special wiring,
splices the result into that DEF, streams the GDS and runs the sign-off's
frozen check with M1 and V4 to Pad held, then the mask comparison.

===== ========================== ====== ========== =========== ================ ==================
Run   Spares                     Nets   Route      Frozen      M1 in the check  Masks that differ
                                 routed
===== ========================== ====== ========== =========== ================ ==================
t1    OR2 alone                  4      0 / 0      fails on M1 2 changes        V1, M2, V2, M3,
                                                                                V3, M4
t2a   first choices              13     0 / 0      fails on M1 12 changes       V1, M2, V2, M3,
                                                                                V3, M4
t2b   second choices             14     0 / 0      fails on M1 13 changes       V1, M2, V2, M3,
                                                                                V3, M4
===== ========================== ====== ========== =========== ================ ==================

Route gives the violations and wiring faults left. Every other item of the
frozen check passed in all three, ``base_layers`` and V4 to Pad with 0
changes. The failing item of ``t1`` reads::

    fail layer/M1: 2 changes: eco_read_id_bit8 (VIA12 new at 25.029 18.783),
    spare_csr_1_low (VIA12 new at 24.543 19.089)

So the check counts a new or removed V1 via as a change of M1. The GDS
comparison of the same trial found M1 drawing and M1 pin unchanged (0 um2),
since every via lands inside its pin. M1 therefore stays out of the change's
``[frozen]`` table and is listed among the masks that a change may renew,
and the mask comparison holds it with the base. No held wire blocked a
connection in either trial, so no net had to be released.

Release 1.4's wiring of every net that the change alters, from the change's
own log (``make grade900-eco1``)::

    eco base net csr._0086_: M2 10 M3 9 M4 1 VIA34 2 VIA23 11 VIA12 6
    eco base net csr._0289_: M2 23 M4 1 M3 15 VIA34 2 VIA23 21 VIA12 14
    eco base net spare_csr_0_high: M2 21 M3 11 VIA23 14 VIA12 21

and likewise for the other seven, none above M4.

The change
==========

``make grade900-eco1`` runs the change as trial ``t2a`` and writes the final
database from the spliced DEF (DEF a90c6577, netlist 031790eb, GDS 5018c621,
the same in three runs). Its log::

    eco: 13 nets change, 6 of them lose pins and are routed anew
    eco: 55822 nets held with 1147063 shapes
    eco: route left 0 violations and 0 wiring faults

The first final database left out the routing layers, which DEF does not
carry, and dont-touch on release 1.4's clock trunk and macro clock buffers
(28 cells and 4 nets beside the spares). The hold report on it classed 1,145
hold buffers as port buffers against release 1.4's 1,104, with the same 1,942
in all. The same report on release 1.4's own DEF read into a fresh database
gave 1,145 too, and with ``set_routing_layers`` as the flow sets it, 1,104.
The final stage now sets the routing layers and release 1.4's dont-touch
list, and the report equals release 1.4's line for line.

A first sign-off run of the change with the old testbench (``g9e-try1``,
``--only logic,timing,layout``) passed every check that it ran, frozen with
18 items and ``nets_rerouted`` 13, structure 7 of 7, equiv and rtl 6 of 6,
routing 6 of 6, slack 36 of 36, with the figures of release 1.4 (setup
+80.7 ps at SS, hold +5.1 ps at FF). The faults of the change (``g9e-faults``,
``--only faults``) were each caught by the bench: ``csr_dropped_okay`` and
``csr_state_writable`` in run ``reset_cfg``, ``csr_id_version`` in run
``reset_core``.

Where the wiring enters the spares
==================================

The spare check on release 1.5's final layout (``make grade900-eco1-spares``)
gives each used pin's preferred access point, found with the spare alone,
and the change's log gives the V1 via that the router put inside each pin
with every neighbour in place (um):

============================ ==================== ==================== ========
Pin                          Access point         V1 via               Apart
============================ ==================== ==================== ========
``spare_csr_0_AND2x2_7/A``   (7.641, 22.221)      (7.641, 22.329)      0.108
``spare_csr_0_AND2x2_7/B``   (7.533, 22.185)      (7.533, 22.329)      0.144
``spare_csr_0_AND2x2_7/Y``   (7.713, 22.185)      (7.722, 22.365)      0.189
``spare_csr_0_AO22x1_14/A1`` (7.749, 22.059)      (7.749, 22.095)      0.036
``spare_csr_0_AO22x1_14/A2`` (7.857, 22.059)      (7.857, 22.059)      0
``spare_csr_0_AO22x1_14/B1`` (7.965, 22.023)      (7.965, 22.059)      0.036
``spare_csr_0_AO22x1_14/B2`` (7.911, 21.987)      (7.911, 22.023)      0.036
``spare_csr_0_AO22x1_14/Y``  (8.181, 22.095)      (8.181, 22.059)      0.036
``spare_csr_1_OR2x2_8/A``    (24.849, 18.819)     (24.867, 18.783)     0.054
``spare_csr_1_OR2x2_8/B``    (24.777, 18.675)     (24.759, 18.711)     0.054
``spare_csr_1_OR2x2_8/Y``    (24.957, 18.855)     (24.948, 18.855)     0.009
============================ ==================== ==================== ========

Apart is the Manhattan distance. Every pin was reached on its own M1, at or
near the point that the spare check found, so the check's judgement of pin
access held with the held wires around it.

Checks of the change
====================

=============================================== ===============================================
Check                                           Result
=============================================== ===============================================
Equivalence, synthesis and final netlist with   both EQUIVALENT (exit 0), the final netlist
the patched RTL                                 register by register
Scan shift test, 16 chains                      PASS, 14,342 flops
Four-state check of the patched RTL             PASS, 0 unknown control outputs or enables
Views (GDS, LEF, Liberty and SPEF per corner,   PASS, 11 views
netlist, SDC per mode)
Liberty arcs against release 1.4's              1,014 arcs in both; all equal but
                                                ``axi_wdata[9]`` setup later by 0.2 to 0.6 ps
                                                and hold earlier by 0.2 to 0.5 ps, and
                                                ``axi_wstrb[0]`` by 0.1 ps
Macro places, pins and outline against 1.2's    PASS, 12 macros and 564 pins equal
Spare check with the spares in use              PASS; its probe fails an AND2 on another net
Dont-touch on the final database                PASS, 967 unused spares and 94 tie nets; its
                                                probe fails a database written from the DEF
Hold buffers                                    equal to release 1.4's, 1,942
Masks against release 1.4's GDS                 PASS, V1, M2, V2, M3, V3 and M4 differ
=============================================== ===============================================

The ``axi_wdata[9]`` and ``axi_wstrb[0]`` arcs move although no cell on
their paths changed. Their input wires in the CSR's west column run beside
the rerouted wires, and the views' extraction counts coupling to neighbours
into each net's capacitance, so a neighbour's new wire moves them by a
fraction of a picosecond.

Run ``signoff-g9e-1`` (``signoff run signoff/aec_900_eco1.toml --record``)
then signed off the change::

    PASS  frozen       18 of 18 items passed, 198 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 128 s
    SIGNOFF PASS aec_900_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +80.7 ps at SS and hold +5.1 ps at FF, 88.35 mW on the workload,
2.12% IR drop, 378,821 um of wire (27 um more than release 1.4), line and
branch coverage 99.8% and 99.0%, and mutants 30 of 30 and 19 of 20 (the
survivor is the monitor clear strobe's reset, now at ``aec_csr.sv`` line
346). The change's own checks of ``make grade900-eco1-signoff`` after it
all passed, the routed timing among them (specification, section The routed
change against its estimate). The trials' frozen runs hold M1 on purpose and
fail on it, and were not meant to pass. The release run is recorded in
``runs/release.rst``.
