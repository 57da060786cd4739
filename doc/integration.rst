===========================================
Hilltop-AEC integration notes
===========================================

Hilltop-AEC (top module ``aec``) is one flat hard block that sits in a 4:1
strip between the quantization partition to the north and the stream DMA to
the south. Syntax comes in on the north long edge and the bitstream leaves on
the south long edge. Everything that enters from the chip's control side,
AXI4-Lite, the clocks, the resets and scan, lands on the west short edge. The
ports and their protocols are specified in the interface document
(``interface.rst``). These notes say what the chip around the block must do,
for release 1.2 at 800 MHz and release 1.7, its 900 MHz grade, which takes
the place of releases 1.3 to 1.6. Release 1.7 is release 1.6's layout, the
grade built again with release 1.5's function, with its constraints written
for each corner.

Release 1.7, constraints for each corner
========================================

Release 1.7 delivers release 1.6's layout again with one SDC file for each
mode and corner (section SDC), in place of release 1.6's ``aec_func.sdc`` and
``aec_shift.sdc``, which refer every budget to the SS register and must not
be used at TT or FF. The final database is release 1.6's, and so are the
GDS, LEF, netlist, Liberty and SPEF views, byte for byte, and release 1.6's
sign-off stands. Figures are from run ``views-17-1`` on the committed views.

=========================== ==================================================
Item                        Release 1.7 against release 1.6
=========================== ==================================================
SDC                         six files, ``aec_func_SS.sdc`` to
                            ``aec_shift_FF.sdc``; each SS file equals
                            release 1.6's file of its mode but for its first
                            line
Hold at FF, views alone     +2.97 ps in OpenSTA and +2.61 ps in the
                            project's check with ``aec_func_FF.sdc``, where
                            release 1.6's ``aec_func.sdc`` gives -1.04 ps on
                            ``syn_valid`` in OpenSTA
Everything else             release 1.6's
=========================== ==================================================

The views of the 800 MHz block that ``make eco1-views`` writes from release
1.2's layout are written the same way, so its constraints also come as six
files.

Release 1.6, a respin of the 900 MHz grade
==========================================

Release 1.6 is the 900 MHz grade built again in all masks (specification,
section Release 1.6, a respin of the 900 MHz grade). It takes release 1.5's
place on the chip. Its function, ports, pins and pin order, outline, macro
places, power grid, periods and port budgets are release 1.5's, and ``ID``
reads 0xAEC30304: a write to a read-only register is answered SLVERR, as in
release 1.5. Software sees no difference.

What the chip sees differ
-------------------------

Figures are from the respin's sign-off run ``signoff-g9r-1`` and its own
checks on the same build, against release 1.5's (``signoff-g9e-1``).

=========================== ==================================================
Item                        Release 1.6 against release 1.5
=========================== ==================================================
All masks                   new; every cell placed anew, 55,146 instances
                            (55,430), the 47 spare groups in the same places
                            and of the same kinds, none in use
Clock insertion             ``clk``'s mean arrival at SS 349.9 ps (329.8);
                            at FF 205.2 ps; skew at SS 44.4 ps (44.7) over the
                            balanced registers; the macros lead the registers
                            by 24.0 to 58.1 ps at FF (28.7 to 54.6)
LEF                         the same pins, shapes and outline as release 1.1's
Liberty                     the same 1,014 arcs, none new or lost, but most
                            move: at SS clock to output up to 71 ps later
                            (``syn_next[1]``) and 26 ps earlier, input setup
                            up to 45 ps later (``bs_ready``) and 81 ps
                            earlier (``axi_awaddr[6]``), input hold up to
                            75 ps later (``axi_awaddr[6]``) and 31 ps earlier
                            (``syn_patch[1]``); the clock arrives about 20 ps
                            later and every port path is placed anew
Hold                        +2.5 ps at FF, +3.2 at SS, +3.8 at TT (+5.1,
                            +6.0, +6.5); 1,541 hold buffers (1,942)
Setup                       +44.9 ps at SS, +200.4 at TT, +281.1 at FF
                            (+80.7, +219.2, +287.7)
Power, workload at TT       88.24 mW (88.35), of which standard cells
                            11.27 mW (11.38)
Static IR drop              VDD 2.12%, VSS 1.95% (2.12%, 1.94%)
Cell area                   9,210.1 um2 (9,273.7)
Wire length                 364,341 um (378,821)
Scan chains                 the same sixteen chains and lengths (947 or 948
                            flops on ``clk``, 131 on ``cfg_clk``), but which
                            flops each holds and their order follow the new
                            placement
SDC                         the same
=========================== ==================================================

The chip's flat timing and its scan patterns must take release 1.6's netlist
and views: the Liberty arcs move with the new placement and clock tree, and
the chains hold other flops in another order. The block's port budgets are
unchanged, and every port arc lies inside them at sign-off.

Release 1.5, a metal-only change of the 900 MHz grade
=====================================================

Release 1.5 changes the 900 MHz grade's function in the metal and via layers
alone, on release 1.4's base (specification, section Release 1.5, a
metal-only change). It takes release 1.4's place on the chip with the same
base masks.

Function
--------

A write to a read-only register (``ID``, ``ACTIVE``, ``DROPPED``,
``WINDOW_CYCLES``, and every engine's ``BINS``, ``WINDOW_BINS``, ``LATENCY``
and ``STATE``) is answered SLVERR, where releases 1.0 to 1.4 answer OKAY. It
still has no effect. ``ID`` reads 0xAEC30304 with four engines, so software
tells release 1.5 from releases 1.2 to 1.4 (0xAEC30204) by the version field
and knows which response to expect. Writes to the writable registers, reads
and unlisted addresses answer as before. A driver that writes a read-only
register and treats SLVERR as an error must not do so on this release.

Masks
-----

The chip's revision renews six masks. The table is ``make
grade900-eco1-masks``, release 1.5's GDS against release 1.4's, layer by
layer, run ``signoff-g9e-1``.

============ ======== ===================== ======
Layer        GDS      Area of difference    Shapes
                      (um2)
