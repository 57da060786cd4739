===========================================
Hilltop-AEC specification
===========================================

Hilltop-AEC is the context arithmetic entropy encoder of the 8K broadcast
encoder. It takes coding-unit syntax from the mode-decision and quantization
partition on a 256-bit link, codes it with four context-adaptive binary
arithmetic coding engines, and sends the packed bitstream to the stream DMA on
a 128-bit link. It is one flat block on ASAP7 with a core clock of 800 MHz.

The coder follows the style of the AVS3 arithmetic coder: the range is
renormalized to 9 bits, the probability of the less probable symbol (LPS) is
held as a logarithm, and the range update uses only additions, shifts and a
leading-zero count. The syntax table, the binarization, the context layout and
the arithmetic below are our own definitions. We did not have the AVS3 text
on hand, so conformance to the AVS3 standard is not claimed.

The reference model (``model/``) implements this document bit for bit and
includes a decoder. Where the model and this text disagree, the text is fixed
first and then the model and the RTL.

Block overview
==============

A patch is a rectangle of the picture that is coded into one independent
bitstream. The neighbor sends each patch as a sequence of 256-bit beats, the
first marked by ``syn_first`` and the last by ``syn_last``, all with the same
8-bit patch tag. Up to ``NUM_ENGINES`` patches can be open on the link at
once, and the neighbor interleaves their beats.

The intake binds each new patch to a free engine in round-robin order and
steers the rest of its beats to that engine. A beat is decided in its first
cycle in the intake's head register, one beat a cycle in port order, so a
last beat frees its engine before the next beat is decided. A new patch that
finds every engine bound is dropped and flagged as ``NO_ENGINE`` (release
1.2), and the rest of its beats are discarded as those of a patch dropped
while the block is disabled. Each engine unpacks the syntax
elements of a beat, binarizes them into bins, selects a context for each
regular bin, codes one bin per cycle, and packs the bits into 128-bit words
in a four-word output FIFO. The merge unit takes words from the engines'
FIFOs in round-robin order and sends them on the bitstream link with the
patch tag. The CSR block on the configuration clock holds the patch geometry,
the enable, the error status and the performance monitors.

.. code-block:: text

   syn_* --> skid --> binding --+--> engine 0 --+
                                +--> engine 1 --+--> merge --> bs_*
                                +--> engine 2 --+
                                +--> engine 3 --+
   axi_* --> CSR (cfg_clk) --> geometry, enable / status, monitors (clk)

``NUM_ENGINES`` is a parameter of ``aec`` with the values 3 and 4. It is set
to 4 from the cell counts of the first synthesis (see ``runs/``).

Clocks and resets
=================

=========== =========== ===========================================================
Clock       Period      Use
=========== =========== ===========================================================
clk         1.25 ns     Everything except the AXI4-Lite target
cfg_clk     2.5 ns      AXI4-Lite target and configuration registers
=========== =========== ===========================================================

``cfg_clk`` is divided from the source of ``clk`` outside the block, so every
rising edge of ``cfg_clk`` coincides with a rising edge of ``clk``. The two
clocks are synchronous and every path between them is timed as a single
1.25 ns cycle. There are no synchronizers on data between the two domains.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and both are synchronized in both directions by
``aec_reset_sync``: three flops in the reset's own clock domain. The
synchronizer gives a warning one cycle before its internal reset asserts, and
the warning holds the domain's handshake outputs at 0. What each reset does at
the ports, in cycles, and what a reset of one domain alone does are specified
in the interface document (``interface.rst``), section Resets.

Ports and registers
===================

The ports with their directions, widths and clocks, the rules of the syntax
link (binding, busy tags, flow control and drops) and of the bitstream link,
the AXI4-Lite target, the register map and the error bits are specified in
the interface document (``interface.rst``). This document uses their names.

Syntax
======

Syntax elements
---------------

A beat carries eight 32-bit element slots, slot 0 in bits 31:0 and coded
first. Bits 31:28 of a slot hold the kind; kind 0 is an empty slot, which is
skipped. Kinds 9 to 15 are invalid: the element codes no bin and sets
``BAD_KIND``.

Positions ``x`` and ``y`` are in 4-pixel units from the patch's top-left
corner. ``size`` is the CU size code: the CU is ``8 << s`` pixels square, with
``s = min(size, 4)``, so it spans ``w = 2 << s`` units.

