===========================================
Release 1.6, a respin of the 900 MHz grade
===========================================

Release 1.6 builds the 900 MHz grade again from synthesis, with release 1.5's
function, in release 1.4's outline, pins, macro places, power grid and spare
plan (specification, section Release 1.6, a respin of the 900 MHz grade). It
mends two weaknesses of release 1.4's base at their cause: the clk tree met
the project's 55 ps skew at SS only at the chosen placement seed, and the
routed ECO referred port hold to another register than the sign-off does.
These runs took the respin from the grade's own stages to the layout that
signs off. Each trial is ``make grade900-respin-trial KIND=... TAG=...
SEED=...`` in a scratch folder ``build/respin_trial/KIND[TAG]_sSEED``, whose
own settings file sets the seed and the thread count; the clock report is
``scripts/clock_report.tcl`` at SS alone, on the routed DEF and the flow's
own extraction, over the balanced registers (every ``clk`` register but the
3,734 below the gates that the gate leads aim early). Sign-off figures of a
trial come from ``signoff run signoff/aec_900_respin.toml -D build=FOLDER
--only slack,power``.

The grade's stages
==================

Run ``r16-stock`` built the respin's copy with the grade's stages unchanged
(``KIND=stock``), to detailed routing, at placement seeds 1, 2 and 3 on 4
threads, and ``r16-stock8`` again on the release's 8 threads:

========== ==== ========== ============================================ ========================
Run        Seed clk skew   Earliest and latest registers at SS          Hold buffers after
                at SS (ps)                                              routing
========== ==== ========== ============================================ ========================
r16-stock  1    79.9       ``intake.room_q`` 287.8, engine 0's packer   3,245
                           367.7
r16-stock  2    69.9       ``merge.grant_q`` 298.9, intake's            1,903
                           ``beat_valid_q`` 368.8
r16-stock  3    48.4       ``merge.tag_done_tag`` 316.1, engine 3's     2,648
                           binarizer 364.6
========== ==== ========== ============================================ ========================

The seed 1 layout was read register by register (arrival, leaf net, depth,
gating): the balanced registers fell into two groups, 7,600 between 335 and
360 ps and 2,700 between 375 and 400 ps, and the late group was engine 0's
whole gated branch (2,394 registers) with part of the intake. Every engine's
branch is even within itself, 386 to 394 ps across the strip for engine 0
and 340 to 352 ps for engine 3, so the skew comes from whole branches, not
from the distance to the strip's ends. Engine 0's clock gate drove 22.9 fF
with a 101 ps slew and 55 ps of delay, because the gate leads had hung the
clock pins of its unpack unit's copy gates on the gate's own output, up to
160 um away. The tree builder balances each gated branch within itself, but
the branches against each other only coarsely, and the gate leads and the
port registers' moves come after it.

The tool's own ``repair_clock_tree`` (``-no_timing``, on the clock tree
stage's database and on the routed one) counted the led registers and the
macros' early taps as skew, read 150 ps, and kept no round.

The balance
===========

The trials of ``flow/clock_balance.tcl``, each at seeds 1, 2 and 3:

======= ======================================================== ================ ================
Trial   Balance                                                  clk skew at SS   Outcome
                                                                 (ps, routed)
======= ======================================================== ================ ================
t1      a delay buffer before every early leaf, aimed at the      not routed       1,276 to 1,410
        latest register                                                            buffers; dropped
t2      gates moved on the tree to the mean, then leaves          not routed       107.5, 74.1,
                                                                                   62.1 ps on the
                                                                                   placement; dropped
t3      branches (a gate at the trunk's tree with all below it,   68.5 (seed 1)    the gate leads,
        or a leaf of ungated registers) delayed to the latest,                     after it, made
        before the gate leads                                                      engine 0 late
t4      as t3, after the gate leads, the aim the latest branch    41.1, 32.4, 35.9 led registers
        of each round                                                              under the clock
                                                                                   check's floor at
                                                                                   seed 1
t5      as t4, the aim fixed at the first round, the led gates    49.1, 34.9, 40.8 kept
        aimed their lead before it
======= ======================================================== ================ ================

