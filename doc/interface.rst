===========================================
Hilltop-AEC interface
===========================================

Hilltop-AEC has two data links and one control port. Syntax arrives on a
256-bit valid/ready link from the quantization partition, and the coded
bitstream leaves on a 128-bit valid/ready link to the stream DMA. Both links
run on the core clock ``clk``. An AXI4-Lite target on the configuration clock
``cfg_clk`` sets the patch geometry and the enable and reads the status and
the monitors. Everything that a testbench can see at these ports is given
here. What the bits of a syntax element mean, how they become bins and how the
bins are coded are given in the specification (``plan.rst``), sections Syntax
elements, Binarization, Neighbor state, Context modelling, The arithmetic
coder, Latency and Throughput. The clock periods and their relation are in its
section Clocks and resets.

In this document a cycle is a cycle of the clock of the port in question, and
``NUM_ENGINES`` is the number of coding engines built (3 or 4, read from the
``ID`` register).

Ports
=====

Syntax link, north edge:

================== ===== ===== ======= ============================================
Port               Dir   Width Clock   Function
================== ===== ===== ======= ============================================
syn_valid          in    1     clk     A beat is offered
syn_ready          out   1     clk     The block takes a beat offered in this cycle
syn_data           in    256   clk     Eight 32-bit syntax element slots
syn_patch          in    8     clk     Patch tag
syn_first          in    1     clk     First beat of a patch
syn_last           in    1     clk     Last beat of a patch (may also be the
                                       first)
syn_room           out   4     clk     Bit e: engine e takes a beat offered in
                                       this cycle without waiting (0 for engines
                                       that are not built)
syn_next           out   2     clk     Engine that the next first beat is bound to
                                       (section Flow control)
================== ===== ===== ======= ============================================

Bitstream link, south edge:

================== ===== ===== ======= ============================================
Port               Dir   Width Clock   Function
================== ===== ===== ======= ============================================
bs_valid           out   1     clk     A word is offered
bs_ready           in    1     clk     The DMA takes a word offered in this cycle
bs_data            out   128   clk     Bitstream bytes, byte 0 in bits 7:0
bs_patch           out   8     clk     Patch tag of the word
bs_last            out   1     clk     Last word of a patch
bs_bytes           out   5     clk     Valid bytes in the word, 1 to 16
================== ===== ===== ======= ============================================

AXI4-Lite target, west edge (no PROT signals):

================== ===== ===== ======= ============================================
Port               Dir   Width Clock   Function
================== ===== ===== ======= ============================================
axi_awvalid        in    1     cfg_clk Write address valid
axi_awready        out   1     cfg_clk Write address taken
axi_awaddr         in    12    cfg_clk Write byte address
axi_wvalid         in    1     cfg_clk Write data valid
axi_wready         out   1     cfg_clk Write data taken
axi_wdata          in    32    cfg_clk Write data
axi_wstrb          in    4     cfg_clk Byte enables of the write data
axi_bvalid         out   1     cfg_clk Write response valid
axi_bready         in    1     cfg_clk Write response taken
axi_bresp          out   2     cfg_clk OKAY or SLVERR
axi_arvalid        in    1     cfg_clk Read address valid
axi_arready        out   1     cfg_clk Read address taken
axi_araddr         in    12    cfg_clk Read byte address
axi_rvalid         out   1     cfg_clk Read data valid
axi_rready         in    1     cfg_clk Read data taken
axi_rdata          out   32    cfg_clk Read data
axi_rresp          out   2     cfg_clk OKAY or SLVERR
================== ===== ===== ======= ============================================

Clocks, resets and test, west edge:

================== ===== ===== ======= ============================================
Port               Dir   Width Clock   Function
================== ===== ===== ======= ============================================
clk                in    1     \-      Core clock
cfg_clk            in    1     \-      Configuration clock, divided from the
                                       source of ``clk``
rst_n              in    1     clk     Reset of the ``clk`` domain, active low
cfg_rst_n          in    1     cfg_clk Reset of the ``cfg_clk`` domain, active
                                       low
scan_en            in    1     \-      Scan shift enable, 0 in functional mode
test_mode          in    1     \-      Test mode, 0 in functional mode
scan_in            in    16    both    Scan chain inputs
scan_out           out   16    both    Scan chain outputs
================== ===== ===== ======= ============================================