============ ======== ===================== ======
V1           21/0     0.012                 37
M2           20/0     0.218                 46
V2           25/0     0.021                 66
M3           30/0     0.483                 31
V3           35/0     0.005                 11
M4           40/0     0.173                 5
============ ======== ===================== ======

Every layer below V1, M1 included, is unchanged, and so are V4 to V9, M5 to
M9 and the pin and label shapes of M2 to M4. The plan allows M1 to change,
because the sign-off counts a V1 via on an M1 pin as a change of M1, but
every new via lands inside its pin and the M1 mask is the same.

What else changes for the chip
------------------------------

=========================== ==================================================
Item                        Release 1.5 against release 1.4
=========================== ==================================================
Cells                       the same 55,430 instances in the same places; three
                            spares now logic (``spare_csr_0_AND2x2_7``,
                            ``spare_csr_0_AO22x1_14``,
                            ``spare_csr_1_OR2x2_8``), 967 spares left
Nets                        13 rerouted, three of them new (``eco_write_020``,
                            ``eco_write_004_010_014``, ``eco_read_id_bit8``)
LEF                         the same pins, shapes and outline; only the order
                            of the VDD and VSS pins in the file differs
Liberty                     the same 1,014 arcs; ``axi_wdata[9]`` setup up to
                            0.6 ps later and hold up to 0.5 ps earlier,
                            ``axi_wstrb[0]`` within 0.1 ps, every other arc
                            equal
SPEF                        161 nets differ: the 13 changed nets and 148
                            neighbours in the CSR's west column, by coupling
SDC                         the same
Scan chains                 the same flops in the same order
Clock trees, hold buffers   the same
Timing at SS and FF         the block's worst paths and figures are release
                            1.4's (setup +80.7 ps at SS, hold +5.1 ps at FF)
=========================== ==================================================

The chip's flat timing and its scan patterns must take release 1.5's netlist
and views, although they differ from release 1.4's only in the CSR. The
Liberty changes come from the new wires beside the ``axi_wdata[9]`` and
``axi_wstrb[0]`` input wires, which the extraction counts as coupling.

Release 1.4, spare cells in the 900 MHz grade
==============================================

Release 1.4 is the 900 MHz grade laid out again with spare cells in its base,
so that a later fix of function can be made in the metal and via layers
alone (specification, section Spare cells). It takes release 1.3's place on
the chip. The RTL, the function, the periods, the pins, the outline, the
macros and the power grid are release 1.3's, and ``ID`` still reads
0xAEC30204. The 800 MHz block of release 1.2 has no spare cells.

The spares
----------

=========================== ================================================
Item                        Release 1.4
=========================== ================================================
Groups                      47, spread over the units by the flat names of
                            their cells: CSR 3, monitor 2, intake 6, merge 4,
                            and in each engine binarizer 2, unpack 2, core 1,
                            neighbor logic 1, coder 1, packer 1
Gates in each group         ``INVx1`` 2, ``BUFx2``, ``NAND2x1`` 2,
                            ``NOR2x1`` 2, ``AND2x2``, ``OR2x2``, ``AND3x1``,
                            ``OR3x1``, ``AOI21x1``, ``OAI21x1``,
                            ``AOI22x1``, ``AO22x1``, ``XOR2x2``,
                            ``XNOR2x2``, all LVT
Tie cells                   a ``TIELOx1`` and a ``TIEHIx1`` in each group
Flops                       77 ``SDFHx1``: two in each intake, merge,
                            binarizer and unpack group and in each engine
                            core group, one in the others
In all                      970 instances, 111.7 um2, 1.75% of the
                            instances and 1.20% of the standard-cell area
Names                       ``spare_<unit>_<group>_<cell>_<index>``,
                            ``spare_<unit>_<group>_flop_<n>``,
                            ``spare_<unit>_<group>_tie_low`` and
                            ``_tie_high``, with the nets
                            ``spare_<unit>_<group>_low`` and ``_high``
Inputs                      on the group's tie cells, high for the AND-type
                            gates and low for the rest, and the flops' D, SI
                            and SE low
Outputs                     open: no net on a gate's output or a flop's QN
Clock                       every spare flop on the ``clk`` tree, with no
                            clock gate ahead of it
Scan                        no spare flop is on a chain
Placement                   fixed, outside every macro's halo, dont-touch
=========================== ================================================

A metal-only change on this base keeps the cells, fill and decap in their
places, and may change M1 to M7 and their vias (release 1.5's change keeps
M1's mask as well). The spare flops toggle with
``clk`` and hold 0, so they add clock power but no data activity.

What changes for the chip against release 1.3
---------------------------------------------

The figures below come from ``make grade900-integration-figures`` on release
1.4 and on release 1.3 built again from its commit (the same checksums as
its release run), each timing its final DEF on its own views' SPEF at each
corner, and from the sign-off runs ``spares-5`` and ``release-4`` for power
and IR drop.

================================================ ================= =================
Figure                                           Release 1.3       Release 1.4
================================================ ================= =================
``clk`` insertion at SS, mean (skew, ps)         356.9 (39.7)      340.7 (45.5)
``cfg_clk`` insertion at SS, mean (skew, ps)     346.2 (18.9)      350.2 (19.3)
Macro clock lead at SS, mean (range, ps)         65 (36 to 83)     61 (44 to 87)
Macro clock lead at FF, mean (range, ps)         44 (30 to 55)     41 (30 to 52)
Least hold slack at an input, FF (ps)            5.2               5.7
Hold buffers                                     1,409             1,942
Power on the workload at TT (mW)                 88.14             88.35
of which standard cells (mW)                     11.16             11.38
Static IR drop, VDD / VSS                        2.13% / 1.95%     2.12% / 1.94%
Scan chains                                      below             below
================================================ ================= =================

The standard cells take 0.22 mW more on the workload. The spares' own
leakage at TT is 1.2 uW (their Liberty leakage, summed by ``report_power`` on
the spare instances alone), and the rest comes from the 533 more hold
buffers and from the spare flops' clock pins (sequential and clock power
0.17 mW more between them).