===== ====== ==================================================================
Kind  Name   Fields (bits of the slot)
===== ====== ==================================================================
1     SPLIT  x[24:14], y[13:4], size[3:1], value[0]
2     CU     x[24:14], y[13:4], size[3:1], skip[0]
3     PRED   value[2:0]
4     MVD    comp[13], value[12:0] (two's complement, -4096 to 4095)
5     CBF    comp[3:2], value[0]
6     COEF   class[20:16], level[15:0] (two's complement)
7     RAW    count[19:16] (count + 1 bits), bits[15:0]
8     TERM   none
===== ====== ==================================================================

Bits of a slot not listed are ignored.

Binarization
------------

Bins are coded in the order listed. "Regular c" is a regular bin with context
``c``; "bypass" bins take no context.

SPLIT
  One regular bin, the value, with context ``3*s + nL + nA``, where ``nL`` is
  1 when the left neighbor is available and its size code is less than ``s``,
  and ``nA`` likewise for the above neighbor (contexts 0 to 14).
CU
  One regular bin, the skip flag, with context ``16 + kL + kA``, where ``kL``
  is 1 when the left neighbor is available and its skip bit is 1, and ``kA``
  likewise above (contexts 16 to 18). The CU then updates the neighbor state
  (below).
PRED
  Truncated unary with a maximum of 7: ``value`` ones, then a zero if
  ``value`` < 7. Bin ``i`` takes context ``20 + min(i, 3)``.
MVD
  ``a = |value|``. Bin 0 is ``a > 0``, regular ``24 + 2*comp``. If ``a > 0``:
  bin 1 is ``a > 1``, regular ``25 + 2*comp``; if ``a > 1``, the
  zero-order Exp-Golomb code of ``a - 2`` in bypass bins; then the sign in one
  bypass bin (1 for negative).
CBF
  One regular bin, the value, with context ``28 + min(comp, 2)``.
COEF
  ``a = |level|`` (up to 32768). Bin 0 is ``a > 0``, regular ``32 + class``.
  If ``a > 0``: bin 1 is ``a > 1``, regular ``128 + class``. If ``a > 1``:
  ``r = a - 2`` is coded in truncated unary with a maximum of 14, bin ``i``
  regular ``160 + 8*(class >> 2) + min(i, 7)``; if ``r >= 14``, the
  zero-order Exp-Golomb code of ``a - 16`` follows in bypass bins. If
  ``a > 0``, the sign follows in one bypass bin (1 for negative).
RAW
  ``count + 1`` bypass bins, ``bits[count]`` first and ``bits[0]`` last.
TERM
  One terminate bin with value 0 (end of a CTU that is not the patch's last).

The k-th order Exp-Golomb code of ``n``: while ``n >= 2**k``, a 1 bin,
``n -= 2**k``, ``k += 1``; then a 0 bin; then ``k`` bins of ``n``, most
significant first. Only k = 0 is used.

After the last element of a patch's last beat, the engine codes one terminate
bin with value 1, flushes the coder and pads to a byte boundary. A patch whose
beats hold no element is a legal patch of a single bin.

Contexts 0 to 223 are used; 15, 19, 31, 64 to 127 and 224 to 255 are not.

Neighbor state
--------------

Each 4-pixel unit has a 4-bit neighbor state ``{skip, size[2:0]}`` (size is
``s``). The engine keeps the state of the last CU written over every column
(``above``, 2,048 units) and over every row of the CTU row (``left``, one
entry per 4-pixel row of a CTU).

For an element at ``(x, y)`` with ``x`` below the patch width and ``y`` below
the patch height:

* The left neighbor is available when ``x > 0``; its state is
  ``left[y mod R]``, with ``R = 16`` for a 64-pixel CTU and 32 for a
  128-pixel CTU.
* The above neighbor is available when ``y > 0``; its state is ``above[x]``.

An element outside the patch (``x >= width`` or ``y >= height``) sets
``OUTSIDE``, is coded with both neighbors unavailable and writes no state.

A CU inside the patch writes ``{skip, s}`` into ``above[u]`` for
``u = xa .. xa + w - 1`` and into ``left[v mod R]`` for ``v = ya .. ya + w - 1``,
where ``xa = x & ~(w-1)`` and ``ya = y & ~(w-1)``; units beyond 2,047 are not
written. At the start of every patch every ``above`` and ``left`` entry reads
as 0.

The ``above`` array is held in the line buffer, one ``fakeram7_256x32`` per
engine, eight units to a word, unit ``u`` in bits ``4*(u mod 8) + 3 .. 4*(u mod 8)``
of word ``u / 8``. It covers 8,192 pixels. The sizing follows the
above-neighbor storage counted for Full HD in "Area Reduction of H.264/AVC
CAVLC Encoding Hardware" (section 4.3.1), 480 values for 1,920 pixels, scaled
to our width and to four bits a unit. The ``left`` array is held in flops.

Context modelling
=================

A context holds two 16-bit estimates of the probability that the bin is 1, in
units of 2^-16: a fast estimate ``pf`` (bits 15:0 of the context) and a slow
estimate ``ps`` (bits 31:16). Both start at 32768 (one half) in every patch.

Mix. ``pm = (pf + ps) >> 1``. The most probable symbol is ``mps = pm[15]``
(1 when ``pm >= 32768``). The LPS probability is ``q = mps ? 65536 - pm : pm``,
which lies in 1 to 32768.

Log domain. With ``n`` the position of the leading one of ``q`` (0 to 15) and
``f`` the eight bits below it (``f = ((q << 8) >> n) & 255``), the LPS
probability in the log domain is ``lp = min(256*(16 - n) - f, 2047)``, in units
of 1/256 bit. ``lp`` lies in 256 (one half) to 2047.

Update, for regular bins only, with the coded value ``b``:

* ``pf' = b ? pf + ((65536 - pf) >> 4) : pf - (pf >> 4)``
* ``ps' = b ? ps + ((65536 - ps) >> 7) : ps - (ps >> 7)``

Both estimates stay within 1 to 65535. Bypass bins use ``lp = 256`` and
``mps = 0`` and update nothing.

The arithmetic coder
====================

The coder state is the range ``R`` (9 bits, 256 to 511 between bins), the low
register ``L`` (10 bits), and the count of outstanding bits. At the start of
every patch ``R = 510``, ``L = 0``, no bit is outstanding, and the first bit
marker is set.

Regular and bypass bins. The range is held as an 8-bit mantissa ``m = R - 256``
under a fixed exponent, so its logarithm is ``LR = 2048 + m`` (units of 1/256
bit). Then:

* ``t = LR - lp`` (1 to 2047), ``e = t >> 8``, ``g = t & 255``
* ``R_lps = (256 + g) >> (8 - e)`` (1 to 255)
* ``R_mps = R - R_lps``
* if ``b == mps``: ``R = R_mps``; else ``L = L + R_mps`` and ``R = R_lps``
* renormalize

Terminate bins. ``R = R - 2``. With value 1, ``L = L + R``, then the coder is
flushed. With value 0, the coder renormalizes.

Renormalize. While ``R < 256``: if ``L < 256``, put 0; else if ``L >= 512``,
``L = L - 512`` and put 1; else ``L = L - 256`` and count one outstanding bit.
Then ``R = 2*R`` and ``L = 2*L``.

Put ``b``. If the first bit marker is set, clear it and write nothing (that bit
is always 0); else write ``b``. Then write each outstanding bit as ``1 - b``
and clear the count.

Flush. ``R = 2``, renormalize, put ``(L >> 9) & 1``, write the two bits
``((L >> 7) & 3) | 1`` most significant first (the second is a stop bit 1),
and write 0 bits up to the next byte boundary.

Bits are written most significant first into bytes. The result is the same as
accumulating ``L`` into an unbounded register and propagating every carry;
the hardware does it that way (below), eight renormalization steps in one
cycle.

Each patch gives its own whole number of bytes. How they are packed into the
words of the bitstream link is specified in the interface document, section
Bitstream link.

Coding efficiency. For every test case the model reports the coded size in
bits against the ideal size: the sum of ``-log2`` of the mixed probability of
each regular bin's value, plus one bit for each bypass bin. Terminate bins
are not counted.

Engine pipeline
===============

Stages are counted from the acceptance of a beat at the port (cycle 0).

====== ===== ===================================================================
Stage  Cycle Work
====== ===== ===================================================================
S0     0     beat accepted into the intake skid register
S1     1     binding and steering; engine input register at the engine
S2     2     two-entry beat queue (bypassed when empty); slot unpack; line
             buffer read for the next element that needs the above neighbor
S3     3     binarizer: one bin a cycle, no gap between elements
S4     4     context id plus neighbor offset; bank, word and half select;
             context read address into the macro
S5     5     context read data; bank and half select; initial value for a
             context not yet written in this patch; forwarding
S6     6     mix to ``mps`` and ``lp``; update of both estimates; write-back
S7     7     range update with renormalization; low register; bit count
S8, S9       carry resolution and byte packing; output FIFO of four words
====== ===== ===================================================================

There are two single-cycle loops, and neither is split. The range loop in S7
runs from the range register through the log-domain subtraction, the LPS
range, the leading-zero count and the shift back to the range register. The
context loop in S6 runs from the estimate registers through the update adders
and the forwarding multiplexer back to the estimate registers.

Context store
-------------

Each engine holds 256 contexts of 32 bits, two to a 64-bit word, in two
``fakeregfile_64x64`` banks: bank = context bit 7, word = bits 6:1, half =
bit 0 (half 0 in bits 31:0). Both banks are 1R1W on ``clk``. The read address
is registered into the macro at the end of S4 and the data is used in S5, as
in the single 128x64 store that this replaces; the bank select is a 2:1
multiplexer after the macro outputs.

Every bin carries its engine-local patch number, which is wide enough that no
two patches in flight in one engine share it. For a bin, the value of a
context is, in this order:

1. the word updated by the bin in S6, if it is the same word and patch;
2. the newest of the last four words written, if it is the same word and
   patch;
3. the initial value, if the word's valid bit is clear;
4. the data read from the macro.

S4 issues the macro read for every regular bin except when the same word is
written in that cycle; in that case the word is found in step 2 in S5. So a
read and a write never meet on one word of a macro. The comparisons in S5 are
made afresh against the registers as they stand in S5, so a word that leaves
the last four between S4 and S5 is still found in the macro.

Writes are whole words. The half of a written word whose context has not been
coded in this patch is written with the initial value, so one valid bit per
word is enough. Only the 80 words that hold used contexts have one; a word
without a valid bit is never written and always reads as the initial value.
The first bin of a patch clears all valid bits in one cycle and retires the
last four words, so that a later patch with the same engine-local number
can never match them. Writes of an earlier patch that are still in the
pipeline set no valid bit and match no bin of the new patch.

The context store follows the hybrid context memory of "Architecture Design
of CABAC and MC for MPEG-4 AVC/H.264" (section 3.3.2): recently used contexts
are kept out of the SRAM so that reads and writes never conflict.

Line buffer
-----------

Each engine's line buffer is a single-port ``fakeram7_256x32`` with no write
mask, so a CU that covers part of a word writes the whole word, merged with the
word's current state. The engine orders the port so that every element sees
the state written by all elements before it in the patch, whatever their
distance; a read and a write never share a cycle, and the order of the port's
accesses is not visible outside the engine. Each word has a valid bit, cleared
at patch start; a word whose bit is clear reads as 0.

Latency
=======

The latency of an element is the number of cycles from the acceptance of its
beat at the port to the range update of its first bin, less the cycles in
which it waited for earlier elements of the same beat: one for each of their
bins, and each cycle in which the binarizer waited for the line buffer port
to finish their neighbor writes. It is measured for every element
whose engine holds no beat and no bin when the element's beat is accepted,
and whose engine's output is not stalled before that range update. For such
an element the latency is 7 cycles and the bound is 10.

An element behind other bins of its own engine waits one cycle for each of
them. That wait is back-pressure from the engine and is not part of the
bound. (Read instead as holding for every element of a multi-element beat,
the bound would allow at most three bins ahead of any element in a beat, and
four engines could not be fed at 3.2 Gbin/s.)

Every engine's monitor records the latency of every element that meets the
condition: the last one in ``LATENCY.last`` and the largest in
``LATENCY.max``.

Throughput
==========

Each engine codes one bin per cycle, so four engines code 3.2 Gbin/s at
800 MHz. The monitors measure this over a window. The window opens in the
cycle in which the last engine codes its first bin after ``rst_n`` or a
monitor clear, and closes after the first cycle, once it is open, in which an
engine codes the terminate bin that ends a patch. ``WINDOW_CYCLES`` counts
its cycles and each engine's ``WINDOW_BINS`` its bins in it, so a cycle in
which an engine starves counts against it. The throughput is the sum of ``WINDOW_BINS`` over
``WINDOW_CYCLES``.

Clock gating
============

A register with a load enable costs a flop, a feedback cell in front of ``D``
that recirculates the old value, and the clock it takes every cycle whether it
loads or not. Release 1.1 puts the groups that idle most of the time behind
clock gates of their own, so that the feedback cell goes and the flops take no
clock while they hold. The behaviour at the ports is unchanged cycle for
cycle, and both single-cycle loops keep their form.

Every gate is an ``aec_clock_gate`` (an ``ICGx1`` in synthesis, sized up by
repair) whose enable is the group's load condition. Its test enable is
``scan_en``, so that every flop takes the shift clock. A group that holds a
register with a synchronous reset or a clear (``patch_clear``) carries that
reset or clear in its enable, because a synchronous reset behind a closed gate
never acts. A gate inside an engine hangs on the engine's own gated clock.
The enables come from registers within a few cells, and the gate's clock is
early by its subtree, so the enable paths keep over 200 ps at SS in synthesis.

==================================== ===== ========= ===================================== =====
Gate                                 Count Bits each Enable                                Reset
==================================== ===== ========= ===================================== =====
``intake.skid_gate``                 1     275       ``skid_load``                         no
``intake.head_gate``                 1     275       ``head_load_skid | head_load_port``   no
``intake.g_engine[e].beat_gate``     4     250       ``send_to[e]``                        no
``intake.g_engine[e].geometry_gate`` 4     24        ``send_to[e] & head_first``           no
``intake.busy_gate``                 1     256       ``bind_now | tag_done_valid``         yes
``merge.output_gate``                1     142       ``output_free & (skid_valid | take)`` no
``merge.skid_gate``                  1     142       ``~output_free & take``               no
``u_unpack.u_entry_0_gate``          4     273       ``load_shift_0 | load_arrival_0``     no
``u_unpack.u_entry_1_gate``          4     273       ``load_arrival_1``                    no
``u_neighbor.u_valid_gate``          4     256       ``write_enable | patch_clear``        yes
``u_neighbor.u_left_gate``           4     128       ``cu_write | patch_clear``            yes
``u_neighbor.u_queue_gate``          4     168       ``cu_write | write_done``             no
``u_binarizer.u_element_gate``       4     43        ``elem_take``                         no
``u_ctx_store.u_recent_gate``        4     292       ``s6_write``                          no
``u_ctx_store.u_valid_gate``         4     80        ``patch_clear | s6_write``            no
``u_ctx_update.u_estimate_gate``     4     64        regular bin in S5                     no
``u_packer.g_entry[i].u_gate``       32    24        ``in_valid & queue_write == i``       no
``u_packer.u_fill_gate``             4     128       ``segment_fire``                      no
``u_packer.u_next_gate``             4     18        ``byte_take & resolve``               no
``u_packer.u_count_gate``            4     24        an unresolved byte taken, a run sent     yes
``u_latency_gate``                   4     16        ``mon_clear | lat_event``             yes
==================================== ===== ========= ===================================== =====

These 97 gates join the 27 of release 1.0 (the CSR's registers, each engine and
the four output FIFO words of each packer). Behind them stand 14,059 of the
14,345 flops, against 11,873 before, where most stood only behind their
engine's gate, which is open in nine cycles of ten on the workload.

Which groups are gated
----------------------

The table lists every register group with a load enable in release 1.0. Bits
count all four engines. Loads give the share of clock cycles in which the
group's load condition holds in the workload run (``make activity`` and
``make load-rates``); an asterisk marks a group whose condition has no single
name in the RTL, measured instead as the cycles in which any bit changes,
which is a lower bound. Feedback cells are those of release 1.0's netlist.
Hold w/o is the least hold slack at FF of the group's ``D`` pins on release
1.0's routed layout once the feedback cell's delay is taken off the worst
short path (``make gate-hold``), and Under 0 counts the pins that it puts
below zero.

A group is gated when it idles most of the time and holds at least about 16
bits, since a gate's own clock pin costs about as much as a flop's. Groups
that load in eight or nine cycles of ten (the bin registers, the range coder,
the bin counters) save too little to pay for a gate. The CSR's remaining
load-enabled registers are 12 bits or fewer on ``cfg_clk``.

.. include:: clock_gate_groups.rst

Hold of the copy registers
--------------------------

Three gated groups are plain copies, with only the feedback cell on ``D`` in
release 1.0: the skid register (from ``syn_data``), the engines' input
registers (from the head) and the second queue entry (from the input
register). On release 1.0's layout the least hold slack of their ``D`` pins at
FF without that cell is -1.5 to 6.2 ps, with that layout's hold buffers still
on the paths, and the gated copies lose the clock path that they shared. With
the intake's, merge's and queue's gates alone, and the trees and hold repair of
release 1.0, the layout needed 4,399 hold buffers, mostly
between the input registers' gates and the queue entries' gates, whose
subtrees share only the trunk, so the derates on about 200 ps of clock each
leave those copies short by about 15 ps at FF.

We gated them anyway, since they are most of the beat storage that idles 96%
of the time, and bought the hold back with skew. After the trees are built,
each of these gates is moved to the tree net that puts its registers a set
lead ahead of the mean arrival at SS (``gate_leads`` in ``flow/settings.tcl``):
25 ps for the skid, head and input registers and 55 ps and 65 ps for the two
queue entries, so that each copy stage is clocked no later than the stage that
feeds it. The port registers stay inside the 30 ps of the mean that the port
budgets allow. A gate only moves within its own root's tree, so a queue
entry's gate stays behind its engine's gate. On the released layout the leads
reached are 1 to 31 ps for the intake's gates and 27 to 71 ps for the queue
entries, at SS. The input ports
take their hold buffers on the port's own net, one set for all of its loads,
and hold repair on the global routes pads only the ends that miss its margin.
A scan chain starts and ends on registers that are not led, because its first
and last flops face the scan ports. The released layout holds 1,387 hold
buffers against release 1.0's 1,888 (``runs/clock_gating.rst``):

============= =========== ===========
Hold class    Release 1.0 Release 1.1
============= =========== ===========
port          752         927
scan (SI)     114         136
macro inputs  52          0
between       847         324
within        123         0
**total**     1,888       1,387
============= =========== ===========

The port class grew because the skid register lost the cell in front of its
``D`` pin. The between class shrank, because the early taps put each copy
stage ahead of the one that feeds it, and the macro class went, since the
gates beside their registers left the engines' trees shallower and the
macros' lead is 28 to 39 ps at FF.

Where the gates stand
---------------------

The placer puts each gate by its enable logic and its registers. In run
``gate-7`` it left half of the 124 gates within 12 um of the centre of the
registers they clock, but the intake's and the merge's gates 56 to 72 um away,
because their registers spread along the port edges while their enables come
from the intake's decision logic at the strip's centre, and the packers' word
and fill gates 50 to 60 um away.

Every gate more than 15 um from the centre of its registers is moved there
before the trees are built (65 of the 124 on the released layout). The tree
builder then balances each gated subtree into the tree above it. On the
released layout the registers outside the early-tapped groups arrive within
47.0 ps of each other at SS and 24.9 ps at FF (release 1.0: 46.7 and 28.8 ps
over all registers), and the early-tapped registers lead their mean by up to
77 ps at SS and 46 ps at FF (``make check-clocks``,
``make integration-figures``).


Size
====

The requirements estimated about 10,500 cells an engine and 6,000 shared,
about 48,000 in all. Release 1.0's netlist (f93ed5a to 0ec9287) had 55,259
standard cells, 15% above the estimate, and its plan took that figure. Release
1.1's plan is the group table of section Clock gating: the gated groups lose
their feedback cells, and a gate costs one cell. Its synthesized netlist has
48,407 standard cells and the 12 macros, 0.8% above the estimate, 10,088 an
engine and 8,055 shared. Nothing was added or removed to reach a figure, and
the frozen outline holds both netlists (see Floorplan).

The table is generated by ``scripts/unit_cells.py`` (``make unit-cells``)
from the netlists that synthesis writes for release 1.0 and release 1.1 with
``NUM_ENGINES`` = 4. The script counts each instance under the unit of its
hierarchical name, and it fails unless the rows add up to every instance of
the netlist. Registers are the flops, the same 14,345 in both. All other
standard cells are combinational, the clock gates (27 and 124) and tie cells
included. Because the four engines come out identical, the engine units are
given once.

============================== ====== ====== ========= ====== ====== ========
Unit                           1.0    1.1    Registers Comb.  Macros Estimate
============================== ====== ====== ========= ====== ====== ========
engine top level               1,325  1,210  80        1,130
front end top level            1,256  1,058  0         1,058
unpack                         1,469  1,187  568       619
binarizer                      1,015  1,121  115       1,006
neighbor state and line buffer 1,575  1,653  600       1,053  1
context store and banks        1,103  825    411       414    2
context update                 598    600    96        504
range coder                    446    452    75        377
packer and output FIFO         2,567  1,977  995       982
engine clock gate              4      5      0         5
**one engine**                 11,358 10,088 2,940     7,148  3      10,500
**4 engines**                  45,432 40,352 11,760    28,592 12     42,000
intake                         5,752  4,251  2,034     2,217
merge                          1,191  920    301       619
CSR                            798    789    169       620
monitor                        284    274    75        199
reset synchronizer, clk        5      5      3         2
reset synchronizer, cfg_clk    5      5      3         2
top level, no unit prefix      1,792  1,811  0         1,811
**shared**                     9,827  8,055  2,585     5,470         6,000
**total**                      55,259 48,407 14,345    34,062 12     48,000
============================== ====== ====== ========= ====== ====== ========

Each register bit costs up to three cells. The only flops that synthesis may
use are the ``DFFHQN`` flops, because they have a scan twin, and they have no
enable and only an inverted output. Synthesis also keeps every register as
written and stored upright, so that the RTL check and the equivalence proof
can pair them. A bit is therefore a flop, often an inverter on its output and,
when the register has a load enable and no gate of its own, a cell in front of
``D`` that feeds the old value back. In release 1.0's netlist the 14,345 flops
drove 10,550 such inverters and 10,822 such feedback cells. In release 1.1's
they drive 9,187 inverters and 4,269 feedback cells (``make cell-kinds``), and
most of the feedback cells left are the per-bit selects inside gated tables,
such as the neighbor's word valid bits and the packer's byte merge.

The largest share of the registers holds syntax beats. A beat is 232 bits
once synthesis drops the ignored bits 27:25 of each slot, and every beat can
sit in 14 places: the intake's head and skid registers, one input register per
engine (S1) and a two-entry beat queue per engine (S2). These are 3,248 flops,
which lost nearly all of their feedback cells to their gates in release 1.1.

The reasons by unit were written for release 1.0 and hold for 1.1 less the feedback cells of the gated groups.

Intake (5,752)
  2,034 registers: the engines' input registers (1,100 bits, four beats with
  tag, stamp and geometry), the head and skid registers (556 bits), and the
  busy table of 256 tags with its decoder. The intake alone nearly fills the
  6,000 cells estimated for all shared units.
Top level (1,792)
  No registers. These are cells that synthesis placed in the top module
  where a register's output crosses into another unit: 1,096 between the
  intake's input registers and the engines, 142 between the merge's output
  register and the ``bs_`` pins, and most of the rest on the intake's own
  paths, such as the busy-table lookup of the head tag.
Merge (1,191) and CSR (798)
  The merge holds a skid and an output register of 142 bits each, the CSR
  169 bits of registers. Both are register cost as above.
Packer and output FIFO (2,567)
  995 registers: four 128-bit FIFO words, the 120-bit word being filled, an
  eight-entry queue of coded bits and the carry resolution. Each FIFO word
  has its own clock gate, so only 408 of the flops need a feedback cell.
Neighbor state and line buffer (1,575)
  600 registers: 256 word valid bits, the write queue of four CUs (168 bits),
  the left array (128 bits) and the read word. The write queue replaced a
  single write register that stalled the binarizer. It grew this unit from
  1,160 to 1,575 cells and the front end's top level from 1,123 to 1,256,
  as the first synthesis (8155a21) shows when counted by the same script.
Front end top level (1,256)
  The RTL holds only wires here. Synthesis moved logic across the unit
  boundaries to this level, mostly the line buffer's lookup of a word's valid
  bit, the write queue's address compare and the unpack's slot select.
Unpack (1,469)
  568 registers, of which 464 are the two-entry beat queue.
Engine top level (1,325)
  80 registers for the bin and latency monitors, with their 32-bit
  incrementers, and logic moved up from the units below it, mostly the
  output FIFO's read select.
Context store (1,103)
  411 registers: the last four written words (256 bits) with their addresses,
  and the 80 word valid bits.
Binarizer, context update and range coder (2,059)
  These carry the per-bin arithmetic and hold 286 registers between them.

The frozen netlist of cf0d258 had 55,507 cells with the same 14,345
registers. The 248 fewer cells of f93ed5a come from combinational logic that
synthesis built differently after the change to the engine's clock enable.

Output inverters
----------------

The flops that synthesis may use have a single output, ``QN``. In the kit's
Liberty files ``DFFHQNx1`` to ``DFFHQNx3`` store the complement of ``D`` and
show it at ``QN``, and their scan twins ``SDFHx1`` to ``SDFHx3`` do the same
with ``SI`` in shift. ``DFFHQx4`` is the only rising-edge flop with a ``Q``
output, and it is barred because it has no scan twin. Synthesis keeps every
register upright, with the RTL value at ``D``, so a reader that needs the
true value gets it through an inverter on ``QN``. The register record of the
synthesis of 1174371 lists all 14,345 bits as kept and read inverted at
``QN``.

No setting of ours lets synthesis store a complement instead. Under the kept
register policy each register is paired by name with the RTL and stored
upright, and the same-polarity rule only restates this for our design: a
build without it gave the same netlist byte for byte. A build under the free
register policy still stored every bit upright and had 103 fewer output
inverters. The equivalence proof and the RTL check compare the netlist
register by register from matching start states, so a register that held its
complement would have to be matched with an inversion or be written as a
complement in the RTL under a name of its own.

The table counts the output inverters of the synthesized netlist of 1174371
by what they drive, following buffers (``make output-inverters``). An
inverter is mixed when its loads fall into more than one class. Of the 9,187
inverters, 8,913 are ``INVx1``.

=========================== ========= ======================================
Inverter drives             Inverters Largest groups
=========================== ========= ======================================
D of another flop (copy)    922       head register to the four S1 beat
                                      registers (232), recent words 1 to 2
                                      and 2 to 3 (408)
feedback cell of own flop   1,141     packer word being filled (480), valid
                                      bits of the context store (320),
                                      intake busy table (136)
logic                       2,806     beat queue entry 1 (928), intake skid
                                      (232), merge skid (128)
output port                 168       merge output register (133), CSR read
                                      data and response (33), ``syn_next``
clock gate enable           0
macro pin                   96        line buffer write data
mixed                       4,054     line buffer valid bits, feedback and
                                      logic (1,024), S1 beat registers, copy
                                      and logic (928)
**total**                   9,187
=========================== ========= ======================================

The other 5,158 flops need no output inverter, because every reader of their
``QN`` takes the complement. Most of them are words that a multiplexer
selects among, such as the four output FIFO words (2,048 flops) and beat
queue entry 0 (812). Synthesis builds such a multiplexer from OR-AND cells on
the ``QN`` of every word (``OA331x1``, ``OA332x1``, ``OA22x2``) and inverts
once behind it.

Each class stays for the following reasons.

Copy registers
  The copy is stored upright, so its ``D`` needs the true value. Storing every
  second stage as a complement would remove the inverter, and also the one
  behind the complemented stage where nothing reads its ``QN`` directly. The
  inverter is then the only cell on that ``D`` path, and removing it leaves
  the path about 14 ps shorter at the fast corner (an ``INVx1`` on such
  paths in a routed layout). The worst hold slack at FF is 5.7 ps against an
  8 ps uncertainty, so these paths would need hold buffers in place of the
  inverters.
Feedback cells
  The cell in front of ``D`` holds the old value and needs it in true form.
  Each of these bits loads under its own condition (a byte of the word being
  filled, one valid bit or one busy tag), so a clock gate for the group would
  not remove the feedback cell or its inverter.
Logic
  Most readers are arms of ``AO32x1`` multiplexers (3,237 pins). Synthesis
  takes the complement only where every arm of a multiplexer can take it,
  as for the FIFO words above. Here the other arms are true values, such as
  the beat that bypasses the queue, and the inverting forms of these cells
  (``AOI32``, ``AOI332``) exist only in the thin sizes that we bar.
Ports, macro pins and clock gate enables
  An output port and a macro's data pin must see the register's value. The
  inverter is the driver of the port or of the pin. No inverter drives a clock
  gate enable alone.
Mixed
  The inverter could go only if every load could take the complement, which
  fails for the reasons above.

The largest candidate is the beat path. Storing the four S1 beat registers
as complements would remove the 232 inverters of the head register and the
928 of the S1 registers, whose ``QN`` has no other reader. It would leave
1,856 ``D`` paths without a cell (head to S1, S1 to queue entry 1), each
about 14 ps shorter at FF, and would change the RTL names of 928 registers.
We keep the registers upright.

Floorplan
=========

The block is a strip with a 4:1 outline between the quantization partition to
the north and the stream DMA to the south. The outline was fixed at RTL
freeze from the frozen netlist: 9,211.6 um2 of standard cells after scan
insertion and 3,277.1 um2 of macros, at a starting utilization of 53%, give a
core of 23,564 um2. With the 2.16 um margin all round and a 4:1 die, that is a
core of 278 rows of 0.27 um by 5,814 sites of 0.054 um (313.956 x 75.060 um)
and a die of 318.276 x 79.380 um, 25,265 um2.

The units lie along the strip in the order of the data flow:

========= ==================================================================
Region    Contents
========= ==================================================================
west      CSR, clock and reset entry, 14 um wide (the narrowest row strip
          that gets well taps)
engine 0  line buffer, front end, context banks, back end
engine 1  as engine 0
spine     intake (north half, under the ``syn_`` pins) and merge (south half,
          over the ``bs_`` pins)
engine 2  mirror image of engine 1
engine 3  mirror image of engine 0
========= ==================================================================

Each region's width follows its units' area from the frozen netlist, macros
included. These unit areas are kept in ``flow/settings.tcl`` with the outline,
and the signal pins are placed as release 1.0 placed them
(``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from release
1.0's floorplan), so that a later netlist leaves the columns, macros, pins and
power grid where they were. A netlist that needs more core than the outline
holds at 53% stops the flow. Release 1.1's gated netlist starts at 49.6%.

In an engine the line buffer stands flush with the north core edge
and the two context banks stack in one column from the south edge (bank 0
south, bank 1 north). Every pin of both macro kinds is on one edge, on M4, and
that edge faces the engine's own logic rows: engines 0 and 1 are mirrored
(``MY``, pins east), engines 2 and 3 are ``R0`` (pins west). Halos are 2 um,
and no row strip between or beside macros is narrower than 14 um. The
``syn_`` pins spread over the middle half of the north edge and the ``bs_``
pins over the middle half of the south edge, so the farthest engine is about
100 um from either. AXI4-Lite, clocks, resets and scan enter on the west edge.

Only the macros are fixed. Fencing each engine's logic into its region made
the wires 44% longer and cost 34 ps of setup, because the placer then could
not pull each engine's packer toward the merge and its front end toward the
intake (``runs/first_placement.rst``). Signals use M1 to M7, and M8 and M9
carry only power. The power grid has M1 rails, M5 and M6 straps, M7 straps
joining M6 to M8, and an M8/M9 mesh whose M9 straps are the supply pins; its
widths and pitches come from the IR analysis in ``runs/power_grid.rst``.
Decap cells fill the free row space before detailed routing, first in the
gaps within 5 um of the clock trunk, the tree roots, the clock gates and the
macros' clock buffers, then everywhere a decap cell fits. Fillers close the
narrower gaps after routing.

Clocking
========

``clk`` enters on the west edge and runs through a trunk of buffers to a root
at the strip's centre, so that both ends of the strip, about 160 um away, see
the same latency. The tree below the root is built with a skew bound of
25 ps, through all 124 clock gates, nested ones included.

The macros' clock pins hang on their engine's gated tree through buffers of
their own, tapped on the tree net (the clock gate's own output included)
whose arrival puts them ahead of the engine's registers. The lead that the
macro paths need was read from the routed layout (``make macro-paths``,
``runs/hold_buffers.rst``). Their inputs need at least 20 ps of lead at FF
(about 30 ps at SS) to meet the macros' input hold without buffers, with
5 ps to spare. Their input setup slack at SS is over 240 ps, and the read
paths' over 500 ps, so a lead of up to about 250 ps costs no setup. The
tree aims at 70 ps at SS, because the choice of tap scatters by about 25 ps
either way. The engines' clock gates sit near the strip's centre, up to
140 um from their far macros, so a tap may lie up to 160 um from its macro.
On the layout the lead is 45 to 84 ps at SS and 29 to 52 ps at FF, above the
hold bound for every macro.

The leaf buffers that clock the registers capturing ``syn_*``, ``bs_*`` and
``axi_*`` inputs are moved one stage up their tree, because the input
budgets count from the mean arrival and those registers otherwise sit 20 to
30 ps after it at FF. A leaf that hangs straight on a clock gate cannot pass
the gate, so the gate moves up instead. The gates of the beat copy registers
are then tapped early (section Clock gating, Hold of the copy registers).
Each input port takes its hold buffers on its own net, after its input
buffer, as long as every load of the port still needs one. Hold is then
repaired on the global routes, because the routed clock wires move each
engine's arrivals by 6 to 16 ps from their placement estimate, but only at
the ends that miss the margin there, and the routed ECO mends what the
extracted wires still miss, to 2 ps. ``cfg_clk`` clocks only the CSR at
the west end, and delay buffers at its root bring its latency to that of
``clk`` at the CSR, so that the single-cycle paths between the two clocks see
little skew. The figures are in ``runs/clock_tree.rst``.

Release 1.6 builds the 900 MHz grade's tree in the same way, with two steps
of its own (section Release 1.6, a respin of the 900 MHz grade):

- The tree builder balances each gated branch within itself but the
  branches against each other only coarsely, and the gate leads and the port
  registers' moves come after it. Once they stand, the branches of the
  trunk's tree (each clock gate at that tree with all below it, and each leaf
  net of ungated registers) are timed at SS on the placement's wires, and the
  early ones get BUFx2 delay cells in front of their gate's clock pin or
  their registers, towards the mean of the latest branch of at least 16
  registers (``flow/clock_balance.tcl``). The gates that the gate leads aim
  early are aimed their lead before it. Early leaves whose leaf buffers make
  up all the loads of one net take one cell in front of those buffers. Only
  then are the macros tapped and ``cfg_clk`` matched, since both count from
  the balanced registers' mean arrival.
- The routed ECO times each corner in a session of its own, FF, then SS,
  then TT, as the sign-off does, so that the port budgets count from the
  sign-off's reference register at that corner. With two corners in one
  session the constraints pick one register for both, 6 ps later at FF than
  the sign-off's in release 1.4's flow. Hold is no longer padded on the
  global routes, only mended where it misses there. The ECO keeps 3 ps of
  hold in hand: on the respin's layout its FF session read the 20 worst port
  ends at most 1.6 ps and the worst end of all 0.5 ps better than the
  sign-off, since the session times the layout before its own repair and
  before the fill (``runs/respin.rst``, section Port hold); 3 ps covers that
  with 1.4 ps to spare, where release 1.4 kept 12 ps.

Scan has sixteen chains, balanced by location: fifteen on ``clk``, cut west
to east from the placed flops in equal shares, and one on ``cfg_clk`` for the
CSR (``scan_in[15]`` to ``scan_out[15]``). Once the trees are built, each
chain keeps its flops but is stitched again in clock-tree order: its flops
are grouped by leaf, the leaves follow a depth-first walk of the tree, and
each leaf is walked as a serpentine. A shift path then shares nearly all of
its clock path between launch and capture, so the derates cost it little.
No chain crosses clocks or reaches a reset synchronizer, whose flops stay
plain flops. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

RTL freeze
==========

The RTL was frozen at commit cf0d258, and the outline above was fixed from
its netlist. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. One change followed: f93ed5a
keeps an engine's clock running until its credit pulse falls, because the
``random`` run, given beats with every slot empty, lost beats when an empty
beat left the engine idle with the pulse still high. The netlist still fits
the frozen outline.

Release 1.1 changes the RTL for power only: the clock gates of section Clock
gating, each group in its own ``always_ff`` on its gated clock, and
``scan_en`` passed down to every unit that holds a gate. Every register keeps
its name, and the ports behave as before, cycle for cycle: the locked
testbench passes all twelve runs with 4.00 bins a cycle and a largest latency
of 7 cycles. The smaller netlist keeps the frozen outline, columns, macro
places and pins of release 1.0, at a starting utilization of 49.6% instead of
52.9% (see Floorplan).

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's routed database. It changes
one decision of the intake. In releases 1.0 and 1.1 a first beat that found
every engine bound waited in the head register for a last beat to free one,
but every last beat stood behind it, so a neighbor that opened more than
``NUM_ENGINES`` patches blocked the syntax link until a core reset, and
``ERROR`` did not say why. In release 1.2 the first beat of a patch is decided
in this order:

1. busy tag: dropped, ``TAG_REUSE``;
2. enable 0: dropped, ``DISABLED``;
3. a free engine: bound and sent;
4. otherwise: dropped, ``NO_ENGINE``.

The drop is made in the beat's first cycle in the head, like any other drop.
The beat is accepted, counted in ``DROPPED`` and sets the new sticky bit
``NO_ENGINE`` (``ERROR`` bit 5, write 1 to clear). The rest of the patch takes
one of the ``NUM_ENGINES`` discard slots that patches dropped for
``DISABLED`` already use, and the patch's last beat frees it. ``ID`` reads
version 2. The rules at the ports are in the interface document, sections
Patches with no engine, Discard slots, Errors and Requests that meet. A
neighbor that keeps the open-patch rule sees no change, because a first beat
finds no free engine only when more than ``NUM_ENGINES`` patches are open.

In the intake the decision gains a last arm, which raises ``drop_no_engine``
and the new ``no_engine_event``, and the discard slot write takes
``drop_disabled | drop_no_engine`` where it took ``drop_disabled``. The
monitor's error register and the CSR's clear strobes widen from five bits to
six. The lookahead behind ``syn_room`` and ``syn_next`` is unchanged, so the
new logic stays off the path from ``syn_patch`` to ``syn_next``. It treats
such a first beat as one that waits, and ``syn_room`` reads 0 for one cycle.

The frozen RTL and scripts stay as they are, so that make still rebuilds
release 1.1's database. The RTL change, with the matching change of the
reference model and of its tests, is a patch in ``eco/`` that make applies to
a copy of the sources under ``build/``. The reference model of this document
is the patched one. The model at the root stays at release 1.1 to test the
frozen design.

The edit adds three flops, all scan flops, and removes none:

============================= ======== ====================================
Flop                          Clock    Use
============================= ======== ====================================
``monitor.error_q[5]``        clk      ``NO_ENGINE``
``csr.error_clear_cfg_q[5]``  cfg_clk  clear strobe of bit 5
``csr.error_clear_q[5]``      clk      the strobe's first ``clk`` cycle
============================= ======== ====================================

The ECO adds its logic by name on release 1.1's netlist. The decision logic
of 1.1 already drops a first beat whose head enable is clear and gives its
patch a discard slot, so the edit presents "no engine free" to that logic as
a clear enable: every functional load of ``intake.head_enable`` takes
``~head_enable | all_bound`` instead. The disabled event of 1.1 then fires
for both causes, and two gates split it again by the register's own enable.
The rest follows the bit 4 neighbours of each new register. The edit comes
to 15 gates, each with a label in the ECO script:

========================================================== =======
Logic                                                      Gates
========================================================== =======
no free engine (an AND4 of the four binding bits) and an   2
OR2 on the head enable's functional loads
split of the disabled event into ``DISABLED`` and          2
``NO_ENGINE`` (an AND2, and a NOR2 on the event's own
inverter)
next state of ``ERROR`` bit 5 (an AO32 as for bit 4 and an 2
inverter on the flop's output)
``clk`` stage of the clear strobe (a NOR2 as for bit 4)    1
strobe-seen term (an AND2 into the gate of bit 0)          1
``cfg_clk`` clear strobe (an AND2 as for bit 4)            1
``ERROR`` bit 5 into the status capture (an AO21)          1
``ID`` version bits 8 and 9 (two AND5 of the read word     5
bits, a NAND2, an AND2 and an AO21)
========================================================== =======

A synthesis of the patched RTL grows by the 3 flops to 14,348 registers.
Synthesis rebuilds the logic of the intake, the monitor and the CSR in its own
way, so its cell count moves by more than the edit (48,419 to 48,501 cells in
the synthesis log), and the ECO takes none of its cells. It serves as the
reference of the equivalence proofs and shows which registers change.

On the routed database each new cell goes into the nearest run of decap and
filler cells that is wide enough, seen from the cells on its nets, with every
start cell locked. The edit moves 11 pins of start cells onto new nets:
three inputs of the decision logic, the event input of bit 4's next-state
gate, the strobe-seen gate's input for bit 0, the D inputs of status bit 5
and read data bits 8 and 9, and the three scan inputs after the new flops.
Timing is repaired only on paths through the edit, so at most a few buffers
are expected. Our estimate for the ECO, which the sign-off's goals take at
1.5 times:

=================================== ============== ============
Figure                              ECO estimate   Goal
=================================== ============== ============
flops added                         3
logic added                         15
buffers added                       at most 4
**cells added**                     **at most 22** at most 33
cells removed (logic)               0              0
start cells moved                   0              0
nets rerouted                       about 70       at most 105
decap and filler cells removed      about 25       not a goal
=================================== ============== ============

The nets rerouted are the 18 new output nets, the nets that gain a load (the
inputs of the new cells, about 35 nets with the three clock leaves and the
scan enables) and the 11 nets that lose one, about 65 in all, and a few
neighbours that the router moves. The decap and filler cells are not start
cells of the logic. Each new cell takes one or two, and the sites that they
leave are filled again.

Speed grade 900 MHz
===================

Release 1.3 adds a speed grade of 900 MHz. It is a second full
implementation of release 1.2's function in the same outline, with the same
pins and macros, and the 800 MHz block stays as released. The grade takes
release 1.2's RTL unchanged. Its copy of the sources under ``build/aec_900``
is release 1.2's copy, and the grade's own patches (``grade900/``) only point
the design file and the testbench's include lines at that copy and set the
periods. Every register and every cycle of release 1.2 is kept, so the
latency stays at 7 cycles against the bound of 10, and four engines code
3.6 Gbin/s. The grade runs the stages of release 1.1 again from synthesis
(``make grade900``) with its settings in ``flow/grade900.tcl``, read after
``flow/settings.tcl``, and it has a sign-off configuration of its own
(``signoff/aec_900.toml``) on the grade's own locked limits, which keep the
800 MHz block's port budgets, outline, layers, Vt cap and IR limit and scale
the macros' power for the IR analysis by 9/8.

Clocks and budgets
------------------

=========== ============ ============ ================= ================
Clock       800 MHz      900 MHz      Setup uncertainty Hold uncertainty
=========== ============ ============ ================= ================
clk         1.25 ns      1.111 ns     40 ps             8 ps
cfg_clk     2.5 ns       2.222 ns     80 ps             8 ps
=========== ============ ============ ================= ================

``cfg_clk`` is still ``clk`` divided by two outside the block, and every path
between the two clocks is timed as one ``clk`` cycle, now 1,111 ps. Setup is
timed at SS, 0.63 V and 100 C with 5% on-chip variation, as before. Both
grades share ``constraints/func.sdc``, which takes the two periods from
``CORE_PERIOD_PS`` and ``CONFIG_PERIOD_PS`` and falls back to 800 MHz.

The port budgets keep their values and still count from the mean clock
arrival at the registers, so the part of each cycle that is left inside the
block shrinks by the 139 ps:

========== ========= =============== ===============
Ports      Budget    Left at 800 MHz Left at 900 MHz
========== ========= =============== ===============
``syn_*``  500 ps    750 ps          611 ps
``bs_*``   560 ps    690 ps          551 ps
``axi_*``  1,250 ps  1,250 ps        972 ps
========== ========= =============== ===============

The scan data ports keep a quarter of their clock's period in the functional
mode (277 ps on ``clk``, 555 ps on ``cfg_clk``), each reset port keeps a
bound of one period of its clock, and scan shift stays at 10 ns.

Where the period goes in release 1.2
------------------------------------

We sort release 1.2's paths into classes that follow the stages of section
Engine pipeline, and take the worst setup path of each class on 1.2's final
layout at SS. ``scripts/path_classes.tcl`` does this (``make path-classes``).
It reads the final DEF with the SPEF of the hand-off views and the functional
constraints with propagated clocks. For each class it gives the launch and
capture clock arrivals, the data path split into the launch register's
clock-to-output, cell delay and wire delay, the setup time, the uncertainty,
the clock reconvergence credit and the number of cells on the path. A class
that matches no path fails the script, so a renamed register cannot leave a
class empty. The classes are:

range
  into ``range_q`` from any register of the range coder (S7): the range
  loop through the log-domain subtraction, the LPS range, the leading-zero
  count and the shift, and the bin's offset into it
context
  from the estimate registers of S6 (``fast``, ``slow``) through the update
  adders and the forwarding multiplexer back to themselves, and through the
  mix into the range coder's input registers
macro read
  from the outputs of the ``fakeregfile_64x64`` banks through the bank, half,
  valid and forwarding multiplexers to the registers of S5 and S6
macro inputs
  from registers to the input pins of the context banks (S4), with each
  bank's clock lead
intake
  from the ``syn_*`` inputs into the intake registers
bitstream
  to the ``bs_*`` outputs
gate enables
  into the ``ENA`` pins of the clock gates
clock crossings
  from ``cfg_clk`` to ``clk`` and from ``clk`` to ``cfg_clk``
other
  the worst endpoint whose worst path falls in none of the classes above

In the table, Data is the launch register's clock-to-output and the cells and
wires up to the capture pin. Clock is the capture arrival less the launch
arrival plus the reconvergence credit, so it is negative where the capture
register is clocked earlier. Setup is the library setup time plus the
uncertainty, and External is the port budget. Each row then adds up to the
period: external plus data plus setup, less clock, plus slack. For the range
loop that is 1,054.2 + 69.4 + 4.3 + 122.0 = 1,250 ps.

============== ============================== ======== ======= ===== ====== ===== ====== ======
Class          Worst path                     External Data    Cells Clock  Setup Slack  Slack
                                                                                  1,250  1,111
============== ============================== ======== ======= ===== ====== ===== ====== ======
range          engine 1, ``range_q[0]`` to             1,054.2 33    -4.3   69.4  +122.0 -17.0
               ``range_q[1]``
context        engine 2, ``fast[0]`` to the            1,063.2 34    -9.8   63.6  +113.4 -25.6
               range coder's ``offset[0]``
macro read     engine 2, bank 1 to                     430.1   4     +36.5  56.9  +799.6 +660.6
               ``partner[18]``
macro inputs   engine 1, ``bin_nbr[0]`` to             671.1   13    -78.3  90.0  +410.6 +271.6
               bank 1 ``ren_in``
intake         ``syn_patch[3]`` to            500      563.5   21    -63.9  63.6  +59.0  -80.0
               ``intake.next_q[1]``
bitstream      ``core_reset_sync.stage[2]``   560      423.1   8     +17.7  40.0  +244.6 +105.6
               to ``bs_valid``
gate enables   engine 1, ``word_fill[0]`` to           891.2   22    -86.7  125.7 +146.4 +7.4
               the gate of FIFO word 3
cfg_clk to clk ``csr.read_word_q[4]`` to               677.3   9     -53.3  79.1  +440.2 +301.2
               ``csr.status_q[3]``
clk to cfg_clk ``csr.status_q[8]`` to                  139.7   3     -34.6  104.7 +971.1 +832.1
               ``csr.rdata_q[8]``
other          ``intake.head_tag[6]`` to               1,085.8 33    +11.9  63.2  +112.9 -26.1
               ``monitor.dropped_q[31]``
============== ============================== ======== ======= ===== ====== ===== ====== ======

The last column is the same layout timed at the grade's periods, so every
slack drops by exactly 139 ps. Times are in ps. The net delay on each loop
is only 5 ps, because the load of the wires is counted in the cell delays.
The loops spend about 30 ps a cell and 64 to 76 ps in the launch flop. The
clock costs them little, since launch and capture share most of their tree
and the reconvergence credit (49 ps on the range loop) gives back the derate
on the shared part. Two classes pay for their clocking on purpose. The
intake's port registers hang one stage up their tree (section Clocking),
64 ps ahead of the register that the budget counts from. A gate enable meets
an 85.7 ps setup against a gate clock pin that sits 123 ps ahead of the
launching register, of which the reconvergence credit returns 36 ps.

The script also gives each bank's clock lead: the mean arrival at the
``clk`` registers, from which the port budgets count, less the arrival at
the bank's clock pin. On release 1.2 the eight banks lead by 34.7 to 52.1 ps
at SS. The macro inputs pay for the lead in setup and still keep 410.6 ps.

The figures come from the views' SPEF, which the flow extracts. The
sign-off extracts its own parasitics, and on those the script gives the
sign-off report's slack on every class to 0.1 ps (+64.1 ps on the intake
path, the worst of release 1.2). The flow's SPEF reads 5.1 to 7.7 ps less on
the loops, the macro inputs, the intake, the gate enables and the other
class, 18.5 ps less on the ``cfg_clk`` to ``clk`` path and at most 1.3 ps
less on the rest.

What the grade needs
--------------------

At 1,111 ps release 1.2's layout misses on four classes: the intake by
80.0 ps, the ``DROPPED`` counter path (other) by 26.1 ps, the context loop by
25.6 ps and the range loop by 17.0 ps. The gate enables keep 7.4 ps and every
other class at least 105 ps. The grade therefore has to take about 80 ps out
of the intake's steering logic and 20 to 30 ps out of each engine loop and
the monitor's counter, plus the flow's setup margin of 10 ps, and must not
lose more than a few picoseconds on the gate enables. The range and context
loops stay single-cycle, as section Engine pipeline requires, and every
register keeps its cycle, so the time has to come out of the logic.

How the grade closes
--------------------

The grade closes mainly on the data paths. Synthesis at 1,111 ps builds the
loops and the steering logic shallower or from faster cells, and the layout
stages then repair against the shorter period. The trial so far:

=================================== ======================== ===================== ====================
Step                                Make target              Trial                 Release 1.2
=================================== ======================== ===================== ====================
synthesis                           ``grade900-synth``       48,355 cells,         48,501 cells,
                                                             14,348 registers,     14,348 registers,
                                                             10,587.3 um2          10,578.2 um2
synthesis estimate of the miss      ``grade900-synth``       23 ps                 30 ps at 1,250 ps
detailed placement, ideal clocks    ``grade900-place``       +26.9 ps, engine 3
                                                             ``offset[4]`` to
                                                             ``range_q[1]``
clock trees                         ``grade900-cts``         +63.7 ps, engine 1
                                                             ``range_q[0]`` to
                                                             ``range_q[5]``;
                                                             ``syn_patch[7]``
                                                             +65.7 ps
routed repair (``flow/eco.tcl``)    ``grade900``             setup +61.1 ps,
                                                             hold +5.0 ps, flow's
                                                             extraction
hold buffers                        ``grade900``             1,409                 1,387
SLVT cells                          ``grade900``             385                   232
=================================== ======================== ===================== ====================

The clock trees are built as in release 1.2, with every clock gate moved
beside the registers that it clocks. The grade's floorplan starts at 49.65%
utilization in the frozen outline, with release 1.2's columns, macro places,
pins and power grid.

The same classes on the trial's final layout show where the period came
back. They were timed on the flow's extraction after the routed repair, and
the SPEF of the grade's views gives the same figures:

============== =============== ============ ====== ===== ====== ==================================
Class          Data, cells     Data, cells  Clock  Setup Slack  Worst path of the trial
               (1.2)           (trial)                   1,111
============== =============== ============ ====== ===== ====== ==================================
range          1,054.2, 33     975.3, 29    -5.4   64.6  +65.7  engine 1, ``range_q[0]`` to
                                                                ``range_q[5]``
context        1,063.2, 34     953.4, 34    -18.9  62.3  +76.4  engine 3, ``slow[0]`` to
                                                                ``offset[0]``
macro read     430.1, 4        420.2, 4     +40.3  59.7  +671.4 engine 2, bank 1 to
                                                                ``partner[19]``
macro inputs   671.1, 13       596.4, 10    -95.7  90.0  +329.0 engine 1, ``bin_nbr[0]`` to bank 1
                                                                ``ren_in``
intake         563.5, 21       409.9, 14    -49.3  62.6  +89.2  ``syn_patch[7]`` to
                                                                ``intake.next_q[0]``
bitstream      423.1, 8        303.0, 6     +0.9   40.0  +208.9 ``core_reset_sync.stage[2]`` to
                                                                ``bs_valid``
gate enables   891.2, 22       792.3, 21    -105.9 123.5 +89.2  engine 2, ``word_fill[1]`` to the
                                                                gate of FIFO word 1
cfg_clk to clk 677.3, 9        666.7, 12    -38.0  77.1  +329.0 ``csr.read_word_q[4]`` to
                                                                ``csr.status_q[13]``
clk to cfg_clk 139.7, 3        135.1, 2     -46.2  108.3 +821.5 ``csr.status_q[21]`` to
                                                                ``csr.rdata_q[21]``
other          1,085.8, 33     968.0, 22    -5.6   58.6  +78.8  engine 2, packer ``bit_level[0]``
                                                                to ``bit_buffer[23]``
============== =============== ============ ====== ===== ====== ==================================

Class by class:

* The range loop is 79 ps shorter in four fewer cells, and the context loop
  110 ps shorter in the same 34 cells. Both keep their clock terms within
  10 ps of release 1.2's, so the gain is all in the logic.
* The intake's worst path is 154 ps shorter. In release 1.2 the port's hold
  repair had put three buffers (74.6 ps) on ``syn_patch[3]`` in front of its
  input buffer, and the trial's worst syntax path, from ``syn_patch[7]``,
  has none. It passes 13 steering cells against 17, nearly all of them SLVT
  in both releases. The port registers now sit 49 ps ahead of the reference
  register instead of 64 ps.
* The ``DROPPED`` counter path that was the worst other path of release 1.2
  keeps +81.2 ps, with 947 ps of data instead of 1,086 ps.
* The gate enables gain 99 ps of logic and lose 19 ps to earlier gate clocks,
  which leaves +89.2 ps.
* The banks of the trial lead by 25.1 to 70.9 ps at SS, and the macro inputs
  keep +329.0 ps.

The flow's own timing of the routed trial reads +61.1 ps on
``range_q[0]`` to ``range_q[5]`` of engine 1, where the script reads +65.7 ps
on the same path and the same SPEF, because the flow's delay calculation gives
that path's cells 4.6 ps more.

Sign-off of the grade
---------------------

The trial's layout is the grade's final layout: no setting of release 1.1's
flow was changed for it (``flow/grade900.tcl`` is empty), no RTL change was
made, and the macros and units stay where release 1.2 has them. Its sign-off,
run ``signoff-g900-2`` (``signoff run signoff/aec_900.toml --record``), passed
every check, and the release run repeats it from a clean checkout
(``runs/grade900.rst``, ``runs/release.rst``).

====== ========= ========================================== ======== ==========================================
Corner Setup     Worst setup path                           Hold     Worst hold path
====== ========= ========================================== ======== ==========================================
SS     +75.3 ps  engine 1, ``range_q[0]`` to ``range_q[5]`` +14.8 ps scan, engine 0 packer ``word_data[107]``
                                                                     to engine 1 ``g_word[1].data[8]``
TT     +221.7 ps ``syn_patch[7]`` to ``intake.next_q[0]``   +9.2 ps  ``csr.status_q[18]`` to
                                                                     ``csr.rdata_q[18]``
FF     +286.3 ps ``syn_patch[7]`` to ``intake.next_q[0]``   +3.8 ps  scan, engine 0 packer ``word_fill[1]``
                                                                     to ``ff_count[11]``
====== ========= ========================================== ======== ==========================================

Scan shift keeps +7,083 ps of setup at SS. On the sign-off's own parasitics
the script gives these slacks at SS (ps), the range loop's equal to the
sign-off's worst path:

============== ====== ============== ======
Class          Slack  Class          Slack
============== ====== ============== ======
range          +75.3  bitstream      +215.3
context        +82.7  gate enables   +97.3
macro read     +672.5 cfg_clk to clk +342.8
macro inputs   +341.7 clk to cfg_clk +825.5
intake         +88.7  other          +87.4
============== ====== ============== ======

The locked testbench passes all twelve runs at 1.111 ns with 4.00 bins a
cycle, 3.6 Gbin/s, and a largest latency of 7 cycles. The grade's
synthesized, placed and final netlists are proved equal to release 1.2's
patched RTL (``make grade900-equivalence``). The final layout has 1,409 hold
buffers (914 at the ports, 156 on scan paths, 338 between copy registers and
1 within a group) and 385 SLVT cells, 0.7% of 54,274 instances. The twelve
macros' clocks lead the mean arrival at their registers by 27.6 to 53.3 ps
at FF (``make grade900-macro-paths``), over the 20 ps that their inputs need
for hold, so no macro input has a hold buffer.

Spare cells
===========

Release 1.4 builds the 900 MHz grade's base again with spare cells, so that a
small change of function after tape-out can be wired from them in the metal
and via layers alone, with the base layers and their masks kept. The grade's
function, RTL, testbench, clocks, periods, pins, outline, macros and power
grid stay those of release 1.3. The 800 MHz block of releases 1.1 and 1.2
has no spare cells.

Fixes to plan for
-----------------

The spare group is sized for the kinds of fix that blocks like this one
usually need after first silicon:

============================== ================================================ ==========================
Fix                            Example in this block                            Cells it takes
============================== ================================================ ==========================
changed constant or reset      a field's reset value, the version in ``ID``     INV, or a tie cell of the
value                                                                           group; NAND2 or NOR2 for a
                                                                                reset gate of the other
                                                                                sense
extra term in a condition      one more cause of an ``ERROR`` bit, one more     AND2, OR2, AND3, OR3,
                               condition in the intake's engine choice          NAND2, NOR2, AOI21, OAI21
counter that saturates         ``DROPPED`` or a monitor count that stops at     AND3 or NAND2 for the all
                               all ones                                         ones, AOI21 on the enable
changed comparison             a tag or count compare in the intake or the      XOR2, XNOR2, AOI22, AO22
                               merge
engine control fix             a delayed flag or one more state bit in the      one or two flops, AO22 as
                               unpack or binarizer                              the next-state mux, AND2
                                                                                for the reset
a net that must reach further  a moved or added load                            BUF, INV
============================== ================================================ ==========================

The RTL resets registers synchronously through a gate on D, so a fix that
needs a register with reset takes a spare flop and a spare gate, as the RTL
does. The kit's only flop with a reset pin (``DFFASRHQNx1``) is asynchronous,
has no scan twin and is kept out of synthesis, so it is not a spare.

Each group holds these cells, all LVT, at the smallest drive that the flow
allows (the ``xp`` cells stay out, as everywhere in the block):

=================== ===== ============ ========================================
Cell                Count Area (um2)   Use
=================== ===== ============ ========================================
``INVx1``           2     0.087        inversion, a reset of the other sense
``BUFx2``           1     0.073        a longer wire
``NAND2x1``         2     0.175        terms, all-ones detect
``NOR2x1``          2     0.175        terms
``AND2x2``          1     0.087        terms, reset gate
``OR2x2``           1     0.087        terms
``AND3x1``          1     0.087        three-input terms
``OR3x1``           1     0.087        three-input terms
``AOI21x1``         1     0.117        enable gating
``OAI21x1``         1     0.117        enable gating
``AOI22x1``         1     0.146        compare merge
``AO22x1``          1     0.131        two-way select
``XOR2x2``          1     0.160        compare
``XNOR2x2``         1     0.160        compare
``TIELOx1``         1     0.044        ties the inputs low
``TIEHIx1``         1     0.044        ties the inputs high
``SDFHx1``          0-2   0.365 each   registers
=================== ===== ============ ========================================

A group without flops takes 1.78 um2, 6.6 um of row.

Spare flops
-----------

Spare flops are ``SDFHx1``, the scan flop of every functional register. They
are clocked from ``clk`` before the clock trees are built, so that the tree
builder takes them as sinks like any register. A flop with its clock tied
would be an unclocked register, which the sign-off's ``constrained`` check
refuses, and a dont-touch flop on a clock net stops the tree builder, so the
flops are made dont-touch only after the trees stand.

Spare flops stay off the scan chains, with D, SI and SE tied low. The
equivalence proof of the layout pairs registers one to one, and a spare flop
on a chain feeds the next flop's SI with no partner in the synthesized
netlist: on the first trial with the flops stitched the proof ended without
an answer (unmatched registers). Off the chains nothing reads a spare flop,
and the proof sets it aside with the other spares. The chains are stitched
before the spares exist, so their lengths are set by the functional flops
alone. The floorplan and scan check and the scan shift test skip the spare
names (prefix ``spare_``), and a probe shows each of them still fails on a
functional flop left off a chain (``make scan-skip-probe``). An unused spare
flop is not reached by the scan patterns. A fix that uses one can put it on
a chain in the same metal change, since SI and SE only need their tie wires
moved.

All spare flops are on ``clk``. The CSR's configuration registers run on
``cfg_clk``, so a fix that needs a ``cfg_clk`` register moves the spare's
clock pin to a nearby ``cfg_clk`` leaf net in the same metal change, and the
change is timed with it there.

Where the groups stand
----------------------

The groups are spread over the units of the floorplan, and more of them go to
the logic that is most likely to change: the CSR and the monitor, the
intake's steering, the merge, and each engine's binarizer and beat unpack,
which hold the engine's control. The flow finds each unit by the flat names
of its cells (``flow/grade900.tcl``), cuts the unit's cells into as many
slices of equal count from west to east as it has groups, and puts each group
at the median place of its slice, after the first global placement.

===================== ====== ========= ==================================================
Unit                  Groups Flops     Cells matched
===================== ====== ========= ==================================================
CSR                   3      1 each    ``csr.*``
monitor               2      1 each    ``monitor.*``
intake                6      2 each    ``intake.*``
merge                 4      2 each    ``merge.*``
each engine:
binarizer             2      2 each    ``engine[N].core.u_front.u_binarizer.*``
unpack                2      2 each    ``engine[N].core.u_front.u_unpack.*``
engine core           1      2         the cells of ``engine[N].core`` itself: clock
                                       enables and the bin and latency monitors
neighbor logic        1      1         ``engine[N].core.u_front.u_neighbor.*``
coder                 1      1         ``u_range_coder``, ``u_ctx_update``, ``u_ctx_store``
packer                1      1         ``engine[N].core.u_packer.*``
===================== ====== ========= ==================================================

That makes 47 groups with 77 flops: 799 gates, 94 tie cells and 77 flops,
970 instances and 111.7 um2. Against release 1.3's final layout (54,274
instances without fill, decap and taps, and 9,165.5 um2 of standard cells)
that is 1.8% of the instances and 1.2% of the standard-cell area, and in
release 1.4's own final layout 1.75% of 55,430 instances and 1.20% of
9,273.7 um2 (``make grade900-spares``). The floorplan's utilization in the
frozen outline goes from 49.65% to 50.12%, so the starting target of 53%
still holds with room to spare.

A group fills the free sites nearest its place, within eight rows above and
below, in the order of the table above. Rows stop at the macros' halos, so no
spare stands inside a keep-out.

How a spare stands in the base
------------------------------

Every input of a spare gate is tied to its group's tie cell, high for the
AND-type gates (``NAND2``, ``AND2``, ``AND3``, ``AOI21``, ``AOI22``,
``AO22``) and low for the rest, so that each tie cell drives about twenty
pins. The output has no net. Spares are placed fixed, so that no later
placement, legalization or fill moves them, and gates, tie cells and tie nets
are dont-touch from the moment they are created, so that no repair resizes,
buffers or removes them. Each name starts with the group's, which is
``spare_<unit>_<group>``: ``spare_intake_3_NAND2x1_3``,
``spare_engine2_binarizer_1_flop_0``, ``spare_merge_0_tie_low``, with the tie
nets ``spare_merge_0_low`` and ``spare_merge_0_high``.

The spare stage (``flow/spares.tcl``) runs inside the global placement stage,
after the chains are stitched and before the ports are buffered, so scan
stitching, repair, the clock trees, routing, hold repair, decap and fill all
find the spares in place and leave them so.

How far a fix reaches
---------------------

A fix through a spare cuts one path of a unit at a register's D input, takes
the signal out to the spare and brings the spare's output back to D. We cost
such a fix at SS on the sign-off's own extraction of the final layout
(``make grade900-spare-reach``, run ``spares-5``). For each unit of the plan
the place of the fix is the register at the end of the unit's worst setup
path, and the spare is the nearest one of each kind, whichever group it
belongs to. Each leg runs the Manhattan distance between the two, along M2
and then M3, with the layout's own wire values of 46.2 and 36.3 ohm/um and
0.185 and 0.154 fF/um.

The load of a leg costs far more than its wire delay. The leg out slows the
cut path's driver by the leg's capacitance times the driver's own slope with
load (2 to 6 ps/fF here), which the timer gives with the leg as a lumped load
on the real driving cell, and adds the leg's Elmore delay. The spare adds its
Liberty delay at its real input slew, loaded by the leg back and the D pin,
from its slowest input. The leg back adds its Elmore delay. A spare flop
takes the signal at its D in one cycle and gives it back in the next, so it
is charged the larger of the leg out and its clock-to-output delay plus the
leg back, with no credit for the clock-to-output delay of the register whose
place it takes. The driver's and the spare's delays carry the 5% late
derate, and the legs' vias are left out.

The nearest spare of each kind lies within 21 um of the place in every unit
but engine 0's packer and engine 2's neighbor logic, where it is 27 to 32 um
away and a fix costs 85 to 109 ps. A gate elsewhere costs 12 to 79 ps, with
``AO22x1`` and ``XOR2x2`` the dearest, and a spare flop 61 to 83 ps. Every
fix fits within its unit's worst slack. The least left is 8.0 ps, for an
``XOR2x2`` in engine 0's packer, and 11.5 to 13.7 ps for a spare flop in
engine 0's packer and the coders of engines 1 and 2. A fix on a path with
more slack than the unit's worst has that much more in hand.

Each entry gives the distance to the nearest spare of the kind and the cost
of a fix through it.

======================== ====== ============= ============= ============= ============= ============= ============= =============
Unit                     Slack  ``NAND2x1``   ``NOR2x1``    ``AOI21x1``   ``AO22x1``    ``XOR2x2``    ``INVx1``     ``SDFHx1``
                         (ps)   um / ps       um / ps       um / ps       um / ps       um / ps       um / ps       um / ps
======================== ====== ============= ============= ============= ============= ============= ============= =============
CSR                      318.1  6.5 / 47.8    6.1 / 35.5    7.3 / 43.7    7.4 / 60.6    5.7 / 64.6    6.3 / 36.9    7.5 / 68.2
monitor                  105.8  1.6 / 13.8    1.8 / 17.1    1.4 / 15.3    3.0 / 31.9    1.7 / 36.5    2.0 / 12.2    3.3 / 62.5
intake                   88.7   6.2 / 24.2    6.6 / 30.5    7.4 / 29.6    6.8 / 43.0    6.2 / 43.3    6.8 / 24.3    6.1 / 66.8
merge                    232.4  10.4 / 44.3   11.2 / 41.2   11.4 / 45.6   11.6 / 57.6   10.7 / 63.8   10.8 / 37.7   9.5 / 72.3
engine 0 binarizer       109.2  17.2 / 49.9   17.0 / 57.3   16.8 / 52.8   16.6 / 68.3   16.6 / 63.7   17.3 / 50.5   16.5 / 77.2
engine 0 unpack          229.2  7.6 / 34.7    7.4 / 31.1    8.7 / 36.3    7.8 / 47.0    6.8 / 53.6    8.0 / 28.8    7.1 / 67.4
engine 0 core            139.1  14.5 / 54.5   14.7 / 52.0   14.3 / 52.0   15.9 / 67.3   14.0 / 70.2   14.9 / 47.8   15.2 / 78.8
engine 0 neighbor logic  205.3  13.5 / 53.3   13.4 / 47.7   13.0 / 50.6   13.7 / 64.0   14.3 / 72.0   13.6 / 46.3   12.8 / 74.1
engine 0 coder           80.7   3.2 / 14.5    3.0 / 17.7    2.7 / 15.9    3.0 / 30.2    4.5 / 36.1    3.4 / 13.2    3.5 / 60.9
engine 0 packer          108.0  28.2 / 91.4   29.0 / 86.4   29.2 / 90.8   29.4 / 99.5   28.5 / 100.1  28.6 / 84.8   27.3 / 96.5
engine 1 binarizer       99.3   8.1 / 31.6    8.1 / 37.9    7.9 / 34.7    7.7 / 47.8    7.8 / 49.1    8.5 / 31.0    7.6 / 67.7
engine 1 unpack          239.1  12.3 / 38.9   12.1 / 44.7   12.9 / 43.6   12.5 / 57.6   13.5 / 57.8   12.3 / 37.9   11.5 / 72.2
engine 1 core            134.2  12.8 / 50.2   12.7 / 46.9   13.8 / 50.8   13.9 / 63.0   14.1 / 70.1   12.9 / 43.0   12.0 / 74.6
engine 1 neighbor logic  179.6  15.2 / 57.0   15.6 / 52.4   15.9 / 56.5   16.1 / 68.6   16.0 / 75.0   15.0 / 49.1   16.2 / 78.5
engine 1 coder           85.9   12.6 / 49.2   12.1 / 42.7   13.4 / 49.0   13.5 / 61.6   11.7 / 65.4   12.4 / 41.3   11.5 / 73.5
engine 1 packer          130.3  17.9 / 64.0   17.5 / 57.3   18.6 / 63.4   18.8 / 75.0   17.1 / 77.3   17.7 / 56.2   16.8 / 82.8
engine 2 binarizer       106.4  9.6 / 33.5    8.9 / 37.9    10.1 / 38.0   10.0 / 52.0   8.5 / 49.1    9.3 / 31.4    8.1 / 66.7
engine 2 unpack          199.4  13.2 / 43.2   12.9 / 49.4   13.1 / 45.1   13.0 / 59.9   12.9 / 57.6   13.2 / 42.9   12.4 / 74.4
engine 2 core            136.4  9.3 / 42.8    9.4 / 40.2    9.0 / 41.0    10.6 / 56.7   9.3 / 61.9    9.7 / 36.1    10.9 / 73.6
engine 2 neighbor logic  183.5  30.4 / 88.7   30.3 / 99.0   30.0 / 91.4   30.1 / 108.8  31.7 / 97.6   30.5 / 91.8   32.0 / 98.7
engine 2 coder           90.1   12.6 / 29.2   12.7 / 34.2   12.3 / 31.1   13.0 / 50.3   13.9 / 48.6   13.0 / 29.5   12.0 / 76.4
engine 2 packer          127.4  19.1 / 63.8   19.9 / 59.8   20.2 / 64.1   20.3 / 75.5   19.5 / 79.0   19.5 / 57.4   18.3 / 83.0
engine 3 binarizer       118.0  5.5 / 26.4    5.1 / 31.0    6.4 / 31.6    6.5 / 45.3    6.3 / 47.1    5.4 / 24.2    6.6 / 65.7
engine 3 unpack          239.4  5.1 / 24.5    5.3 / 30.3    5.0 / 27.8    5.8 / 42.8    4.6 / 43.2    5.5 / 23.5    4.3 / 63.1
engine 3 core            136.3  8.8 / 40.9    8.7 / 37.8    9.8 / 42.0    9.9 / 54.4    10.1 / 62.8   8.9 / 33.6    8.0 / 69.8
engine 3 neighbor logic  170.9  19.0 / 49.1   18.9 / 58.3   18.7 / 52.3   18.5 / 69.9   18.5 / 61.3   19.2 / 51.9   18.4 / 81.0
engine 3 coder           89.3   5.3 / 24.0    5.7 / 30.3    6.5 / 30.0    6.6 / 43.6    6.7 / 47.6    5.6 / 22.6    6.8 / 65.0
engine 3 packer          132.7  12.9 / 50.5   12.8 / 45.2   12.4 / 48.1   13.7 / 62.8   13.2 / 68.8   13.0 / 43.6   12.2 / 73.4
======================== ====== ============= ============= ============= ============= ============= ============= =============


The base that a metal-only change keeps
---------------------------------------

Every pin of the kit's cells is on M1, and signals are routed on M2 to M7. A
spare's open output has no via, so using any spare needs new V1 vias on its
pins, and freeing its inputs means taking away the tie wiring on V1 and M2. A
metal-only change therefore keeps the cells, fill and decap in their places
(the base layers) and may change V1 and M2 to M7. Release 1.4 planned to
hold M1 as well, but the sign-off's frozen check counts a new or removed V1
via as a change of M1, even where the via lands inside the pin and the M1
mask stays the same (trial ``t1`` of release 1.5). A change's ``[frozen]``
table therefore holds ``base_layers`` and the layers that its trial shows
unchanged, never M1, and M1 is counted among the masks that a change may
renew. The mask comparison of the GDS (``make grade900-eco1-masks``) tells
whether it does.

The spare check (``make grade900-spares``) holds the final layout to this
plan: every spare of the plan present, fixed, inside its unit's region and
outside the keep-outs, gates with open outputs and inputs on their tie nets
alone, flops on the ``clk`` tree and off the chains, and every spare pin with
an access point from M2.

Release 1.5 used three spares of the CSR's groups, the first metal change on
this base (section Release 1.5, a metal-only change). Its routed layout
showed three things about the spares. The cost of its chains on the
sign-off's parasitics came within 3.3 ps of the estimate made by this
section's method, so the lumped-load estimate holds for legs of 1.3 to
5.2 um. Every one of the eleven pins used was reached by a V1 via inside
the pin, on M1 within 0.19 um of the access point that the spare check had
found with the spare alone (at that very point for one of them, within
0.06 um for eight), so the held neighbours did not block the way in. And the sign-off's frozen check
counts those V1 vias as changes of M1, so a change cannot hold M1 in its
``[frozen]`` table, although the M1 mask itself stays the same.

Release 1.5, a metal-only change
================================

Release 1.5 is the 900 MHz grade's first change of function made in the metal
and via layers alone, from spare cells on release 1.4's routed base. It
changes two things in the CSR:

- A write to a listed read-only register (``ID``, ``ACTIVE``, ``DROPPED``,
  ``WINDOW_CYCLES`` and each engine's ``BINS``, ``WINDOW_BINS``, ``LATENCY``
  and ``STATE``) still has no effect, but is answered SLVERR in place of
  OKAY. Writes to ``CTRL``, ``WIDTH``, ``HEIGHT``, ``CTU``, ``COMMIT``,
  ``ERROR`` and ``MON_CLEAR`` still return OKAY, an unlisted address still
  returns SLVERR, and reads do not change.
- ``ID``'s version field becomes 3, so the grade reads 0xAEC30304 with four
  engines. Releases 1.2 to 1.4 keep version 2.

Everything else is release 1.4's: every cell, tap, decap and filler cell in
its place with its master, the clock trees, ports, pins, outline, macros,
power grid and periods. The configuration ``aec_900_eco1`` has the same
limits as ``aec_900``.

RTL change
----------

The RTL and testbench changes are patches of the grade's copy, applied after
``grade900/``'s in the order rtl, design, tb, unit from ``grade900_eco1/``
(make ``grade900-eco1-src`` builds the copy in ``build/aec_900_eco1/src``).
In ``aec_csr.sv`` the write response takes ``writable(address)``, a list of
the seven registers that a write changes, in place of ``listed(address)``,
and ``ID_VALUE`` carries version 3. Both are plain constant decodes, so no
register is added and the clock trees, chains and hold buffers stay.

The change in gates
-------------------

Synthesis had flattened both decodes into the CSR's gates, so we looked for
the terms by function rather than by name. ``scripts/csr_terms.py``
simulates every net of the base's netlist on all 1,024 values of the write or
read word register, with every other register and port drawn at random
twice, and lists each net that is a function of the word alone with its set
of addresses. The terms below come from that list, and ``make
grade900-eco1-terms`` checks them again on the base before the change is
made.

==================== ====== ==================================================
Net of the base      Side   Value
==================== ====== ==================================================
``csr._0299_``       write  1 for 0x020 and 0x02C
``csr._0086_``       write  address bit 2 clear (QN of ``write_word_q[2]``)
``csr._0303_``       write  1 for 0x004, 0x018, 0x024 and 0x100 to 0x13C
``csr._0120_``       write  1 for 0x000 to 0x00C
``csr._0304_``       write  1 for 0x000, 0x010 and 0x014
``csr._0113_``       write  address bit 4 set
``csr._0289_``       read   1 for 0x000 (``ID``)
==================== ====== ==================================================

The next state of ``bresp_q[1]`` (SLVERR) is an ``AO21`` of the held value
and the inverse of an ``OR5`` (``csr._0958_``). The OR5 collects the hold
term, the reset and four decode terms whose union is the listed set:
``csr._0300_`` (0x008, 0x00C, 0x020, 0x02C), ``csr._0303_``, ``csr._0304_``
and ``csr._0305_`` (0x028, with the reset). The change narrows the union to
the seven writable registers. An AND2 takes 0x020 out of ``csr._0299_``, so
that ``csr._0300_`` decodes 0x008, 0x00C and 0x020 only, and an AO22 makes
0x004, 0x010 and 0x014 from ``csr._0303_`` and ``csr._0304_`` and takes
their two OR5 inputs. Read data bit 8 of ``rdata_q[8]`` comes from an
``AO21x2`` (``csr._1004_``) of the status select with ``status_q[8]`` and of
``csr._0351_``, which carries bit 8 of the other registers. An OR2 adds the
``ID`` decode to ``csr._0351_``, so bit 8 reads 1 for ``ID`` only.

========================= ========================= ========================================== ========================= ==========================
Spare                     Second choice             Inputs                                     New output net            Drives
========================= ========================= ========================================== ========================= ==========================
``spare_csr_0_AND2x2_7``  ``spare_csr_0_AND3x1_9``  A ``csr._0299_``, B ``csr._0086_``         ``eco_write_020``         ``csr._0952_`` B
``spare_csr_0_AO22x1_14`` ``spare_csr_1_AO22x1_14`` A1 ``csr._0303_``, A2 ``csr._0120_``,      ``eco_write_004_010_014`` ``csr._0958_`` B and D
                                                    B1 ``csr._0304_``, B2 ``csr._0113_``
``spare_csr_1_OR2x2_8``   ``spare_csr_1_OR3x1_10``  A ``csr._0351_``, B ``csr._0289_``         ``eco_read_id_bit8``      ``csr._1004_`` B
========================= ========================= ========================================== ========================= ==========================

A second choice that has a third input (AND3, OR3) keeps it on its tie net.
The change frees eight tie pins: A and B of the AND2 and A1 to B2 of the AO22
from ``spare_csr_0_high`` (21 pins to 15), and A and B of the OR2 from
``spare_csr_1_low`` (23 pins to 21). ``make grade900-eco1-terms`` applies
these connections to the base's netlist in memory and checks that the next
state of ``bresp_q[1]`` is SLVERR exactly when a write goes to no writable
register, on all 262,144 values of the word, the handshake registers, the
reset inputs and ``bresp_q[1]`` itself, and that the input of ``rdata_q[8]``
is 1 for ``ID`` and unchanged for every other address. The equivalence
proof of the final netlist with the patched RTL then settles it.

No logic of the base is left unread. Each net that loses a load
(``csr._0299_``, ``csr._0303_``, ``csr._0304_``, ``csr._0351_``) gains a
spare's input in its place, so every gate keeps a load and the sign-off's
structure check finds nothing new (run ``g9e-try1``, structure 7 of 7).

Cost
----

We cost the change as the section Spare cells costs a fix, for the whole
chain of spares at once (``make grade900-eco1-cost``): on release 1.4's
layout and the grade's sign-off parasitics, the spares are wired into the
timer, and each new leg, run the Manhattan distance from the spare's pin to
the nearest pin of the net that it joins, is a lumped load of M2 and M3 wire.
Setup is read at SS and hold at FF, before and after.

========================================== ======== ============ ============ ============
Path                                       Budget   Setup SS     Setup SS     Hold FF
                                           (ps)     before (ps)  after (ps)   after (ps)
========================================== ======== ============ ============ ============
``status_q[8]`` to ``rdata_q[8]``          1,111    +819.3       +819.3       +21.7
``read_word_q`` to ``rdata_q[8]``          2,222    +1,703.2     +1,668.5     +83.5
into ``bresp_q[1]``                        2,222    +1,812.2     +1,785.5     +37.5
through ``csr._0113_`` (worst leg, 3.8 um) 2,222    +1,852.1     +1,800.8     +58.6
through ``csr._0289_`` (other loads)       2,222    +1,689.3     +1,687.0     +64.5
========================================== ======== ============ ============ ============

The ``status_q[8]`` path, the one with a ``clk`` budget of 1,111 ps, enters
``csr._1004_`` on its other input and is not slowed. The chains through the
spares cost 27 to 51 ps of ``cfg_clk`` paths with over 1,660 ps in hand.
Hold at FF moves by -1.3 ps (other loads of ``csr._0289_``) to +17.6 ps
(through ``csr._0303_``), and the least hold slack on these paths stays
+21.7 ps, on the ``status_q[8]`` path that the change does not touch. The
legs are 1.3 to 5.2 um long.

Masks and held layers
---------------------

The new wiring is routed on M2 to M4. A trial on a scratch copy of release
1.4's final database (runs ``t1`` and ``t2a`` in ``runs/eco900.rst``) showed
the sign-off's frozen check counting each new or removed V1 via as a change
of M1, while the GDS comparison found the M1 mask unchanged, because every
via lands inside its pin. So the change's ``[frozen]`` table holds
``base_layers``, the clock trees, ports, pins, pin order and outline, and
the layers V4 to Pad, which the trials showed unchanged. The masks that the
change may renew are M1, V1, M2, V2, M3, V3 and M4, and M5 and above stay
release 1.4's. The mask comparison (``make grade900-eco1-masks``) holds every
layer below V1, M1 included, and V4 to V9 with the pins and labels of M2 to
M4, and lists the rest.

How it is routed
----------------

Routing in place would move neighbours: the router loads the wires of every
regular net but may move them to make way. The change is therefore routed in
a scratch session from release 1.4's final DEF (``flow/grade900_eco1.tcl``).
The session checks that each spare is unused, makes the connections, and
turns every other net into a special net whose wiring is the same shapes as
special wiring. A net that loses a pin is routed anew, a net that only gains
one keeps its wiring and the router adds a branch, and new wiring stays on
M2 to M4 with V1 vias inside the M1 pins. The changed nets' wiring is then
spliced into the base's DEF (``scripts/splice_def.py``), and the final
database is written from the spliced DEF in a fresh session
(``flow/grade900_eco1_final.tcl``). DEF carries neither dont-touch nor the
routing layers, so that session sets both again as release 1.4's database
has them, less the three spares now in use. The views, the hold report and
the next change start from that database.

The change touches 13 nets: four that gain a branch (``csr._0086_``,
``csr._0113_``, ``csr._0120_``, ``csr._0289_``), four that lose a pin and
gain one (``csr._0299_``, ``csr._0303_``, ``csr._0304_``, ``csr._0351_``),
three new nets and the two tie nets. All of them were on M2 to M4 in
release 1.4, so none has wiring above M4 to lose. Whole tie and tapped nets
count, so the estimate of nets rerouted is 13, and the configuration's goal
allows 19.

Before the plan was fixed, every connection was routed in the held session
with the first choices (run ``t2a``) and with the second choices (run
``t2b``). Both routed with no violation and no wiring fault, so no held net
needs releasing.

The routed change against its estimate
--------------------------------------

``make grade900-eco1-routed-cost`` reads the same paths on release 1.5's
layout with the parasitics of its sign-off run ``signoff-g9e-1``. Each
routed slack lies within 3.3 ps of its estimate.

=============================== ============= ============= ============= =============
Path                            Setup SS,     Setup SS,     Hold FF,      Hold FF,
                                estimate (ps) routed (ps)   estimate (ps) routed (ps)
=============================== ============= ============= ============= =============
``status_q[8]`` to              +819.3        +817.5        +21.7         +22.4
``rdata_q[8]``
``read_word_q`` to              +1,668.5      +1,667.7      +83.5         +83.5
``rdata_q[8]``
into ``bresp_q[1]``             +1,785.5      +1,786.2      +37.5         +37.5
through ``csr._0303_``          +1,789.0      +1,792.3      +87.0         +85.2
through ``csr._0113_``          +1,800.8      +1,803.6      +58.6         +58.9
through ``csr._0351_``          +1,668.5      +1,667.7      +77.7         +78.4
through ``csr._0289_``          +1,687.0      +1,687.3      +64.5         +66.6
=============================== ============= ============= ============= =============

The ``status_q[8]`` path lost 1.8 ps at SS although no cell or wire of it
changed, because new wire runs beside ``csr._0350_``, the net from
``status_q[8]``'s inverter into ``csr._1004_``, and adds 0.21 fF of coupling
to it. The three new nets
carry 0.35 to 1.06 fF and 118 to 240 ohm in the SS SPEF view, the rerouted
``csr._0351_`` 1.59 fF, and the block's worst paths and every sign-off
figure but the wire length (+27 um) are release 1.4's.


Release 1.6, a respin of the 900 MHz grade
==========================================

Release 1.6 builds the 900 MHz grade again from synthesis, in all masks, to
mend two weaknesses of release 1.4's base that no metal change can reach. It
keeps release 1.4's outline, pins and pin order, macro places, power grid,
periods, port budgets and spare plan (47 groups in the same places and of the
same kinds), and takes release 1.5's function unchanged: its copy of the RTL
and testbench is release 1.5's (``grade900/`` then ``grade900_eco1/``
patches) with a design file of its own (``grade900_respin/design.patch``,
which names ``build/aec_900_respin/src``), so ``ID`` reads 0xAEC30304 and a
write to a read-only register is answered SLVERR. The configuration
``aec_900_respin`` has the limits of ``aec_900`` and goals of its own. Its
settings (``flow/grade900_respin.tcl``) and stages
(``flow/grade900_respin_cts.tcl``, ``flow/clock_balance.tcl``,
``flow/grade900_respin_eco.tcl``) take effect in its build folder only
(``grade900_respin/respin.mk``).