Fifteen scan chains are clocked by ``clk`` and one by ``cfg_clk``. In test mode
(``test_mode`` = 1) both internal resets come straight from their ports, so
scan can control them.

Syntax link
===========

A patch is a rectangle of the picture that is coded into one bitstream. The
neighbor sends it as a sequence of beats with one 8-bit tag, the first beat
marked by ``syn_first`` and the last by ``syn_last``. A beat is accepted in a
cycle in which ``syn_valid`` and ``syn_ready`` are both 1, and the link takes at
most one beat per cycle. A patch is open from the acceptance of its first beat
to the acceptance of its last beat. At most ``NUM_ENGINES`` patches may be
open at once (the open-patch rule), and the neighbor interleaves their beats
as it likes.

Binding
-------

A first beat binds its patch to the next free engine in round-robin order
after the engine bound last (engine 0 first after ``rst_n``). An engine is
bound from the acceptance of its patch's first beat to the acceptance of that
patch's last beat, so binding depends only on the order of first and last
beats at the port. Once the last beat is accepted, the engine is free and a
new patch can queue behind the old one with no gap. ``syn_next`` gives the
engine that the next first beat is bound to, in the cycles given in section
Flow control. Two first beats never compete for
one engine, because the link takes one beat per cycle. They bind in the order
in which they are accepted. A first beat that finds every engine bound is
dropped and flagged as ``NO_ENGINE`` (section Patches with no engine).

When a first beat is bound, the intake samples the enable (``CTRL``) and the
active geometry (``ACTIVE``), and both travel with the patch. A later change of
either has no effect on a patch already bound. If the enable is 0, the patch
is dropped: this beat and every later beat with its tag up to its last beat
are taken and discarded, the error bit ``DISABLED`` is set and each beat is
counted in ``DROPPED``. The dropped patch binds no engine. Its tag is held in
a discard slot, if one is free, until its last beat (section Discard slots).

Beats after the first are steered to the engine bound to their tag. A beat
that is not a first beat, whose tag is bound to no engine and held in no
discard slot, is dropped, counted in ``DROPPED`` and flagged as ``UNBOUND``.
It never blocks the link.
The remaining beats of a patch opened before a core reset are dropped this
way.

Busy tags
---------

A tag is busy from the acceptance of its first beat until its ``bs_last`` word
has been transferred on the bitstream link. It is free for a first beat
accepted from the cycle after that transfer. The busy test is made when the
beat is decided, so a first beat that waits in the skid register until then is
bound. The tag of a patch dropped for ``DISABLED`` or ``NO_ENGINE`` has no
``bs_last`` word. It is busy while it holds a discard slot, that is until its
last beat is accepted, and not at all if it found no free slot. ``rst_n``
frees every tag. The neighbor must not reuse a busy tag. A first beat with a
busy tag is dropped, counted in ``DROPPED`` and flagged as ``TAG_REUSE``,
whether an engine is free or not, and whatever the enable. The dropped beat
changes no binding or slot (its ``syn_last`` does not end the patch that holds
the tag). Later beats with that tag are then handled by the rules above, so
the patch that holds the tag keeps them while it is open.

A dropped beat is not unpacked, so its slots set neither ``BAD_KIND`` nor
``OUTSIDE``.

Patches with no engine
----------------------

A first beat that is not a busy tag, arrives with the enable at 1 and finds
every engine bound is decided in its first cycle in the head like any other
drop. It is accepted (it does not hold ``syn_ready`` low), dropped, counted in
``DROPPED`` and flagged as ``NO_ENGINE``. The rest of its patch is handled as
for a patch dropped for ``DISABLED``: if the first beat is not also the last,
its tag takes a discard slot, and the later beats are dropped and counted
with no flag.

Beats are decided one per cycle in the order in which they are accepted, and
a last beat frees its engine when it is decided. So a last beat of another
patch accepted before the first beat frees its engine in time, and the first
beat binds to it. A last beat accepted after the first beat comes too late,
and the first beat is dropped.

A neighbor that keeps the open-patch rule never sees this drop. When it
offers a first beat, at most ``NUM_ENGINES`` - 1 other patches are open, and
every beat accepted before it, last beats included, has been decided by the
time it is. At most ``NUM_ENGINES`` - 1 engines are then bound. A first beat
finds no free engine only when more than ``NUM_ENGINES`` patches are open.

