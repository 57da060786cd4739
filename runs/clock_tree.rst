=====================
Clock tree of aec
=====================

``flow/cts.tcl`` builds the clocks as the plan draws them. ``clk`` enters at
the west pin (0.0, 69.9 um) and runs through a trunk of five BUFx12f, at an
even pitch on the straight line, to a root at the strip's centre
(159.1, 39.7 um), 162 um away. The tree is built below the last trunk buffer,
so both ends of the strip are about 160 um from the root. The gated clocks of
the engines and of the output FIFO words get subtrees of their own, balanced
into the tree above them. ``cfg_clk`` gets its own small tree at the west end,
and delay buffers at its root bring its arrival to that of ``clk`` at the CSR.
Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``), where the
trees are routed, and skew is bounded at 25 ps so that repair spends none on
purpose.

The figures below are for the RTL at cf0d258.

============================================ ===================================
Figure                                       Value
============================================ ===================================
clk tree, estimate at the tree step          367.6 to 374.2 ps, skew 6.5 ps
clk registers by the timer, all edges        67.3 ps apart, derates included
cfg_clk tree alone                           111.6 to 113.7 ps
cfg_clk after 10 delay buffers               376.6 ps, clk at the CSR 388.6 ps
largest clock slew at a register (TT)        26.0 ps (sign-off limit 60)
port register skew, clk (SS)                 9.3 ps (sign-off limit 62.5)
hold buffers after the tree                  5,414, 20 of them at 20 macro inputs
hold buffers in the final netlist            6,447
============================================ ===================================

The project's own figures at every register, on extracted wires, come from
``make check-clocks`` (see ``first_route.rst``).

Tries that decided the structure
================================

Trees on the trunk's end and on each gated net, by name (``-clk_nets``),
came out as separate trees: the engines' gated trees started where the root
tree ended, and the timer found ``clk`` from 154.3 to 671.0 ps, 517 ps of skew.
The tree step without the list keeps the trunk (its buffers and nets are
``dont_touch``) and builds one tree below it, through the clock gates, with
9 to 15 ps of skew by its own estimate.

With no skew limit the tree step allows 10% of the period, and repair after
the tree spent it on setup: the timer then read 117 ps of skew at the slow
corner, and hold repair at the fast corner added 6,254 buffers at 3,060
endpoints. A skew bound of 25 ps (``clock_max_skew`` in ``flow/settings.tcl``)
keeps the tree as built.

The macros' clock pins were first joined straight to tree nets near them,
about 50 ps ahead of the registers by the tree's arrivals. Each pin loads
25 fF, as much as fifty flops, and a bank has two, so the leaf nets that took
them slowed by up to 80 ps: the macros landed at 316 to 420 ps against a
target of 328 ps, and the registers on those leaves turned late too, which
cost hold buffers on the scan paths behind them. Each macro now has a BUFx8 of
its own beside its clock pins, fed by a BUFx6f tap that stands beside a tree
buffer, so the tree sees one small input and the long wire has a strong
driver. The tap's tree buffer is chosen, in three rounds of measure and move,
as the one whose arrival plus both buffers and the wire lies closest to 50 ps
ahead of the mean arrival at the macro's own gated clock. Before hold repair
the macros then failed hold at 168 inputs by up to 20 ps, against 562 inputs
and 81 ps with the macros hung straight on the leaves.

=========== ============== ============== ================
Engine      Banks (ps)     Line buffer    Register mean
=========== ============== ============== ================
0           343.2, 343.1   343.4          379.2
1           324.7, 329.8   361.5          379.2
2           348.5, 346.5   346.4          379.0
3           358.6, 355.1   343.1          381.1
=========== ============== ============== ================

These are the slow-corner estimates at the tree step, for the RTL at cf0d258.
The offset came out between 18 and 54 ps, not the planned 50 ps everywhere:
the earliest tree buffers within 100 um of engine 3's banks and engine 1's
line buffer are not early enough, because each gated tree starts at its clock
gate in the middle of the strip.

What stays open
===============

Most hold buffers sit on scan paths (QN to SI with no logic) and on short
data paths between registers of different gated subtrees, at the fast
corner. Before hold repair 1,293 SI pins and 540 D pins failed, by up to 48
and 47 ps. Ordering each chain by clock leaf after the tree is built would
remove most of the scan share; it is not done yet.