Then, on t5, the rest of the flow:

======= ======================================= ================= ============ ============ ==================
Trial   Change                                  clk skew, final   Hold buffers Setup SS,    Standard cells'
                                                (ps)                           sign-off     power, sign-off
======= ======================================= ================= ============ ============ ==================
a       per-corner routed ECO (3 ps margin),    not measured      2,048,       +26.2,       11.73, 11.57,
        routed balance (one more balance on                       2,082,       +45.3,       11.59 mW
        the extracted wires before the ECO)                       1,641        +95.0 ps
b       as a, no padding of hold on the global  34.1, 31.9, 38.3  1,859,       +27.4,       11.73, 11.55,
        routes                                                    1,620,       +37.6,       11.62 mW
                                                                  1,691        +94.4 ps
c       as b, leaf clusters of 32 in 25 um,     not measured      1,161,       not run      not run
        BUFx2 delay cells                                         1,891,
                                                                  2,063
d       as b, each led gate through a tap       29.0 to 42.9      3,378,       not run      not run
        buffer of its own, BUFx2 delay cells    (routed)          2,513,
                                                                  1,529
e       t5, no routed balance, no hold padding  69.1, 52.5, 40.9  2,376,       not run      not run
        on the global routes, BUFx2, early      (routed)          1,890,
        branches first moved to a later tree                      1,473
        net within 40 um
f       t5, no routed balance, no hold padding  38.8, 44.4, 46.8  1,734,       +65.9,       11.40, 11.27,
        on the global routes, BUFx2 delay                         1,541,       +44.9,       11.25 mW
        cells, early leaves whose leaf buffers                    1,476        +62.0 ps
        make up a driving net delayed together
======= ======================================= ================= ============ ============ ==================

Trials a and b ran on 4 threads, c to f on the release's 8.
What each showed:

* The balance of t5 holds the skew at all three seeds, where the grade's
  stages gave 48.4 to 79.9 ps.
* The routed balance (a, b) evened the routed branches again, but moved them
  after the hold repair on the global routes, so the routed ECO added 60 to
  160 hold buffers more, and its delay buffers cost clock power: the
  standard cells' power rose 0.2 to 0.35 mW over release 1.5's 11.38 mW
  (breakdown below). It was dropped.
* Larger leaf clusters (c) made the tree builder's own skew worse (116 ps on
  the placement at seed 3) and the hold buffers erratic. Dropped.
* A tap buffer for each led gate (d) freed the trees from the gate leads'
  long wires, but its delay left the unpack unit's copy gates 20 ps late
  where they must lead by 55 to 65 ps, and the hold buffers between the copy
  registers rose to 3,378 at seed 1. Dropped.
* Moving an early branch to a later tree net (e) loaded that net, which moved
  its other branches late in turn (skew 69.1 ps at seed 1). Dropped.
* The flow of f meets every target at seed 2, which the release takes, and
  the skew at all three seeds.

Power
=====

``scripts/power_breakdown.py`` sorts the sign-off's own table of each
instance's power on the workload at TT (``power/instances.tsv`` of its run)
by the sign-off's own groups, and checks that the kinds add up to its
figure:

======================= =============== =============== =============== ===============
mW (cells)              release 1.5     b, seed 2       f, seed 1       f, seed 2
======================= =============== =============== =============== ===============
flops                   4.706 (14,348)  4.683           4.722           4.686
clock network           4.102 (1,619)   4.325 (1,644)   4.137 (1,569)   4.054 (1,541)
logic                   2.333 (36,551)  2.321           2.331           2.322
hold buffers            0.147 (1,942)   0.135 (1,620)   0.120 (1,734)   0.124 (1,541)
spares and ties         0.088 (970)     0.088           0.088           0.088
of which leakage        0.085           0.084           0.084           0.085
standard cells          11.376          11.551          11.397          11.273
======================= =============== =============== =============== ===============