Discard slots
-------------

The intake holds ``NUM_ENGINES`` discard slots, shared by the patches dropped
for ``DISABLED`` and for ``NO_ENGINE``. A dropped first beat that is not also
a last beat writes its tag into a free slot. A later beat whose tag is in a
slot is dropped and counted in ``DROPPED`` with no flag, and the patch's last
beat frees the slot. A single-beat patch takes no slot.

When every slot is taken, the first beat is still dropped and flagged as
``DISABLED`` or ``NO_ENGINE``, but its tag is held nowhere. Its later beats
then find neither a bound engine nor a slot and are dropped as ``UNBOUND``.
For example, with four engines bound by patches 1 to 4 and slots taken by
patches 10 to 13, a first beat of patch 14 sets ``NO_ENGINE`` and each later
beat of patch 14 sets ``UNBOUND``.

Two ways were weighed for the rest of a patch with no engine: (a) hold its
tag in a discard slot, as for a disabled patch, or (b) hold nothing, so that
its later beats fall through to ``UNBOUND``. Choice (a) adds no flop and a
few gates, because the slot write condition takes
``drop_disabled | drop_no_engine`` where it took ``drop_disabled``. Choice (b)
adds neither. We took (a) so that ``UNBOUND`` keeps its own cause, a beat of a
patch that the block never saw open, such as one opened before a core reset.

Flow control
------------

A beat waits in the skid register while the queue of its engine is full, and
every beat behind it waits too. To avoid this, ``syn_room[e]`` is 1 when engine
e takes a beat offered in this cycle without waiting, counting the beats
already accepted for it. A neighbor that offers a beat only when the room bit
of its engine is 1 (the bit of ``syn_next`` for a first beat) never sees the
link block, and every engine can be fed at full rate. A neighbor may ignore
``syn_room``. Its beats are then only delayed.

``syn_ready`` comes from a flop and does not depend on ``syn_valid``, so a
beat may be withdrawn or changed while ``syn_ready`` is 0. ``syn_room`` and
``syn_next`` are registered and count a beat when it enters the head
register. So ``syn_next`` is exact in every cycle in which ``syn_ready`` is 1,
but for the cycle in which a first beat with a busy tag is dropped while the
enable is 1 and an engine is free (below).
While ``syn_ready`` is 0 it may leave out the beat that waits in the skid
register. While no engine is free, ``syn_next`` still names an engine,
the one after the engine bound last in round-robin order, although it is
bound.

A first beat with a busy tag is looked ahead as if its tag were free. So if
the enable is 1 and an engine is free, in the cycle in which it is dropped
``syn_next`` and ``syn_room`` show the binding table as if it had bound, and
from the next cycle on the table as it is. If the enable is 0, both show the
table as it is in that cycle too. If the enable is 1 and every engine is
bound, the beat is looked ahead as one that will find no free engine (next
paragraph).

A first beat that will find no free engine is looked ahead as a beat that
waits. In the cycle after it enters the head register, which is the cycle in
which it is dropped, ``syn_room`` is 0 for every engine and ``syn_next``
names the engine after the one bound last, as above. From the next cycle on
both show the binding table as it is, which the drop has not changed. A beat
offered in the cycle of the drop is still accepted when ``syn_ready`` is 1.

In releases 1.0 and 1.1 such a first beat was not dropped. It waited in the
head register until a last beat freed an engine, but every last beat behind
it waited too, so the link stayed blocked until a core reset and ``ERROR``
did not show why.

What happens to a beat
----------------------

A beat is decided in its first cycle in the head register, by the first
row of the table that matches it.

=========== ============================== ================================= ===========
Beat        Condition                      Result                            Flag
=========== ============================== ================================= ===========
first       tag busy                       dropped                           TAG_REUSE
first       enable 0                       dropped, and the tag takes a      DISABLED
                                           discard slot unless the beat is
                                           also the last
first       enable 1, engine free          bound to the next free engine     none
first       enable 1, no engine free       dropped, and the tag takes a      NO_ENGINE
                                           discard slot unless the beat is
                                           also the last