The two causes
--------------

1. The ``clk`` tree met the project's 55 ps of skew at SS only at the chosen
   placement seed. With the grade's stages the respin's netlist gave 79.9,
   69.9 and 48.4 ps at seeds 1, 2 and 3. On the seed 1 layout a whole engine
   branch (2,394 registers) came 40 ps after the other three, each branch
   even within itself across the strip: the gate leads had hung the clock
   pins of the engine's unpack copy gates on the engine gate's own output,
   up to 160 um away, and the tree builder, which balances the gated branches
   against each other only coarsely, had run before them. The earliest
   registers were ungated ones near the trunk's end.
2. The routed ECO referred port hold to another register than the sign-off
   does, because the constraints pick one reference register for all the
   corners of a session and the flow's session held two. Release 1.4 kept
   12 ps of hold in hand for it, which cost 380 to 403 hold buffers.

The fixes
---------

1. A balance of the tree's branches after the gate leads and the port
   registers' moves, before the macro taps and the match of ``cfg_clk``
   (section Clocking; ``flow/clock_balance.tcl``). At seed 2 it put 21 BUFx2
   cells in front of clock gates and 46 in front of leaves (45 leaves in
   groups), and took the skew on the placement's wires from 72.6 to 45.0 ps.
2. A routed ECO in one session per corner with a 3 ps margin, and no hold
   padding on the global routes (section Clocking).

