=============================
Power grid and IR drop
=============================

The grid of ``flow/pdn.tcl`` has M1 rails with M2 beside them, M5 and M6
straps over the rows, M7 straps that join M6 to M8, and a mesh of M8
(horizontal) and M9 (vertical) on top. The supply pins are the M9 straps.
Signals stay on M1 to M7. The memory macros take their M4 supply pins up by
M5 straps at 1.08 um.

Budget
======

The limit is 3% of the supply on each rail, 21 mV at the typical corner's
0.7 V, measured from the M9 pins. Sign-off's power on the workload run is
89.2 mW at TT, so each rail carries 127 mA. The twelve macros take 68.7 mW of
it: their Liberty views' own power, plus the specification's 3 mW for each
fakeregfile_64x64 and 1 mW for each fakeram7_256x32. The standard cells take
20.5 mW (clock tree 6.2 mW, leakage 1.6 mW).

Feed points
===========

Fed over the whole length of every M9 strap, as the block pins alone give it,
the first grid dropped 1.33% on VDD. That says little, because the chip does
not reach every point of M9. We take the chip's bumps on a 50 um pitch for
each rail, VDD and VSS interleaved 25 um apart along a row, in two rows 50 um
apart (y = 14.7 and 64.7 um) whose order alternates. That gives twelve bumps a
rail on the 318 x 79 um die, 10.6 mA each. A bump lands on a pad about 16 um
wide, which joins the M9 straps of its rail under it. ``scripts/ir_sources.py``
writes these points into ``[power] sources`` of ``signoff/aec.toml`` from the
final DEF.

Derivation
==========

With one point a bump on the first grid (M8 and M9 straps 1.6 um wide, M9 at
21.6 um for each rail), VDD dropped 4.45% (31.2 mV) and VSS 3.88%. The
voltages at the cells, sorted by distance from the nearest feed, show where:

====================== ======= ================ ===============
Distance to a feed     Cells   Mean drop (mV)   Worst (mV)
====================== ======= ================ ===============
0 to 3 um              4,782   16.2             22.6
10 to 20 um            139,199 17.5             26.6
30 to 40 um            21,596  21.5             25.8
====================== ======= ================ ===============

Cells right beside a feed had already lost 16 mV, and the farthest only 5 to
8 mV more. Most of the drop was the crowding of 10.6 mA into one point of one
1.6 um M9 strap, not the spread across the mesh. The worst spots were the
context banks, for example 31.2 mV at engine 3's bank 1.

Sign-off's M9 has 0.4 ohm a square, so a strap of width w at a pitch p per
rail spreads current like a sheet of 0.4 p / w ohm a square. The first M9
(1.6 um at 21.6 um) gave 5.4 ohm a square and put one strap of a rail under a
16 um pad. We took M8 and M9 to the layers' widest straps (2.0 um, the LEF's
MAXWIDTH) at 10.8 um a rail, with VDD and VSS evenly 5.4 um apart:

========== ================== ================== =================
Layer      First grid         Now                Sheet a rail
========== ================== ================== =================
M8         1.6 um at 10.8 um  2.0 um at 10.8 um  2.7 to 2.16 ohm
M9         1.6 um at 21.6 um  2.0 um at 10.8 um  5.4 to 2.16 ohm
========== ================== ================== =================

Two straps of each rail now lie under most pads, so each bump feeds eight
points over 16 um of strap instead of one, and M9 spreads 2.5 times better.
M5, M6 and M7 are unchanged: the drop beside a feed showed no sign of the
lower layers, and the macros' own M5 straps already run at 1.08 um.

Result
======

``signoff run --only slack,electrical,power,ir`` on the rebuilt layout:

=========== ============= ============= ============
Rail        First grid    Now           Limit
=========== ============= ============= ============
VDD         4.45%         1.95%         3%
VSS         3.88%         1.78%         3%
=========== ============= ============= ============

::

    drop/VDD   VDD at the 68 points of power.sources, worst 13.6 mV at
               engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram (53.536, 16.08)
    Average IR drop  : 3.80e-03 V

The worst spots are still the context banks, at 13.6 and 13.4 mV. The cells'
mean drop is 3.7 mV. Setup (+109.7 ps) and hold (+4.4 ps) still pass on the
new layout, and routing stayed clean, since M8 and M9 carry no signal.

The first grid was measured with one point a bump and the new one with
points over the pad, so the table mixes two changes. The pad is the realistic
feed; the figure for the first grid with pad feeds was not run. The macros'
power is the specification's figure, not a model of their own, so these
drops are estimates.