not first   tag bound to an engine         steered to that engine            none
not first   tag in a discard slot          dropped, and a last beat frees    none
                                           the slot
not first   otherwise                      dropped                           UNBOUND
=========== ============================== ================================= ===========

Every dropped beat is accepted (it does not hold ``syn_ready`` low) and adds 1
to ``DROPPED``. A beat is never held in the head register for want of an
engine. It waits only for a queue credit of the engine that it is steered to.

Example
-------

The timeline below starts after ``rst_n`` with all engines free and every
engine's room bit at 1. Patches 7 and 9 open in cycles 0 and 1 and bind to
engines 0 and 1. Patch 9 ends in cycle 3. Patch 12 is a single beat, so it is
bound and freed in cycle 4, and it goes to engine 2, the next free engine after
engine 1.

.. code-block:: text

   cycle        0    1    2    3    4    5
   syn_valid    1    1    1    1    1    0
   syn_ready    1    1    1    1    1    1
   syn_patch    7    9    7    9   12    -
   syn_first    1    1    0    0    1    -
   syn_last     0    0    0    1    1    -
   syn_next     0    1    2    2    2    3
   bound to     0    1    0    1    2    -

A second example shows a patch with no engine, with four engines and the
beats listed in the order of acceptance. After ``rst_n``, patches 1 to 4 bind
every engine. Patch 5 is then dropped whole, and the last beat of patch 2
frees engine 1 for patch 6. At the end ``ERROR`` reads 0x20 and ``DROPPED``
reads 3.

=========== ====== ====== ============================================
Beat        Tag    Engine Result
=========== ====== ====== ============================================
first       1 to 4 0 to 3 bound, one engine each
first       5      \-     dropped, ``NO_ENGINE``, tag 5 takes a slot
not first   5      \-     dropped, no flag
last        5      \-     dropped, no flag, the slot is freed
last        2      1      steered to engine 1, which is then free
first       6      1      bound
=========== ====== ====== ============================================

Bitstream link
==============

A word is transferred in a cycle in which ``bs_valid`` and ``bs_ready`` are
both 1. Each patch gives its own whole number of bytes. The engine packs them
into 128-bit words, byte 0 of the patch in bits 7:0 of its first word. Every
word of a patch holds 16 bytes except the last, which has ``bs_last`` = 1 and
``bs_bytes`` = the bytes in it (1 to 16). A patch of one word has ``bs_last``
= 1 on that word.

Words of one patch leave in order. Words of different patches may
interleave. The merge takes words from the engines in round-robin order over
the engines that have a word ready, so which of two patches sends a word first
is free, while the order within a patch is fixed. A testbench must sort words
by ``bs_patch`` and compare each patch's bytes with the model.

.. code-block:: text

   cycle        0    1    2    3    4    5
   bs_valid     1    1    1    1    1    0
   bs_ready     1    0    1    1    1    -
   bs_patch     7    9    9   12    7    -
   bs_last      0    0    0    1    1    -
   bs_bytes    16   16   16    3    9    -

Here the first word of patch 9 is offered in cycle 1 and taken in cycle 2.
Patch 12 ends with 3 bytes, patch 7 with 9.

Once ``bs_valid`` is 1 it stays 1, and ``bs_data``, ``bs_patch``, ``bs_last``
and ``bs_bytes`` hold, until the word is taken, unless the core domain enters
reset. The bytes of a last word beyond ``bs_bytes`` are 0.

AXI4-Lite target
================

Each channel holds one request. A write's address and data may arrive in
either order, and its response follows both. A new write address or data is
taken only after the previous write's response has been taken, and a new read
address only after the previous read's data has been taken, so a read address
can be taken while a write response is owed, and the reverse. The target
carries out one held access at a time, and the next only after the response of
the last has been taken, so ``axi_bvalid`` and ``axi_rvalid`` are never 1
together. A write whose address and data are both held goes before a held
read. So when a write address, write data and a read address are offered in
one cycle, all three are taken, and the read returns the written value. A read
whose address is taken while a write still lacks its address or its data goes
first.