The trials that led to these, and those that failed (a second balance on the
routed wires, larger leaf clusters, tap buffers for the led gates, moving
early branches to later tree nets), are in ``runs/respin.rst``.

Clock tree at three seeds
-------------------------

The same flow at placement seeds 1, 2 and 3, each to its final layout
(``make grade900-respin-trial-clock``), timed at SS over the balanced
registers by ``scripts/clock_report.tcl``; seed 2 is the release's own
layout, and its line on the sign-off's parasitics is the same. The clock
network's power is the sign-off's figure on each layout
(``scripts/power_breakdown.py``).

======================== ============ ============ ============ ==============
Figure                   Seed 1       Seed 2       Seed 3       Release 1.5
======================== ============ ============ ============ ==============
clk skew at SS (ps)      38.8         44.4         46.8         44.7
clk insertion at SS (ps) 341.3 to     344.5 to     338.8 to     318.9 to
                         380.1        388.9        385.6        363.6
Delay cells of the       31 / 59      21 / 46      18 / 47      none
balance (gates / leaves)
Clock network power (mW) 4.137        4.054        4.048        4.102
Hold buffers             1,734        1,541        1,476        1,942
Setup at SS (ps)         +65.9        +44.9        +62.0        +80.7
Standard cells' power    11.397       11.273       11.247       11.376
(mW)
======================== ============ ============ ============ ==============

