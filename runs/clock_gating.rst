===================================
Clock gating of release 1.1
===================================

Release 1.1 puts 97 clock gates on the load-enabled register groups
(specification, section Clock gating). These runs took the RTL and the flow
from release 1.0's layout to a layout that passes the whole sign-off with
half of the standard cells' power. Each run is ``make gds`` on 8 threads in a
work tree of the commit named, then ``make hold-report`` and, where named, a
sign-off run.

Release 1.0, the baseline
=========================

Run ``base-1`` rebuilt release 1.0 (0ec9287) in a clean clone with ``make
gds``. Its final DEF, netlist and GDS have the checksums of ``release-1``
(``release.rst``), so every figure here is release 1.0's. ``make cell-kinds``
counts the cells by kind (``scripts/cell_kinds.py``; each cell under the first
kind it fits, in the order of the table):

=============================== =========== ============
Kind                            Synthesized Final layout
=============================== =========== ============
Flops                           14,345      14,345
Flops behind a clock gate       11,873      11,873
Clock gates                     27          27
Hold buffers                    0           1,888
Clock tree buffers              0           1,039
Feedback cells                  10,822      10,822
Output inverters                10,550      10,647
Other logic, tie cells included 19,515      22,819
**standard cells**              55,259      61,587
=============================== =========== ============

82.8% of the flops stood behind a clock gate, nearly all of them only behind
their engine's gate, which is open in nine cycles of ten on the workload.
``signoff run signoff/aec.toml --only power`` on the same layout gave, at TT
on the workload run::

    power_mw=88.628 clock_power_mw=5.6565 sequential_power_mw=11.615
    combinational_power_mw=2.6418 macro_power_mw=68.715

so the standard cells took 19.91 mW: 11.62 mW in the flops, 5.66 mW in the
clock network and 2.64 mW in logic. ``make hold-report`` gives its 1,888 hold
buffers as 752 port, 114 scan, 52 macro, 847 between gated subtrees and 123
within one (``hold_buffers.rst``).

``make gate-hold`` (``flow/gate_hold.tcl``) times the worst short path into
every ``D`` pin of a load-enabled flop at FF on the routed extraction, and
again with the feedback cell's delay taken off. On release 1.0's layout 22 of
10,997 such pins fall below zero without the cell, all ``intake.skid_data``
(least -1.5 ps) and the CSR's write and read registers (least -6.9 ps), and
177 fall below the 5 ps margin of hold repair. The figures are the Hold w/o
column of the specification's group table.

Runs
====

============ ========= ======================================================
Run          Commit    Change
============ ========= ======================================================
gate-1       e8bae9a   the gates of the intake, merge and beat queue with
                       release 1.0's flow: the floorplan stopped, since the
                       smaller netlist asked for 274 rows by 5,709 sites
gate-2       cedb606   the outline, columns, macro places and pins frozen
                       as release 1.0's (7f770cd, cedb606)
gate-3       (work)    the gates of the copy registers tapped early
                       (``flow/gate_leads.tcl``)
gate-4       (work)    and hold buffers on the input ports' own nets
                       (``flow/port_hold.tcl``)
gate-5       1174371   and the gates of the engines' groups (second tier)
gate-6       (work)    and the leaves under short-led gates one stage up
gate-6b      (work)    and hold on the global routes only where it misses
gate-7       5701fe8   gate-6b without the leaf step; sign-off ``signoff-8``
gate-8       00fb15d   packed queue arrays, ECO hold margin 5 ps;
                       ``signoff-9`` with ``--record``
gate-9       03b4680   gates moved beside their registers; ``signoff-10``
                       with ``--record``
gate-10      (this)    chains turned to start and end on registers that are
                       not led; ``signoff-11`` with ``--record``
============ ========= ======================================================

============= ====== ====== ====== ====== ====== ====== ======= ====== ====== ====== =======
Hold buffers  base-1 gate-2 gate-3 gate-4 gate-5 gate-6 gate-6b gate-7 gate-8 gate-9 gate-10
============= ====== ====== ====== ====== ====== ====== ======= ====== ====== ====== =======
port          752    1,983  2,313  1,351                       1,248  689    926    927
scan          114    111    168    169                         117    124    130    136
macro         52     0      0      0                           0      0      0      0
between       847    2,305  889    1,278                       207    291    341    324
within        123    0      0      1                           0      1      0      0
**total**     1,888  4,399  3,370  2,799  2,670  2,407  1,603   1,572  1,105  1,397  1,387
============= ====== ====== ====== ====== ====== ====== ======= ====== ====== ====== =======

Classes were not read for gate-5, gate-6 and gate-6b, whose totals come from
the final stage's log.

The outline
-----------