A read of a listed register returns OKAY, and a write to a register of type
RW, WO or W1C returns OKAY. A write to a listed read-only register (``ID``,
``ACTIVE``, ``DROPPED``, ``WINDOW_CYCLES`` and every engine's ``BINS``,
``WINDOW_BINS``, ``LATENCY`` and ``STATE``) has no effect and returns SLVERR
in the 900 MHz grade from release 1.5 on, so that software sees a write to a
wrong register at once. In releases 1.0 to 1.4 such a write returns OKAY.
Any access to an address that is not listed returns SLVERR, and a read of it
returns 0. Address bits 1:0 are ignored. An access
whose address was accepted before ``cfg_rst_n`` asserts gets no response. A
write to ``CTRL`` or ``COMMIT`` applies to every first beat accepted after its
write response. A first beat accepted before that response takes the old or
the new value, whole. Which one is free.

Registers
=========

All registers are 32 bits wide at 4-byte aligned addresses. Writes use
``axi_wstrb``. Reserved bits read 0. Types: RO read only, RW read and write,
WO write only, W1C write 1 to clear.

====== ============== ==== =========== =============================================
Offset Name           Type Reset       Fields
====== ============== ==== =========== =============================================
0x000  ID             RO   0xAEC303nn  [31:16] 0xAEC3, [15:8] version (3 in
                                       release 1.5), [7:0] ``NUM_ENGINES`` (nn)
0x004  CTRL           RW   0x00000000  [0] enable
0x008  WIDTH          RW   0x00000800  [11:0] staged patch width in 4-pixel
                                       units, 1 to 2048
0x00C  HEIGHT         RW   0x00000400  [10:0] staged patch height in 4-pixel
                                       units, 1 to 1024
0x010  CTU            RW   0x00000001  [0] staged CTU size, 0 = 64 pixels,
                                       1 = 128 pixels
0x014  COMMIT         WO   \-          writing 1 to [0] copies WIDTH, HEIGHT and
                                       CTU to the active geometry in one cycle;
                                       reads 0
0x018  ACTIVE         RO   0x01400800  [11:0] width, [22:12] height, [24] CTU
0x020  ERROR          W1C  0x00000000  error bits (see Errors)
0x024  DROPPED        RO   0x00000000  beats dropped since reset or monitor clear
0x028  MON_CLEAR      WO   \-          writing 1 to [0] clears ``DROPPED``,
                                       ``WINDOW_CYCLES``, ``BINS``,
                                       ``WINDOW_BINS`` and ``LATENCY``; reads 0
0x02C  WINDOW_CYCLES  RO   0x00000000  cycles of the throughput window
0x100  BINS           RO   0x00000000  engine e: bins coded
0x104  WINDOW_BINS    RO   0x00000000  engine e: bins coded in the window
0x108  LATENCY        RO   0x00000000  engine e: [7:0] last, [15:8] max
0x10C  STATE          RO   0x00000200  engine e: [7:0] bound tag (0 when not bound), [8] bound,
                                       [9] idle: no beat, element or bin in the
                                       engine (words may wait in its output
                                       FIFO)
====== ============== ==== =========== =============================================

With four engines ``ID`` reads 0xAEC30304 in release 1.5. Releases 1.2 to
1.4 have version 2 and read 0xAEC30204, releases 1.0 and 1.1 have version 1
and read 0xAEC30104. The version tells software which write responses to
expect (see AXI4-Lite target). The four engine registers repeat at ``0x100 + 0x10*e``
for ``e`` = 0 to ``NUM_ENGINES`` - 1. ``WINDOW_CYCLES`` and ``WINDOW_BINS``
are defined in the specification, section Throughput, and ``LATENCY`` in its
section Latency. The reset value of ``ACTIVE`` is the reset geometry (width 2048, height 1024, CTU
128 pixels).

The geometry is staged. ``WIDTH``, ``HEIGHT`` and ``CTU`` have no effect until
a write of 1 to ``COMMIT`` copies all three to ``ACTIVE`` together. A width or
height of 0 is taken as 1, a width above 2048 as 2048 and a height above 1024
as 1024. ``WIDTH`` and ``HEIGHT`` store the clamped value. Because a patch
takes the active geometry at binding, a patch that starts between two
configuration writes takes either the old or the new geometry, never a mix.