The grade's ``clk`` tree now reaches its registers 16 ps earlier on average
at SS, and the 77 spare flops are among its sinks. The chip's flat timing
must take release 1.4's own Liberty and SPEF views. The routed ECO of release
1.4 keeps 12 ps of hold at the ports in hand against 5 ps before, which put
190 more hold buffers on the input ports (1,104 in all), and the least input
hold slack at FF is on ``syn_data[40]``.

The scan chains keep their number, their lengths (947 or 948 ``clk`` flops,
131 ``cfg_clk`` flops in chain 15) and the polarity of the data at every
``scan_out``, but they are cut from a new placement, so each holds other
flops in another order. Chains 2, 4, 6, 7 and 9 pass a different number of
inverter pairs, which does not change their data. The chip's scan patterns
must come from release 1.4's netlist.

Timing at the ports
-------------------

Release 1.4's Liberty views hold the same 1,014 arcs at each corner as
release 1.3's. The comparison was run once against release 1.3's views, from
release 1.3 built again in a work tree (``make compare-liberty
LIB_REFERENCE_DIR=...`` with the grade's settings, run ``spares-6``), since
no clean checkout of the head holds release 1.3's views. Every arc differs,
because the base is placed again with the spares in it and at another seed.
The changes at SS, by port group:

=============================== ================= ===============================================
Arcs                            Change at SS      Cause
=============================== ================= ===============================================
``scan_out`` clock to output    up to 100.0 ps    each chain ends at another flop, so its last
                                later and 71.2 ps wire to the west edge and the clock at that
                                earlier           flop differ
``scan_in`` setup and hold      up to 50.2 ps     each chain starts at another flop
``syn_*`` setup and hold        up to 37.0 ps     190 more hold buffers on the input ports, from
                                                  the ECO's 12 ps margin, and new placement of
                                                  the intake's port registers
``syn_*`` clock to output       up to 70.0 ps     the intake's output registers are placed and
                                earlier and 12.6  clocked anew, the mean arrival 16 ps earlier
                                ps later
``bs_*`` clock to output        up to 76.0 ps     the merge's output registers are placed and
                                earlier and 19.4  clocked anew
                                ps later
``bs_ready`` setup and hold     within 11.1 ps    new placement of the merge's skid registers
``axi_*``                       within 33.2 ps    the CSR's logic and the ``cfg_clk`` tree are
                                                  laid out again
reset setup                     within 7.1 ps     the reset synchronizers' first flops placed
                                                  anew
=============================== ================= ===============================================

These causes are read from the figures above and the layouts as a whole, and
were not traced net by net. The port budgets are unchanged, and the sign-off
holds every port of release 1.4 to them at each corner. ``make signoff``
compares the grade's arcs with release 1.2's at every release run.

Release 1.3, speed grade 900 MHz
================================

Release 1.3 is the 900 MHz grade of the block: a second full implementation
of release 1.2's function, laid out again from synthesis in the same outline
(specification, section Speed grade 900 MHz). Release 1.2 stays the 800 MHz
grade, and the chip takes either one in the same place. The RTL is release
1.2's, so the ports and registers behave as in release 1.2, cycle for cycle,
at the faster clock.

``ID`` reads 0xAEC30204 in both grades. Software cannot tell the grades apart
from the block, so the chip must record which grade it carries if software
needs to know.

What stays the same
-------------------

=========================== ================================================
Item                        Both grades
=========================== ================================================
Pins                        564 pins (562 signal pins, ``VDD`` and ``VSS``)
                            at the same places, layers and sizes
Outline                     318.276 x 79.380 um
Macros                      8 ``fakeregfile_64x64`` and 4 ``fakeram7_256x32``,
                            the same instances at the same places and
                            orientations
Power grid                  the same straps, with the supply pins on M9
Registers and function      the same 14,348 flops and 124 clock gates by
                            name, release 1.2's RTL
``ID``                      0xAEC30204
Port budgets                ``syn_*`` 500 ps, ``bs_*`` 560 ps, ``axi_*``
                            1,250 ps, from the mean clock arrival
Modes                       functional, and scan shift at 10 ns
=========================== ================================================

``make grade900-views`` compares the grade's LEF view with release 1.1's,
which release 1.2 keeps, and finds all 564 pins (620 shapes) and the size of
318.276 x 79.38 um equal. The macro places and the power grid were compared
on the two final DEFs, whose macro and special net sections are identical,
and the register and clock gate names on the two final netlists; these two
comparisons were made once by hand and are not make targets. ``make
grade900-equivalence`` proves the grade's synthesized, placed and final
netlists equal to release 1.2's patched RTL.

What changes for the chip
-------------------------

The figures below come from ``make grade900-integration-figures`` and ``make
eco1-integration-figures``, which time each final DEF on its own views' SPEF
at each corner, and from the sign-off runs ``signoff-g900-2`` and
``release-3`` for power and IR drop.

================================================ ================= =================
Figure                                           Release 1.2       Release 1.3
================================================ ================= =================
``clk`` period                                   1.25 ns           1.111 ns
``cfg_clk`` period (``clk`` divided by two)      2.5 ns            2.222 ns
``clk`` insertion at SS, mean (skew, ps)         326.3 (47.0)      356.9 (39.7)
``cfg_clk`` insertion at SS, mean (skew, ps)     336.4 (18.6)      346.2 (18.9)
Macro clock lead at SS, mean (range, ps)         55 (46 to 67)     65 (36 to 83)
Macro clock lead at FF, mean (range, ps)         37 (31 to 44)     44 (30 to 55)
Least hold slack at an input, FF (ps)            1.8               5.2
Hold buffers                                     1,387             1,409
Liberty arcs                                     release 1.2's     below
                                                 views
Power on the workload at TT (mW)                 78.28             88.14
of which standard cells (mW)                     9.66              11.16
Static IR drop, VDD / VSS                        1.89% / 1.73%     2.13% / 1.95%
Scan chains                                      below             below
================================================ ================= =================

The macros' power in the IR analysis is the specification's figure scaled
by 9/8 with the clock (3.375 mW per context bank, 1.125 mW per line buffer),
and their timing views are typical only, so the power, IR drop and macro
path figures of both grades are estimates.

The grade's ``clk`` tree reaches the balanced registers 31 ps later than
release 1.2's at SS, so the chip's flat timing must take the grade's own
Liberty and SPEF views, and the edges of ``clk`` and ``cfg_clk`` must still
be aligned at the block's pins. The least input hold slack at FF is on
``axi_rready`` in the grade and on ``syn_patch[7]`` in release 1.2. The
macros lead their engine's registers by at least 29.9 ps at FF in the grade,
above the 20 ps that their inputs need for hold.

The chip must time the grade with the grade's Liberty files. The port
budgets are unchanged, so the chip keeps the same time on its side of every
port, and the block absorbs the whole cut of the period on its own side.

Timing at the ports
-------------------

The grade's Liberty views hold the same 1,014 arcs at each corner as release
1.2's (``make grade900-views``, which runs ``compare-liberty`` against release
1.2's views, the first entry of each rising table). Every arc differs, since
the grade is laid out again from synthesis. The largest changes at SS and
their causes, traced on the worst path to each port in both releases'
SS views (``scripts/path_nets.tcl``), are:

=============================== ============== ===============================================
Arcs                            Change at SS   Cause
=============================== ============== ===============================================
``syn_*`` setup                 up to 199.1 ps the steering from ``syn_patch`` is 154 ps
                                less           shorter, and carries no hold buffers ahead of
                                               its input buffer (specification, section
                                               Speed grade 900 MHz)
``syn_*`` clock to output       up to 86.6 ps  the intake's port registers are clocked 56 ps
                                later          later at SS (383.3 against 327.4 ps on
                                               ``intake.next_q[1]``), and the inverter after
                                               each drives a longer wire
``bs_data`` clock to output     up to 93.7 ps  the output registers' gated subtree has two
                                later          more buffer levels (391.0 against 339.4 ps at
                                               ``merge.output_data[127]``), and the register
                                               drives 8.3 fF against 1.4 fF, 41 ps more
``bs_valid`` clock to output    72.1 ps        the reset warning's path to ``bs_valid`` is
                                earlier        shorter
``scan_out`` clock to output    up to 123.9 ps the chains are stitched again, and chain 14
                                later          now ends in engine 3, 51 ps of buffers from
                                               the west edge
``scan_in`` setup and hold      up to 80.7 ps  each chain starts at another flop, so the wire
                                               from the west edge to it differs
``bs_ready`` setup, reset       up to 47.0 ps  new placement of their first registers and a
setup                           less           later ``clk`` arrival; not traced net by net
``axi_*``                       within 27.1 ps the ``cfg_clk`` tree and the CSR's logic are
                                               laid out again; not traced net by net
=============================== ============== ===============================================

At FF the arcs move by at most 111.5 ps earlier (``syn_patch[3]`` setup) and
59.6 ps later (``scan_out[14]``). The
port budgets are those of the 800 MHz block, and the sign-off holds every
port of the grade to them at each corner. The chip must still time the grade
with the grade's own views, since its arcs are not release 1.2's.

Scan chains
-----------

The chains are cut by location from the placed flops, so the grade's chains
hold the same 14,342 flops, split differently. Six chains change their
length and the polarity of the data at ``scan_out``, and the chip's scan
patterns for the grade must be generated from the grade's netlist:

===== ======== ========================= ========================= ==============================
Chain Clock    Release 1.2               Release 1.3       Data at ``scan_out``
===== ======== ========================= ========================= ==============================
2     clk      949 flops, 949 inverting  948 flops, 948 inverting  was inverted, now as shifted in
3     clk      948 flops, 948 inverting  947 flops, 947 inverting  was as shifted in, now inverted
4     clk      947 flops, 947 inverting  948 flops, 950 inverting  was inverted, now as shifted in
9     clk      947 flops, 949 inverting  948 flops, 950 inverting  was inverted, now as shifted in
11    clk      948 flops, 948 inverting  947 flops, 947 inverting  was as shifted in, now inverted
12    clk      947 flops, 949 inverting  948 flops, 948 inverting  was inverted, now as shifted in
===== ======== ========================= ========================= ==============================

The other ten chains keep their length and polarity. Chains 6, 10 and 15
pass a different number of inverter pairs, which does not change their data.
Chain 15 still holds the 131 ``cfg_clk`` flops alone.
``make grade900-checks`` shifts through all sixteen chains of the grade's
final netlist.

Release 1.2
===========

Release 1.2 takes the place of release 1.1 (commit 7bd13a2) on the chip. It
is a functional ECO on release 1.1's routed database: 15 gates and 3 scan
flops are added, no start cell is moved or removed other than 21 decap and
filler cells on the new cells' sites, and 56 nets are routed again
(specification, section Release 1.2). The chip needs to verify again only
what the register change below touches.

The ports and registers behave as in release 1.1, cycle for cycle, except in
one case: a first beat that finds every engine bound. In release 1.1 it
waited, and with it the link, until a core reset. In release 1.2 it is
accepted, dropped, counted in ``DROPPED`` and flagged in the new sticky bit
``NO_ENGINE`` (``ERROR`` bit 5, write 1 to clear), and the rest of its patch
is discarded. ``ID`` reads version 2 (0xAEC30204 with four engines), so
software can tell 1.2 from 1.0 and 1.1, which read 0xAEC30104. A neighbor
that keeps at most ``NUM_ENGINES`` patches open never sees the difference.

The pins and the outline have not moved. ``make eco1-check-lef-pins``
compares the LEF views of both releases and finds all 564 pins (620 shapes)
and the size of 318.276 x 79.38 um equal. The macros, the power grid and the
clock tree keep their cells and places, which the sign-off's ``frozen`` check
holds against release 1.1's final layout.

Scan chains
-----------

The new flops join the chains of their neighbours. Two chains change, and the
chip's scan patterns must take the new lengths and, for chain 15, the new
inversion:

===== ======== ========================= ========================= ==========================
Chain Clock    Release 1.1               Release 1.2               Data at ``scan_out``
===== ======== ========================= ========================= ==========================
2     clk      947 flops, 947 inverting  949 flops, 949 inverting  inverted in both
15    cfg_clk  130 flops, 132 inverting  131 flops, 133 inverting  was as shifted in, now
                                                                   inverted
===== ======== ========================= ========================= ==========================

In chain 2, ``monitor.error_q[5]`` follows ``monitor.error_q[4]`` and
``csr.error_clear_q[5]`` follows ``csr.error_clear_q[4]``. In chain 15,
``csr.error_clear_cfg_q[5]`` follows ``csr.error_clear_cfg_q[4]``. The other
fourteen chains are unchanged.

Timing at the ports
-------------------

The Liberty views of both releases, compared arc by arc (``make
eco1-compare-liberty``, the first entry of each rising table), hold the same
1,014 arcs at each corner. The largest differences at SS are below. No cell on
these paths moved or changed and their own wires are release 1.1's; the causes
were traced net by net on the two releases' SPEF views (run ``trace-1``, in
the run records of the ECO).