In gate-1 the floorplan refused the gated netlist, because its check also
refused a netlist that asked for less than the frozen outline. It now stops
only a netlist that needs more (``flow/floorplan.tcl``), and ``make
check-outline`` holds the core to exactly the frozen 278 rows by 5,814 sites
with the starting utilization at most 53% (a core one row short fails it).
The columns then followed the smaller unit areas, which moved the macros of
engines 0 to 2 by up to 1.0 um, and the pin placer moved the pins. The columns
now follow the unit areas of the RTL-freeze netlist, kept in
``flow/settings.tcl``, and the pins are placed as release 1.0 placed them
(``flow/pin_places.tcl``). In gate-2 the floorplan DEF's pins, macros and
special nets equal release 1.0's, and the final LEF of gate-8 equals release
1.0's byte for byte (``make check-lef-pins``).

Hold of the copy registers
--------------------------

gate-2 needed 4,399 hold buffers. The engines' input registers (S1) and the
queue entries each stand behind their own gate, and their subtrees share only
the trunk, so the derates on about 200 ps of clock path leave each copy short
by about 15 ps at FF. On such a path the launch clock, early derated, came
at 183 ps and the capture clock, late derated, at 219 ps, with only 8.5 ps of
reconvergence credit, against 41 ps of clock to QN and 14 ps of the output
inverter, the only cell on the path.

gate-3 taps those gates early after the trees are built, each on the tree
net that puts its registers the lead of ``gate_leads`` ahead of the mean at
SS, so each copy stage is clocked no later than the one that feeds it. A gate
stays under its own root, so a queue entry's gate stays behind its engine's
gate, and the engine gate's own arrival limits the lead that its entries can
reach. The between class fell from 2,305 to 889. The port class grew instead:
the skid register lost its feedback cell, and repair buffered the skid's and
the head's ``D`` pins apart, about four buffers each. gate-4 puts the hold
buffers of an input port on the port's own net, after its input buffer,
while every load of the port still needs one, and the port class fell to
1,351.

gate-6 lifted the leaf buffers of gates that fell short of their lead, but
the added load made those subtrees slower, and the intake's input registers
ended up to 21 ps after the mean: the step was dropped. gate-6b repaired hold
on the global routes only at the ends that missed the margin there
(``-hold_missed_only``), where the repair had kept padding in hand that the
extracted wires did not need, and the total fell to 1,603, with the ECO round
mending the few ends that the extraction found short. gate-7 is gate-6b
without the leaf step: 1,572 buffers.

Sign-off runs
-------------

``signoff-8`` judged gate-7 (the work tree of 5701fe8 with the group table's
documents). Every check passed but three:

* rtl: the sign-off's RTL reader found a memory with write ports on two
  clocks, because the queue entries were unpacked arrays whose entries are
  written on different gated clocks, and its fallback reader then stopped at
  an assertion. e3cf396 declares those arrays packed, the same registers
  indexed the same way, and the reader maps them to flops.
* slack: hold at FF missed by 0.1 ps on one scan shift path, from
  ``intake.head_width[2]`` to an SI pin of engine 2's ``mon_bins``, where the
  ECO's own timing gave +2.3 ps. The routed ECO now keeps 5 ps in hand.
* record: the figures moved past the record's 2%, as expected.

``signoff-8`` measured 9.73 mW in the standard cells (78.44 mW in all) and a
cell area of 9,049.3 um2.

gate-8 (00fb15d) took both fixes: 1,105 hold buffers. ``signoff-9`` passed
every check (``SIGNOFF PASS aec: 28 passed``, the record renewed): setup
+108.9 ps, hold +3.1 ps at FF, 9.54 mW in the standard cells. But ``make
check-clocks`` failed its own skew limit of 60 ps, at 99.2 ps at SS: the
early-tapped registers counted in the skew, and the packers' word registers
of engine 0 came 27 ps late, their gates standing 50 to 60 um away. The gates
stood by their enable logic, up to 72 um from the registers they clock.

gate-9 (03b4680) moves every gate more than 15 um from the centre of its
registers there before the trees are built (65 of 124), and ``make
check-clocks`` keeps the early-tapped registers in a group of their own,
held between the other registers' latest arrival and their earliest less the
largest lead and a stage. The other registers' skew is 47.0 ps at SS and
25.2 ps at FF (release 1.0: 46.7 and 28.8). Hold buffers came to 1,397, and
setup on the ECO's extraction to +42.8 ps, the worst path running from
``syn_patch`` into a port register of the intake whose leaf stands one stage
up. ``signoff-10`` judged it (``--record``): every check passed but clocks,
whose port skew item failed at SS::

    fail port_skew/func/SS/clk: 0.065425 ns (at most 0.0625),
      engine[0].core.u_front.u_unpack.data[75]$_DFF_P_/CLK at 0.2514, mean 0.3169;
      2 of 677 port registers over

That register, a queue entry tapped 65 ps early, was the first flop of scan
chain 6, and the scan ports make a chain's first and last flops port
registers. gate-10 turns each chain's walk of the tree so that it starts and
ends on a leaf whose registers are not led (``flow/scan_order.tcl``). No
chain now starts or ends on a led register, the chains keep their flops and
lengths, and the scan shift simulation passes all sixteen. gate-10 holds
1,387 hold buffers, setup +44.2 ps and hold +4.9 ps on the ECO's extraction,
and the balanced registers' skew is 45.3 ps at SS and 26.0 ps at FF.
``signoff-11`` judged it and renewed the record (below).