Counters, the latency monitors and the error bits are kept in the ``clk``
domain, in the unit that sees the event, and the CSR reads them through one
register stage, so a one-cycle ``clk`` event is never missed. ``BINS`` counts
every coded bin (regular, bypass and terminate, the closing terminate bin of a
patch included). The 32-bit counters wrap. Latency is measured with 8-bit
cycle stamps, so a latency of 256 cycles or more reads modulo 256. ``MON_CLEAR`` leaves the error bits alone. A write to
``ERROR`` or ``MON_CLEAR`` while the core is in reset completes and has no
effect.

Errors
======

Error bits are sticky. Each is set in the ``clk`` domain in the cycle of its
event and cleared by writing 1 to it in ``ERROR`` (W1C), bits 0 to 5 alike.
An event in the same cycle as the clear sets the bit, because the next state
is ``(error & ~clear) | event``.

========== === ================================================================
Bit        #   Event
========== === ================================================================
UNBOUND    0   A beat that is not a first beat, with no bound tag and no discard
               slot, was dropped
BAD_KIND   1   An element slot held kind 9 to 15
OUTSIDE    2   An element lay outside the patch geometry
TAG_REUSE  3   A first beat used a busy tag and was dropped
DISABLED   4   A patch was dropped because the enable was 0 at its first beat
NO_ENGINE  5   A first beat found every engine bound and its patch was dropped
========== === ================================================================

``NO_ENGINE`` is new in release 1.2. The first beat that sets it is counted in
``DROPPED`` like every dropped beat. Its later beats are counted too, and set
no flag while its tag holds a discard slot, or ``UNBOUND`` when every slot was
taken (section Discard slots). The bit is cleared by a write of 0x20 to
``ERROR``. A drop in the same cycle as that clear reaches ``clk`` leaves the
bit set, and a drop in the same cycle as ``MON_CLEAR`` restarts ``DROPPED`` at
1, as for every drop.

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is synchronized in its own domain, and both clocks run while either
reset is asserted. From one cycle before a domain's internal reset asserts
until that reset is released, the domain's handshake outputs are held at 0:

=============== ==============================================================
Domain          Outputs held at 0
=============== ==============================================================
clk             ``syn_ready``, ``syn_room``, ``bs_valid``
cfg_clk         ``axi_awready``, ``axi_wready``, ``axi_arready``,
                ``axi_bvalid``, ``axi_rvalid``
=============== ==============================================================

In cycles of the domain's own clock: if the port is first sampled low at
rising edge ``k``, the handshake outputs are 0 after edge ``k+1`` and the
internal reset acts at edge ``k+3``. If the port is first sampled high again at
edge ``j``, the internal reset is released after edge ``j+2``. The edge
``j+3`` is the first at which the logic leaves its reset state, and a transfer
offered in the cycle after edge ``j+2`` completes normally. So no transfer
completes on the edge at which the logic behind it enters reset, and none
while it is in reset.

.. code-block:: text

   after edge       k-1    k      k+1    k+2    k+3    ...    j      j+1    j+2    j+3
   port sampled     1      0      0      0      0             1      1      1      1
   handshakes       on     on     0      0      0             0      0      on     on
   internal reset   0      0      0      1      1             1      1      0      0
   logic            run    run    run    run    reset         reset  reset  reset  run

A beat offered in the cycle after edge ``j+2`` is accepted at edge ``j+3``,
and so is an AXI address or data offered then after ``cfg_rst_n``.

Core reset alone
----------------

``rst_n`` alone clears the intake's binding table and discard slots, every
engine, the merge, the error status (``NO_ENGINE`` included), ``DROPPED`` and
the monitors. Beats and bins in flight are lost. ``syn_ready`` is 0 from the
warning cycle until the internal reset ends, so no beat is accepted meanwhile.
A beat still in the head or skid register when the internal reset acts is
lost, and whatever it counted or flagged before is cleared with the rest. The stream DMA sees the words of patches in flight stop without
``bs_last``, and it must discard those patches. The syntax neighbor sees
``syn_ready`` low. After the reset, the remaining beats of a patch opened
before it are not first beats and have no bound tag and no discard slot, so
they are dropped and flagged as ``UNBOUND`` and never block the link. A beat
accepted in the first cycle after the reset ends is decided against an empty
table, so a first beat binds to engine 0, and ``NO_ENGINE`` cannot occur
before ``NUM_ENGINES`` patches are open again. While the core is in reset
the CSR answers reads of the core-domain status registers (``ERROR``,
``DROPPED``, ``WINDOW_CYCLES`` and the engine registers) with their reset
values, and configuration writes complete. The CSR samples the status on
``clk`` while a read is held, so a read whose address is taken before the
internal reset acts may return the value from before it.