The grade's stages gave 79.9, 69.9 and 48.4 ps at the same seeds. The
insertion delay grows by about 25 ps, the price of delaying the early
branches to the latest; the limit is 500 ps. ``cfg_clk``'s registers arrive
369.2 to 396.2 ps at SS, matched to ``clk`` at the CSR, and the macros lead
the registers by 24.0 to 58.1 ps at FF (at least 20 ps).

The ECO's hold margin
---------------------

The routed ECO's FF session read its layout at most 1.6 ps better than the
sign-off on the 20 worst port ends, and 0.5 ps better on the worst end of
all, because the SS and TT sessions and the fill come after it. On the final
layout the flow's own extraction and the sign-off's give the same slacks on
those ends (``runs/respin.rst``, section Port hold). The margin is that
difference rounded up, 2 ps, and 1 ps for the spread between layouts: 3 ps.
The sign-off reads +2.5 ps at FF, +3.2 ps at SS and +3.8 ps at TT on the
release's layout.

Power
-----

The standard cells' power on the workload at TT, by kind, from the
sign-off's own table of each instance (``make grade900-respin-power``):

======================= ============== ==============
mW                      Release 1.5    Release 1.6
======================= ============== ==============
flops                   4.706          4.686
clock network           4.102          4.054
logic                   2.333          2.322
hold buffers            0.147          0.124
spares and tie cells    0.088          0.088
standard cells          11.376         11.273
of which leakage        0.085          0.085
======================= ============== ==============

The flops take 41% of the standard cells' power and the clock network 36%;
both follow the registers' clock pins, which the respin keeps. The balance's
delay cells cost about 0.1 mW, and the tree around them holds 1,474 cells
against release 1.5's 1,619, so the clock network, 1,541 cells with the
delay cells, ends 0.05 mW lower. The 401 fewer
hold buffers save 0.02 mW. Leakage is 1.632 mW in all, of which the twelve
macros take 1.547 mW, so a change of threshold voltage in the standard cells
could save under 0.08 mW; the flops' sizes share one clock pin load, so
sizing them down saves nothing on the clock network. Neither is part of the
respin.