============================= =============== =============================================
Arcs                          Change at SS    Cause
============================= =============== =============================================
``axi_wdata``, ``axi_wstrb``  setup up to     their registers hang on the ``cfg_clk`` leaf
setup and hold                3.5 ps less,    that took the new strobe flop, whose clock
                              hold up to 3.0  now arrives up to 3.5 ps later
                              ps more
``axi_rdata[17]`` clock to    0.4 ps later    the read data clock leaf and the output
output                                        buffer's input net each carry 0.03 fF more,
                                              from the ID decode's new wires routed beside
                                              them; the launch clock and the output path
                                              are both slower
``scan_out[11]``              0.8 ps later    the output path's buffer net couples 0.61 fF
                                              to the new clear stage's input wire
``scan_out[13]``              0.8 ps earlier  the output path's buffer net lost 1.15 fF of
                                              coupling to a net that the edit rewired to
                                              the new status gate and that was routed
                                              again elsewhere
``syn_*``, ``bs_*``           0.1 ps or less  ``bs_valid``: its launch clock branch couples
                                              0.14 fF to the ``cfg_clk`` leaf above; the
                                              ``syn_*`` arcs were not traced
============================= =============== =============================================

At FF the same arcs move by at most 1.6 ps. Hold at the inputs is unchanged
at the corners that bind: the least is 1.8 ps at FF on ``syn_patch[7]`` into
the intake's skid register (``make eco1-integration-figures``, release 1.1's
figure 1.1 ps). Clock skew, insertion delay and the macro clock lead are
release 1.1's to within 0.3 ps, power on the workload at TT is 78.39 mW as
before, and the hold buffers are the same 1,387 cells.

