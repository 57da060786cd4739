===========================================
Hilltop-AEC integration notes
===========================================

Hilltop-AEC (top module ``aec``) is one flat hard block that sits in a 4:1
strip between the quantization partition to the north and the stream DMA to
the south. Syntax comes in on the north long edge and the bitstream leaves on
the south long edge. Everything that enters from the chip's control side,
AXI4-Lite, the clocks, the resets and scan, lands on the west short edge. The
ports and their protocols are specified in the interface document
(``interface.rst``). These notes say what the chip around the block must do.

Neighbors
=========

The syntax neighbor must:

* keep at most ``NUM_ENGINES`` patches open on the link at once (read
  ``NUM_ENGINES`` from ``ID[7:0]``), and interleave the beats of the open
  patches so that every engine is fed;
* offer a beat only when ``syn_room`` is 1 for its engine, using the bit of
  ``syn_next`` for a first beat. A neighbor that ignores this rule still works,
  but one busy engine then blocks the link for all the others and the block
  falls well short of 4 bins per cycle;
* never reuse a tag while it is busy, that is from the acceptance of its first
  beat until its ``bs_last`` word has left on the bitstream link. No output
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
``cfg_clk`` is matched to that of ``clk`` at the CSR block. The insertion
delay of ``clk`` from its pin to the registers is 333 to 350 ps at the slow
corner and 197 to 214 ps at the fast corner, and that of ``cfg_clk`` is
matched to it within a few picoseconds (``runs/clock_tree.rst``).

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
``scan_out[15:0]``. Fifteen chains are clocked by ``clk`` and one by
``cfg_clk``, and no chain crosses between the two. ``scan_en`` selects shift
and enables every clock gate, and ``test_mode`` takes the internal resets
straight from their ports. In functional mode both must be held at 0,
and in shift mode both at 1. The chains are stitched by location after
placement. In the signed-off netlist the fifteen ``clk`` chains hold 947 or
948 flops each, and chain 15 (``scan_in[15]`` to ``scan_out[15]``, on
``cfg_clk``) holds 130. The chains invert, because the scan flops have only
an inverted output.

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
mean clock arrival at the block's registers. The chip must meet the other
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

IR drop
=======

The static IR drop of the block is held to 3% per rail. The analysis feeds
each rail at bump points on a 50 um pitch, VDD and VSS interleaved, each on a
pad about 16 um wide over the M9 straps, so the chip must feed the block's
M9 mesh at least that densely (``runs/power_grid.rst``). That limit is the block's share of the chip's budget, not the
whole of it, because the drops of the levels add. The chip's grid must
deliver the supply to the block's M9 pins within the rest of the budget. The
block's analysis assumes 3 mW for each ``fakeregfile_64x64`` and 1 mW for
each ``fakeram7_256x32``. On the workload at the typical corner the block
takes 89.2 mW and drops 1.95% on VDD and 1.78% on VSS.

Hand-off views
==============

``make views`` builds the views that chip integration needs from the routed
database, into ``build/aec/views``, with Liberty and SPEF for each corner
(SS, TT, FF):

=========== ===================================================================
View        Content
=========== ===================================================================
GDS         Layout of the block with the macros merged in
LEF         Abstract of the block: outline, pins and routing obstructions
Liberty     Timing model of the block's ports
Netlist     Final Verilog netlist with scan
SPEF        Parasitics of the routed block
SDC         The block's constraints, one file for each mode (func, shift)
=========== ===================================================================

