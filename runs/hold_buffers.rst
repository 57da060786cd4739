===========================================
Hold buffers by class, macro clock lead
===========================================

The layout of f93ed5a carried 6,299 hold buffers in its final netlist, about a
tenth of the placed instances. We sorted them by the endpoint that needed
them and fixed the largest classes at their cause. ``make hold-report``
(``flow/hold_report.tcl``) classes each buffer of a final database by the
first load behind it: an SI pin (scan), a macro input, a port or a D pin fed
from an input port, or a D pin between registers of two gated subtrees or
within one. It then takes every hold buffer out again and times each
buffer's endpoints at both corners on placement estimates, as the repair
after the clock tree saw them. A buffer whose endpoints meet hold at both
corners without it was asked for by the repair on the global routes, where
the routed clock wires move the arrivals; the table calls that "route".

Runs
====

All runs are ``make final`` on 8 threads with the stages of one commit,
then ``make hold-report`` and ``make macro-paths``.

========== ========= ==================================================
Run        Commit    Change
========== ========= ==================================================
hold-0     5795ef2   the flow of f93ed5a, as signed off in signoff-4
hold-1     (work)    chains stitched again in clock-tree order
hold-2     (work)    and the input-port leaves one stage up
hold-3     042d41b   and the macro taps on the gate's own net, aim
                     70 ps, with decap cells (also run signoff-5)
hold-4     499e519   and hold repaired only on the global routes, taps
                     within 160 um
========== ========= ==================================================

============= ======= ======= ======= ======= =======
Class         hold-0  hold-1  hold-2  hold-3  hold-4
============= ======= ======= ======= ======= =======
scan (SI)     4,427   108     114     115     114
port          1,244   1,664   1,042   1,060   752
macro inputs  326     204     196     211     52
between       289     661     582     613     847
within        13      62      260     207     123
**total**     6,299   2,699   2,194   2,206   1,888
============= ======= ======= ======= ======= =======

By corner, in hold-4: of the 1,888 buffers, 171 serve endpoints that fail
only at FF without them, 218 endpoints that fail at both corners, and 1,499
endpoints that meet hold at both on placement estimates and fail only on the
global routes. None is asked for by SS alone. In hold-0 the figures were
3,273 scan buffers at FF alone and 1,041 asked for on the global routes.

Scan
====

The chains were stitched by location after the first placement, so
neighbouring flops often sat on different gated subtrees. A shift path
between them launches on the early derated clock of one subtree and captures
on the late derated clock of the other, and with about 130 ps of clock path
not shared, the derates alone cost 13 ps. Before repair, 2,328 SI pins had
less than the 5 ps margin at FF::

    clock reconvergence pessimism   -9.3
    library hold time                6.6
    slack (VIOLATED)               -12.7    engine[2] packer flop to an engine[3] SI pin

``flow/scan_order.tcl`` now stitches each chain again once the trees stand.
A chain keeps its flops, so the sixteen chains keep their lengths (947 or
948 flops on ``clk``, 130 on ``cfg_clk``), no chain crosses clocks and none
reaches a reset synchronizer. Its flops are grouped by leaf, the leaves
follow a depth-first walk of the clock tree and each leaf is walked as a
serpentine. The scan SI class fell from 4,427 buffers to 115. The scan shift
simulation passes all sixteen chains again on the reordered layout (``make
check-scan`` in the sign-off run).

Ports
=====

The input budgets count from the mean clock arrival, taken with the early
derate, and the intake's ``syn_data`` registers sat on leaves 20 to 30 ps
after it at FF with the late derate. With a buffer and one gate in front,
207 of them failed hold by 15 to 25 ps. ``flow/port_clocks.tcl`` moves the 66
leaf buffers that clock registers of ``syn_*``, ``bs_*`` and ``axi_*`` one
stage up their tree. The port class fell from 1,664 to 1,042, and the paths
from those registers into the rest of the intake took 200 of it back in the
within class. Moving them further would move the need into the intake's own
paths, whose slack at FF is 10 to 20 ps for about 500 endpoints.

Repair on the global routes
===========================

The repair after the clock tree timed the clock wires by their placement
estimate. Once routed globally, every engine's leaves arrived 6 to 16 ps
later at FF (engine 0 16.3 ps, the free tree 8.8, engine 3 5.9), so some of
its buffers were no longer needed and about 1,100 more were asked for on the
global routes. In hold-4 hold is repaired once, on the global routes, and the
total fell from 2,206 to 1,888. Setup at SS on extracted wires went from
+108.5 to +98.2 ps.

What is left
============