Release 1.1
===========

Release 1.1 takes the place of release 1.0 (commit 0ec9287) on the chip. It
puts clock gates on the register groups with a load enable that idle most of
the time, to save power (specification, section Clock gating). The ports and
registers behave as in release 1.0, cycle for cycle, and ``ID`` reads the same
value in both.

The pins, the outline, the macros and the power grid have not moved. ``make
check-lef-pins LEF_REFERENCE=<release 1.0's aec.lef>`` compares the name,
direction, layers and shapes of every pin and the ``SIZE`` of the two LEF
views, each written by ``make views``. It found all 564 pins (562 signal pins
and ``VDD`` and ``VSS``, 620 shapes) and the size of 318.276 x 79.38 um equal,
and the two files are in fact identical byte for byte. The final DEFs of both
releases place the twelve macros at the same points and orientations, and
their special nets, the whole power grid with the M9 straps that are the
supply pins, are identical.

The chip sees the changes below. The clock, hold and macro figures come from
``make integration-figures`` on the final layout of each release (release 1.0
rebuilt from 0ec9287, the same files as run ``release-1``), the Liberty
figures from ``make compare-liberty LIB_REFERENCE_DIR=<release 1.0's views>``,
which takes the first entry of each rising table in the views of ``make
views``, and the hold buffers from the final stage's log. In release 1.1 both
``make integration-figures`` and ``make check-clocks`` report the 3,734
registers of the early-tapped clock gates as a group of their own, with its
lead against the mean of the other 10,478, so the skew of release 1.1 below is
that of those 10,478 registers.

=============================================== ================= =================
Figure                                          Release 1.0       Release 1.1
=============================================== ================= =================
``clk`` skew at SS, TT, FF (ps)                 46.0, 34.2, 28.1  47.0, 32.3, 24.9
Largest early-tapped lead, SS, TT, FF (ps)      none              77.0, 56.9, 45.7
Macro clock lead at SS, mean (range, ps)        58 (44 to 77)     55 (46 to 67)
Macro clock lead at FF, mean (range, ps)        38 (31 to 46)     37 (31 to 44)
Least hold slack at an input, SS / FF (ps)      25.9 / 6.8        15.2 / 1.1
Least hold slack at an output, FF (ps)          32.9              38.9
Latest ``bs_*`` clock to output, SS (ps)        601.6             682.3
Largest ``syn_*`` hold, SS (ps)                 232.8             248.7
Largest ``syn_*`` setup, SS (ps)                251.2             322.7
Power on the workload at TT (mW)                88.63             78.39
of which standard cells (mW)                    19.91             9.68
Hold buffers                                    1,888             1,387
=============================================== ================= =================

.. note::

   Power of release 1.1: the figures in the table come from run
   ``signoff-11`` on this layout. Release 1.0's come from run ``release-1``.
   Both include the macros, whose models are typical only, so both are
   estimates.

The balanced registers' skew is close to release 1.0's, 47.0 ps at SS and
24.9 ps at FF. The clock gates of the beat copy registers are tapped early on
their tree, so that each copy stage is clocked no later than the stage that
feeds it (specification, section Clock gating). Their registers lead the
mean of the others by up to 77 ps at SS and 46 ps at FF, by design. The
earliest are the beat queue registers of engine 0's unpacker, 77.0 ps ahead of
the mean at SS, and the latest ``beat_taken`` in engine 1's unpacker, 23.4 ps
after it. The port budgets still count from the mean arrival, and the macro
lead from that of the balanced registers.