Configuration reset alone
-------------------------

``cfg_rst_n`` alone resets the configuration registers (``CTRL``, the staged
geometry and ``ACTIVE``). Patches already bound keep the enable and geometry
that they took at binding and finish normally, and other open patches go on.
Because the enable resets to 0, every patch whose first beat is bound after
the reset is dropped whole and flagged as ``DISABLED``, until software
enables the block again. This holds in the first cycle after the reset ends
as well: a first beat accepted then is dropped for ``DISABLED``, before any
test for a free engine, so it cannot set ``NO_ENGINE``. The enable and
``ACTIVE`` take their reset values at ``cfg_clk`` edge ``k+3``, and the
intake's copy follows one ``clk`` cycle later. A first beat accepted up to the
``clk`` edge after edge ``k+3`` is still bound with the enable and geometry
from before the reset. Status and monitors are kept in the core domain and
are not affected. The error bits, bit 5
included, and ``DROPPED`` keep their values, and the CSR's clear strobes reset
to 0. While the configuration domain is in reset, the AXI4-Lite handshake
outputs are 0, so no access is taken. An access in the first cycle after the
reset ends is taken, and a read of ``ID`` returns its value (0xAEC30304 in
release 1.5), which is a constant. A write to a read-only register in that
cycle returns SLVERR in release 1.5.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows. "Free" means that either order can occur and a testbench must accept
both.

=============================================== ==============================================
Requests                                        Outcome
=============================================== ==============================================
Read and write of one context word in one       Never at the macro. The read takes the newest
cycle                                           value, so the bin sees the word as written.
Reads and writes of the line buffer's single    Every element sees the state written by all
port                                            earlier elements of its patch. The order of
                                                the port's accesses is not visible.
Two first beats for one free engine             Cannot occur in one cycle. They bind in port
                                                order. A first beat with no free engine
                                                is dropped as ``NO_ENGINE``.
First beat with no free engine and a last beat  Decided in port order. A last beat accepted
of another patch                                before the first beat frees its engine, and
                                                the first beat binds to it. A last beat
                                                accepted after it is too late, and the
                                                first beat is dropped.
First beat with no free engine and every        Dropped, flagged as ``NO_ENGINE``. Its later
discard slot taken                              beats are dropped as ``UNBOUND``.
Words of several engines ready for the merge    Round robin over the engines with a word
                                                ready. Between patches the order is free,
                                                within a patch it is fixed.
AXI4-Lite write and read offered in one cycle   All three channels are taken. The write is
                                                carried out first, so the read returns the
                                                written value.
CSR read of core status while ``rst_n`` holds   Reset values, for a read whose address is
the core in reset                               taken once the internal reset acts (section
                                                Core reset alone).
CSR access while ``cfg_rst_n`` holds the        Not taken (handshakes 0).
configuration domain in reset
``COMMIT`` in the same cycle as a binding       The patch takes the old or the new geometry,
                                                whole. Which one is free.
W1C clear of an error bit in the same cycle as  The event wins: the bit stays set. This
its event                                       holds for ``NO_ENGINE`` as for bits 0 to 4.
``MON_CLEAR`` in the same cycle as a coded bin  The bin is counted after the clear.
``MON_CLEAR`` in the same cycle as a dropped    The drop is counted after the clear, so
beat                                            ``DROPPED`` restarts at 1.
Beat in the head or skid register when          Lost. Its count and flag, if any, are
``rst_n`` resets the core                       cleared with ``DROPPED`` and ``ERROR``.
``cfg_rst_n`` alone while error bits are set    Kept, ``NO_ENGINE`` included.
Beat or AXI access in the first cycle after a   Accepted. After ``rst_n`` the table and the
reset ends                                      slots are empty and a first beat binds to
                                                engine 0. After ``cfg_rst_n`` the enable is
                                                0 and a first beat is dropped as
                                                ``DISABLED``.
First beat with a busy tag                      Dropped, flagged as ``TAG_REUSE``.
=============================================== ==============================================