The port class (752 buffers, 370 ``syn_data`` endpoints) is set by the input
budget of 0 ps at the mean arrival, with the 5% derates on about 200 ps of
insertion delay that launch and capture do not share. Before repair, 406
``syn_data`` bits fail hold by up to 21 ps on the global routes. Moving their
leaves further up would move the need into the intake's own paths, whose
slack at FF is 10 to 20 ps for about 500 endpoints. The between class (847)
is mostly the paths from the intake's ``beat_data_q`` on the free tree into
each engine's unpack registers on its gated tree (about 550 endpoints), where
the two trees share only the trunk. Before repair about 130 of them miss by
up to 6 ps. The attempts on these two classes were the input leaves one
stage up, the repair on the global routes, and, for the macros that feed
them, the taps within 160 um. Both classes stay open with the figures of
hold-4. The port budgets, uncertainties and derates were left as the
specification gives them.

Macro clock lead
================

``make macro-paths`` reads, on extracted wires of the final layout, each
macro's clock lead over the mean of its engine's registers and the slack of
its input paths (address, write data and enables) and of its read paths. In
hold-0, without hold buffers, a macro's worst input hold slack at FF was its
lead less about 15 ps, so the inputs need 20 ps of lead at FF to meet hold
with the 5 ps margin and no buffer. The input setup slack at SS was 244 ps or
more and the read paths' 505 ps or more, so the lead could grow to about
250 ps before setup suffers. The specification now states this window
(Clocking).

In hold-0 the lead was 8 to 51 ps at SS. The tap search skipped the clock
gate's own net, and the engines' clock gates sit near the strip's centre, up
to 140 um from the far macros, beyond the 100 um that a tap could lie away.
hold-3 allowed the gate's net and aimed at 70 ps, and three macros still came
out at 17 to 18 ps at FF. hold-4 lets a tap lie 160 um away. Its lead is 45
to 84 ps at SS and 29 to 52 ps at FF:

================ ======== ======== =========== ============ ============
Macro            Lead SS  Lead FF  Input hold  Input setup  Read setup
                                   FF          SS           SS
================ ======== ======== =========== ============ ============
engine 0 bank 0  76.8     49.4     38.0        467.9        842.3
engine 0 bank 1  72.9     46.8     38.5        466.8        795.4
engine 0 line    78.0     46.0     27.3        210.6        605.6
engine 1 bank 0  48.4     35.2     24.2        501.1        820.7
engine 1 bank 1  79.7     52.2     39.7        457.7        790.2
engine 1 line    83.8     50.9     37.4        228.9        597.4
engine 2 bank 0  45.2     28.7     12.6        489.5        803.4
engine 2 bank 1  46.5     29.7     12.6        496.0        751.5
engine 2 line    50.6     30.2     12.5        325.6        534.2
engine 3 bank 0  69.3     42.2     27.1        481.2        834.6
engine 3 bank 1  78.5     48.7     38.4        470.3        800.1
engine 3 line    81.8     46.8     23.2        204.5        599.8
================ ======== ======== =========== ============ ============

The hold column includes the hold buffers: 52 buffers at 33 macro inputs
remain, against 326 in hold-0. Every path into a macro meets setup with over
200 ps at SS, and the read paths' hold at FF is 140 ps or more.

Sign-off
========

``make signoff`` from a clean checkout of 984740b (run ``signoff-5``, the
layout of hold-3) passed every check but the record: the cell area was 4%
lower, from the hold buffers taken out, and the wires 6% longer, from the
chains in tree order, both past the record's 2% tolerance. The whole sign-off
of the hold-4 layout (``signoff-6``, with ``--record``) then passed every
check and renewed the record::

    PASS  slack        36 of 36 items passed, 438 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 979 s
    SIGNOFF PASS aec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It ran in a work tree outside the project's usual place, where there is no
locked copy to compare, so ``lock`` had nothing to judge. The full list is in
``excerpts/signoff_full_6.txt``. After the decap fix below, the whole sign-off
of 5ef461b's layout (``signoff-7``) passed again with the same figures, the
wire length included, so the record stood.

============================= ============ ============
Figure                        signoff-4    signoff-6
============================= ============ ============
setup slack, func SS          +135.9 ps    +108.0 ps
hold slack, func FF           +4.8 ps      +5.7 ps
hold buffers                  6,299        1,888
cell area (no fill or decap)  10,275 um2   9,839 um2
wire length                   371,234 um   395,174 um
IR drop VDD / VSS             1.94 / 1.77% 1.94 / 1.77%
power, workload at TT         88.7 mW      88.6 mW
============================= ============ ============

Decap cells
===========

``flow/decap.tcl`` puts decap cells into the free row space after the repair
on the global routes and before detailed routing: first the gaps within
5 um, in the same row and two rows on either side, of the clock trunk, the
tree roots, the clock gates, the macros' clock buffers and the ``cfg_clk``
delay buffers, then every gap a decap cell fits. Fillers close the rest
after routing.

hold-4 had only 5,737 decap cells, 26 of them beside clock cells. The rows are
split around the macros, and the script kept one segment of each row height,
so it saw only part of the free space. It now fills every segment. The layout
of 5ef461b (run ``signoff-7``) has 40,908 decap cells, 1,230 of them within
reach of the clock cells, with the same 1,888 hold buffers, setup within
0.1 ps of hold-4 on the router's extraction, and detailed routing still
ending with no violation.