The inputs keep less hold slack than in release 1.0. The least, 15.2 ps at SS
and 1.1 ps at FF, is on the patch tag (``syn_patch[7]`` into the intake's skid
register), and ``axi_awaddr[3]`` has 3.3 ps at FF. These figures include the
8 ps hold uncertainty and 5% on-chip variation, and the chip's own margin
(section Hold at the chip) matters most at these inputs.

The chip must time the block with release 1.1's Liberty files. Compared arc
by arc with release 1.0's (``make compare-liberty``), ``bs_valid`` leaves up
to 81 ps later at SS (40 ps at FF), and ``bs_data``, ``bs_bytes``,
``bs_patch`` and ``bs_last`` up to 63 ps later (31 ps at FF). The ``syn_*``
inputs need up to 49 ps more hold at SS (27 ps at FF) on ``syn_patch[7]`` and
up to 127 ps more setup at SS (74 ps at FF) on ``syn_patch[3]``. ``bs_ready``
needs 91 ps less setup at SS. The AXI4-Lite arcs moved by at most 30 ps,
``rst_n`` needs 52 ps more setup at SS, and the scan arcs moved by up to 93 ps
at SS against the 10 ns shift period.

The scan chains keep their lengths, chain by chain, and the die and the pins
on each edge are as before.

Neighbors
=========

The syntax neighbor must:

* keep at most ``NUM_ENGINES`` patches open on the link at once (read
  ``NUM_ENGINES`` from ``ID[7:0]``), and interleave the beats of the open
  patches so that every engine is fed. From release 1.2 a patch opened beyond
  that is dropped whole and flagged as ``NO_ENGINE`` instead of blocking the
  link, but its data is lost;
* offer a beat only when ``syn_room`` is 1 for its engine, using the bit of
  ``syn_next`` for a first beat. A neighbor that ignores this rule still works,
  but one busy engine then blocks the link for all the others and the block
  falls well short of 4 bins per cycle;
* never reuse a tag while it is busy, that is from the acceptance of its first
  beat until its ``bs_last`` word has left on the bitstream link. A first beat
  with that tag may be accepted from the cycle after that transfer. No output
  of the block shows when a tag is free again;
* send a patch again from its first beat if it was cut by a core reset. Its
  remaining beats are dropped by the block.

The stream DMA must:

* sort the words by ``bs_patch``, because the words of different patches
  interleave. Within one patch the words arrive in order;
* take ``bs_bytes`` from the last word of each patch, the only word that can
  hold fewer than 16 bytes;
* discard every patch whose words stop without ``bs_last`` when the core
  domain is reset. Those patches will not be completed.

Clocks
======

The periods of ``clk`` and ``cfg_clk`` are given in the specification, section
Clocks and resets. ``cfg_clk`` must be divided from the source of ``clk``,
with every rising edge of ``cfg_clk`` on a rising edge of ``clk``. The block
times every path between the two clocks as a single ``clk`` cycle, so the chip
must deliver both clocks to the block's pins with their edges aligned, and
must not treat them as asynchronous. Inside the block the latency of
``cfg_clk`` is matched to that of ``clk`` at the CSR block. Timed one corner
at a time on the final layout of release 1.1 (``make integration-figures``),
the clocks reach the registers as follows:

============= ======= ================= ======== ==========
Clock         Corner  Insertion (ps)    Mean     Skew (ps)
============= ======= ================= ======== ==========
``clk``       SS      302.7 to 349.7    326.3    47.0
``clk``       TT      224.4 to 256.7    240.2    32.3
``clk``       FF      180.3 to 205.2    191.7    24.9
``cfg_clk``   SS      323.6 to 342.2    336.2    18.6
``cfg_clk``   TT      239.1 to 252.5    248.1    13.4
``cfg_clk``   FF      189.4 to 200.2    196.4    10.8
============= ======= ================= ======== ==========

The ``clk`` rows are the 10,478 balanced registers. The 3,734 registers of the
early-tapped clock gates arrive against their mean as follows (ps, negative
is earlier):

======= ========= ======== ========
Corner  Earliest  Mean     Latest
======= ========= ======== ========
SS      -77.0     -41.7    +2.7
TT      -56.9     -29.9    +2.6
FF      -45.7     -23.1    +2.2
======= ========= ======== ========