In release 1.5's clock network, the leaf buffers take 1.6 mW (1,199 cells,
most of them BUFx6f), the upper tree 0.8 mW, the macros' clock and tap
buffers 0.32 mW (0.25 mW of it the tap wires) and the clock gates 0.23 mW.
Trial a's 170 BUFx4 delay buffers took 0.48 mW, 2.8 uW each. With BUFx2
delay cells and early leaves delayed together, f's balance takes 67 buffers
at seed 2, and its clock network falls below release 1.5's, because the
tree under the balance has fewer leaves. The leakage of the standard cells
is 0.085 mW of the 1.632 mW in all; the macros take the rest.

Port hold
=========

``scripts/port_hold_paths.tcl`` times every end that an input port reaches,
on a given SPEF, in a session with FF alone (as the respin's routed ECO and
the sign-off time it) or with the slow and fast corners together (as the
grade's flow of release 1.4 did). ``scripts/port_hold_compare.py`` compares
the 20 worst port ends of the sign-off's own table (``timing/func/FF/sta.tsv``
of its run) with the flow's, and fails above 0.5 ps:

=================================================== ================ ===========
Layout and SPEF                                     Session          Largest
                                                                     difference
=================================================== ================ ===========
release 1.5, sign-off's SPEF                        FF alone         0.00 ps
release 1.5, sign-off's SPEF                        slow and fast    0.87 ps
                                                                     (fails)
f seed 2, sign-off's SPEF                           FF alone         0.00 ps
f seed 2, sign-off's SPEF                           slow and fast    0.11 ps
f seed 2, the final stage's own extraction          FF alone         0.00 ps
f seed 2, the routed ECO's own extraction after its FF alone         1.60 ps
FF round (before the SS and TT sessions and fill)
=================================================== ================ ===========

In one-corner sessions the flow picks the sign-off's reference register
(``engine[2].core.u_front.u_neighbor.word_valid[56]`` for ``clk`` at FF on
f's seed 2 layout, which is the release's). A two-corner session picks
another one, on release 1.5's layout 0.9 ps away and on the respin's
(``engine[2].core.u_front.u_binarizer.slot[6]``) 0.1 ps away, so how far
it lands depends on the layout; release 1.4's flow had it 6 ps away. The routed ECO's FF session timed its layout before its
own repair and before the fill, 1.6 ps from the sign-off at most on the 20
worst port ends and 0.5 ps on the worst end of all (+3.06 against
+2.52 ps). The ECO's hold margin of 3 ps covers that difference with 1.4 ps
to spare (specification, section Clocking).

Spares
======

The respin keeps release 1.4's spare plan (``flow/grade900.tcl``): the same
970 instances under the same names and masters, 47 groups in the same units.
The spare stage places each group among its unit's cells after global
placement, so the groups follow the respin's placement: against release
1.4's final DEF their centres moved by 4.9 um at the median and by 66.7 um
at most (``engine3_binarizer_1``; 27.1 um for ``engine2_packer_0``, 17.6 um
for ``engine1_packer_0``). The spare check (regions, ties, open outputs,
clocks, scan, pin access) and the dont-touch check pass on the final layout
(``make grade900-respin-spares``, ``grade900-respin-dont-touch``).

The reach table on the sign-off's SS parasitics (``make
grade900-respin-spare-reach``) leaves negative setup slack for some kinds in
6 of its 28 groups, where release 1.4 left none: the monitor's spare flop
(-13.4 ps), the intake's AO22x1, XOR2x2 and spare flop (-5.9, -17.5 and
-30.5 ps) and the coders' of engines 0 to 3. The respin keeps +44.9 ps of
setup at SS against release 1.4's +80.7 ps, so a fix through those spares
has less to spend.

Equivalence
===========

``make grade900-respin-equivalence`` proves the respin's synthesis equal to
release 1.5's patched RTL (the copy's RTL is compared byte for byte first)
and its placed and final netlists equal to that synthesis register by
register (``registers: paired``, scan_en held at 0); all three exit 0. The
proof against the RTL runs with registers free (``mode: replace``), as for
every earlier release: with ``registers: paired`` eqcheck gave no answer
(exit 2, ``unmatched-registers axi_arready differs, with registers that no
name pairs``), because synthesis leaves registers whose names no longer pair
with the RTL's. The sign-off's own equiv check pairs all 14,352 registers of
the final netlist with the synthesized one.