Most of the skew is intended. The leaves that clock the registers behind the
``syn_*``, ``bs_*`` and ``axi_*`` inputs were moved one stage up their tree,
or their clock gate was, so that the input hold budgets need fewer buffers.
The clock gates of the beat copy registers (the intake's skid, head and input
registers and each engine's beat queue) are tapped earlier still, as section
Release 1.1 describes. The twenty macro clock pins of ``clk`` arrive 55 ps
ahead of the balanced registers' mean on average at SS (46 to 67 ps) and
37 ps ahead at FF (31 to 44 ps), because the macros' inputs need that lead
for hold.

The chip's divider must keep that alignment at the block's pins. The block
adds no margin for an offset between the two clocks, so any offset at the
pins comes straight off the single-cycle paths between the domains, in setup
one way and in hold the other.

In scan shift both clocks run at 10 ns (100 MHz).

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each may be asserted alone, in the middle of traffic, and the interface
document gives what the ports show in each case. Both are synchronized inside
the block in their own domain, in assertion and release. Both clocks must run
while either reset is asserted, because the synchronizers and the synchronous
resets behind them need clock edges.

After ``cfg_rst_n`` alone, software must write the geometry again, commit it
and set the enable. Until then every new patch is dropped and flagged.

Scan
====

The block is full scan with sixteen chains on ``scan_in[15:0]`` and
``scan_out[15:0]`` (release 1.2's chain lengths are in section Release 1.2). Fifteen chains are clocked by ``clk`` and one by
``cfg_clk``, and no chain crosses between the two. ``scan_en`` selects shift
and enables every clock gate, and ``test_mode`` takes the internal resets
straight from their ports. In functional mode both must be held at 0, and in
shift mode both at 1. Each chain takes the flops of one stretch of the strip,
and once the clock trees are built its flops are stitched again in the order
of the tree, leaf by leaf. In the final netlist the fifteen ``clk``
chains hold 947 or 948 flops each, and chain 15 (``scan_in[15]`` to
``scan_out[15]``, on ``cfg_clk``) holds 130. Every scan flop inverts, because
it has only an inverted output, and some chains also pass pairs of inverters.
A chain with an odd number of flops (947) therefore shifts out the complement
of what was shifted in, and the chains of 948 and 130 flops shift it out
unchanged.

Pins and layers
===============

============================== ================ ==============================
Pins                           Edge             Neighbor
============================== ================ ==============================
``syn_*``                      north (long)     quantization partition
``bs_*``                       south (long)     stream DMA
``axi_*``                      west (short)     configuration bus
``clk``, ``cfg_clk``           west (short)     clock generation
``rst_n``, ``cfg_rst_n``       west (short)     reset control
``scan_*``, ``test_mode``      west (short)     test controller
============================== ================ ==============================

The exact pin positions are in the LEF that ``make views`` writes. The die
is 318.276 x 79.380 um. Signals are routed on M1 to M7 inside the block. M8 and M9
carry power only, and the supply pins are on M9, where the chip's grid joins
the block's mesh.

Port timing
===========

The block's ports are constrained with the budgets below, counted from the
mean clock arrival at the block's registers at the corner being timed
(section SDC gives the file of each corner). The chip must meet the other
side of each budget. Minimum input and output delays are 0, every port is
driven by a ``BUFx4_ASAP7_75t_L`` and every output sees a 5 fF load.

=================================== ======= ==================================
Ports                               Mode    Budget (input and output delay)
=================================== ======= ==================================
``syn_*``, including ``syn_ready``  func    500 ps
``bs_*``, including ``bs_ready``    func    560 ps
``axi_*``                           func    1,250 ps
``scan_*``                          shift   2.5 ns
=================================== ======= ==================================

The block leaves at least 1.1 ps of hold slack at every input (the patch
tag, ``syn_patch[7]``, at FF) and 38.9 ps at every output (``axi_bresp`` at
FF), with the functional constraints, the 8 ps hold uncertainty and 5%
on-chip variation (``make integration-figures``):

========== ========= ====== ====== ======
Ports      Direction SS     TT     FF
========== ========= ====== ====== ======
``syn_*``  input     15.2   8.2    1.1
``syn_*``  output    106.5  70.5   53.5
``bs_*``   input     28.7   16.1   6.6
``bs_*``   output    91.8   59.3   43.6
``axi_*``  input     22.6   12.4   3.3
``axi_*``  output    80.7   54.6   38.9
========== ========= ====== ====== ======

Memories
========

The block holds two memory kinds of the memory release. Neither 128x64
shape, which the release withdraws, appears in the netlist or the GDS.

===================== ===== ========================================================
Macro                 Count Instances
===================== ===== ========================================================
``fakeregfile_64x64`` 8     ``engine[N].core.u_ctx_store.g_bank[B].u_ctx_ram.u_ram``
                            (context banks, B is 0 or 1)
``fakeram7_256x32``   4     ``engine[N].core.u_front.u_neighbor.u_line_ram.u_ram``
                            (line buffers)
===================== ===== ========================================================

N is the engine, 0 to 3. The chip needs the release's GDS of both kinds (the
block's GDS holds them as empty cells), their LEF, which must equal the one
the block was placed with, their Liberty at the corners that the chip signs
off, and their simulation models. The kit gives typical timing only for
both, so the block times them with 10% derates each way, and its figures
that involve them are estimates. Its power analysis assumes 3 mW for each
``fakeregfile_64x64`` and 1 mW for each ``fakeram7_256x32``.

Hold at the chip
================

The block's own worst hold slack, register to register on extracted wires,
is 4.9 ps in release 1.1 by the routed ECO's timing at both corners (``make
final``), and was 5.7 ps at FF in release 1.0 (run ``release-1``, the
README's targets table). It is timed with the ports' budgets counted from the
mean clock arrival and with 5% on-chip variation.
The chip's flat timing puts its own clock tree in front of ``clk`` and
``cfg_clk``, which can change the common part of the clock paths inside the
block. We have not timed the block flat inside a chip, so the chip should
check hold through the block's boundary with both netlists and the block's
SPEF, and keep a few picoseconds of margin over the block's own figures.

IR drop
=======

The static IR drop of the block is held to 3% per rail. The analysis feeds
each rail at bump points on a 50 um pitch, VDD and VSS interleaved, each on a
pad about 16 um wide over the M9 straps, so the chip must feed the block's
M9 mesh at least that densely (``runs/power_grid.rst``). That limit is the block's share of the chip's budget, not the
whole of it, because the drops of the levels add. The chip's grid must
deliver the supply to the block's M9 pins within the rest of the budget. The
block's analysis assumes 3 mW for each ``fakeregfile_64x64`` and 1 mW for
each ``fakeram7_256x32``. On the workload at the typical corner release
1.0 took 88.6 mW and dropped 1.94% on VDD and 1.77% on VSS (run
``release-1``). Release 1.1's power and IR drop on the same grid come from its
sign-off run, ``signoff-11``.

Hand-off views
==============

``make views`` writes the views from the final database, the routed block
after the ECO round and fill, into ``build/aec/views``. Every view stands
alone: none names a file outside that folder, and ``make views`` ends with a
check of exactly that (``make check-views``). The cells of the ASAP7 kit and
the memory release's two macros are named, never read from a path, so the
chip supplies their own views.

================================== ======= ============ ===========================
File                               Format  Corner, mode Written by
================================== ======= ============ ===========================
``aec.gds``                        GDSII   all          GDS merge of the final DEF
``aec.lef``                        LEF 5.8 all          abstract of the final
                                                        database
``aec_SS.lib``, ``aec_TT.lib``,    Liberty one corner   timing model, one corner a
``aec_FF.lib``                             each         session
``aec_SS.spef``, ``aec_TT.spef``,  SPEF    one corner   extraction in the same
``aec_FF.spef``                            each         session as the Liberty
``aec.v``                          Verilog all          final stage
``aec_func_SS.sdc`` and the other  SDC     one corner   the timer, after reading
five (section SDC)                         and mode     the mode on the routed
                                           each         block, one corner a
                                                        session
================================== ======= ============ ===========================

GDS
---

The GDS holds the block's own layout as the top cell ``aec``, 318.276 x
79.380 um, with the kit's standard cells, all wires and vias up to M9, and a
text label on every pin. The kit gives no layout for the memory macros, so the
eight ``fakeregfile_64x64`` and four ``fakeram7_256x32`` instances point to
empty cells of those names. The chip must merge the memory release's layouts
into these cells before DRC and LVS.

LEF
---

The LEF describes ``aec`` as a block of class ``BLOCK``: its size, 562 signal
pins and the two supply pins. The signal pins sit on the die edge, on M4 on
the west edge and on M5 on the north and south edges. ``VDD`` and ``VSS`` are
the M9 straps of the block's mesh, 29 of each. Every layer from M1 to M9, and
the threshold-voltage implant layers, are obstructed over the whole outline,
so the chip routes nothing across the block, and its grid joins the block only
at the M9 straps. ``make check-lef-pins`` compares the pins and the size with
another release's LEF, given as ``LEF_REFERENCE``, and fails on any
difference.

Liberty
-------

Each Liberty file holds one cell, ``aec``, in a library named for its corner
(``aec_SS`` at 0.63 V and 100 C, ``aec_TT`` at 0.70 V and 25 C, ``aec_FF`` at
0.77 V and 0 C). It gives the setup and hold of every input and the
clock-to-output of every output against ``clk`` or ``cfg_clk``, with the clock
tree's delay inside, and the area of the outline. Each arc has two timing
groups: the one with an ``sdf_cond`` holds the early times, the other the late
ones. The model is written from the functional constraints without
``set_driving_cell``, so that no driver's delay enters the arcs, and the
chip's own drivers take its place. The block's 5% on-chip variation is in the
setup and hold values, but not in the clock-to-output arcs, so the chip
derates those like the arcs of any cell.

Each corner is written in a session of its own, because with several corners
loaded the fast model can take the slow corner's clock-to-output, which would
hide hold misses at the chip. Some arcs of release 1.1 for a rising data edge
at the smallest clock slew and load:

=============================== ======= ======= =======
Arc (ps)                        SS      TT      FF
=============================== ======= ======= =======
``clk`` to ``bs_valid``, early  402.5   295.0   233.2
``clk`` to ``bs_valid``, late   682.3   488.7   377.8
``syn_valid`` setup to ``clk``  188.4   114.5   75.9
``syn_valid`` hold to ``clk``   229.2   173.8   143.2
=============================== ======= ======= =======

SPEF
----

Each SPEF file holds the resistance and capacitance of every routed net,
coupling included, in ns, pF and ohms. The kit's extraction rules have a
single process corner, so the three files carry the same values, apart from
rounding in the last digit. Each is named for the Liberty file that was
written with it.

Netlist
-------

``aec.v`` is the flat netlist of the final database, with scan: one module
``aec`` that instantiates the kit's LVT and SLVT cells (``*_ASAP7_75t_L`` and
``*_ASAP7_75t_SL``), ``fakeregfile_64x64`` and ``fakeram7_256x32``. It has no
supply pins, and it also lists the well taps and fill cells, which have no
signal connections. The chip reads it with the kit's cell models and the
memory release's models.

SDC
---

Each mode has one file for each corner, and each file serves its own corner
only:

========= ===================== ======================
Corner    Functional mode       Scan shift
========= ===================== ======================
SS        ``aec_func_SS.sdc``   ``aec_shift_SS.sdc``
TT        ``aec_func_TT.sdc``   ``aec_shift_TT.sdc``
FF        ``aec_func_FF.sdc``   ``aec_shift_FF.sdc``
========= ===================== ======================

Time the block at a corner with that corner's file, ``aec_<corner>.spef`` and
the Liberty views of the corner. Each file holds the block's own constraints
in its mode as the timer holds them on the routed block at that corner: the
clocks and their uncertainty, the on-chip variation, case analysis on
``scan_en`` and ``test_mode``, the port drivers and loads, and the port
budgets. Each budget names as its reference pin the register clock pin
nearest the mean clock arrival at the file's corner, which is how the
sign-off refers the budgets at each corner. The pin can differ from corner to
corner, so a file read at another corner moves the budgets. In release 1.7
the ``clk`` ports refer to ``engine[3].core.u_packer.g_word[0].data[89]`` at
SS and to ``engine[2].core.u_packer.g_word[3].data[97]`` at FF, and the SS
file read at FF moves every ``clk`` input 5 ps earlier and fails hold. The
files need no helper script, and every pin that they name is in ``aec.v``.
Times are in ps and loads in fF. They serve to time the block alone against
its budgets, and the chip's own constraints replace them at the top. ``make
check-views`` times each file with ``aec.v`` and the SPEF and kit views of
its corner, and fails on negative setup or hold slack.

Figures
=======

``make integration-figures`` prints the figures that these notes quote from
the final database and the views: clock insertion and skew per clock and
corner, the macros' clock arrival against the registers, the worst hold slack
at the ports, the scan chains, the die and the pins on each edge. Each corner
is timed in a session of its own on its SPEF view. The report is written to
``build/aec/reports/integration_figures.txt``. The figures of release 1.0 in
these notes come from the same target on a checkout of 0ec9287, the LEF
comparison from ``make check-lef-pins`` with that checkout's LEF as
``LEF_REFERENCE``, and the Liberty comparison from ``make compare-liberty``
with that checkout's views folder as ``LIB_REFERENCE_DIR``. The comparison
writes ``build/aec/reports/compare_liberty.txt`` and fails on a Liberty file
that it cannot read.
