=====================================
Release 1.4, spare cells in the grade
=====================================

Release 1.4 builds the 900 MHz grade's base again with 47 groups of spare
cells, 970 instances in all (specification, section Spare cells). These runs
took the spare stage from its first trial to the base that signs off. Every
layout run is ``make grade900`` on 8 threads, and the grade's function, RTL,
periods, pins, outline, macros and power grid are release 1.3's throughout.

Spare flops on or off the chains
================================

The first trial (run ``spares-1``) made the spares before scan stitching, so
the stitch took the 77 spare flops into the chains of their stretch of the
strip. The equivalence job on the placed netlist, which pairs registers one
to one, then ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a
    register's pin rests on a register that has no partner

A spare flop on a chain drives the next flop's SI and has no partner in the
synthesized netlist. The checker's option for registers that nothing reads
needs free registers, which would weaken the proof for every register. The
same netlist with the 77 flops taken off the chains by hand was proved equal
register by register, with the spares among the 3,901 instances that the
proof set aside as unobservable. So the spare stage moved after the stitch,
and the flops stay off the chains with D, SI and SE tied low.

On that layout (run ``spares-2``, the CI flow of the grade through detailed
placement) both proofs passed, the early sign-off passed its five groups
(``constrained`` 19 of 19, with the spare flops clocked), and the floorplan
check failed 77 times with ``scan flop spare_... is on no chain``. The check
and the scan shift test now skip the prefix ``spare_`` and fail a functional
flop left off a chain (``make scan-skip-probe``). The sign-off's ``equiv``,
``rtl`` and ``structure`` checks, run on the same placed DEF through a
configuration under ``build/`` that differed from ``signoff/aec_900.toml`` in
its DEF alone, passed (6, 6 and 7 items), so the tied spares need no entry
there.

First full layout
=================

Run ``spares-3`` took the spares to GDS at the placement seed of release 1.3
(1) and passed the whole sign-off: SIGNOFF PASS aec_900, 29 checks. Setup was
+58.9 ps at SS, 16.4 ps under release 1.3's +75.3, on engine 1's range loop
again (``range_q[0]`` to ``range_q[1]``). The project's clock check failed::

    clock report: FAIL slow clk skew 62.3 ps (limit 55), insertion 386.0 ps (limit 500)

The earliest registers were the intake's ``room_q`` and ``head_valid`` at
323.7 ps, the latest engine 2's packer words at 386.0 ps. No spare flop was
at either end. Release 1.3's own registers spanned 341.1 to 378.6 ps.

Where the slack and the skew went
=================================

To tell the spares' cost from the flow's spread, release 1.3 was built again
from its commit 8b3ecb2 in a work tree under ``build/``. Its final DEF,
netlist and GDS had release-4's checksums (``ae075d90``, ``523dd844``,
``2f9b5931``). Both layouts, and each again at placement seed 2, were timed
by path class at SS on their views' SPEF (``scripts/path_classes.tcl``, as
``make path-classes`` runs it), and their clock skew was measured by
``scripts/clock_report.tcl``:

================= ==== ===== ====== ======== ======= ====== ====== ==== ======= ============
Layout            Seed Flow  Range  Context  Intake  Gate   Other  clk  Hold    Run
                       setup                         enable        skew buffers
================= ==== ===== ====== ======== ======= ====== ====== ==== ======= ============
release 1.3       1    +61.1 65.7   76.4     89.2    89.2   78.8   37.6 1,409   ``r13-1``
release 1.3       2    +22.8 86.9   76.9     42.2    99.7   90.2   80.0 1,928   ``r13-2``
spares            1    +47.8 52.6   55.4     56.6    70.4   60.3   62.3 1,587   ``spares-3``
spares            2    +64.4 77.7   74.8     83.7    97.7   92.6   44.7 1,562   ``spares-4``
spares, 12 ps ECO 2    +64.4 77.7   74.8     86.8    97.7   92.6   44.7 1,942   ``spares-5``
================= ==== ===== ====== ======== ======= ====== ====== ==== ======= ============

Slacks and skew are in ps, flow setup is the routed ECO's own worst slack.
Release 1.3's flow alone moves the worst class by 47 ps and the skew by 42 ps
between two seeds, with nothing else changed. The spares at seed 1 lost 13 to
33 ps on every class at once, with no class singled out, and the spare groups
stand 20 um or more from the range loops that set the worst path. The loss is
therefore the flow's spread, not a cost of the spares. At seed 2 the base
with spares is within 6 ps of release 1.3 on the context and intake classes
and better on the others.
The skew is set by the tree below the trunk's end near the strip's centre:
at both seeds that miss it, the earliest registers are ungated ones near the
centre (the intake at seed 1, the merge at seed 2 of release 1.3).

The grade takes seed 2 (``flow/grade900.tcl``). The choice rests on these two
seeds only, and the flow does not hold the skew to 55 ps by construction, so
the README lists that as open.

Seed 2
======

Run ``spares-4`` (seed 2) met the clock check with 44.7 ps and gave +64.4 ps
of setup in the flow, but its sign-off missed hold at FF on 19 inputs::

    fail hold/func/FF: -0.003172 ns (at least 0), syn_data[46] to intake.skid_data[46]$_DFF_P_/D;
    19 of 29604 endpoints miss, by 0.02954 ns in all

The flow's own timing of the same path read +5.2 ps. The data path and the
capture clock agree to 1.5 ps, but the sign-off refers the input delay to a
register near the mean clock arrival in its one-corner session, at 181.0 ps
at FF, and the flow's two-corner session to one at 187.2 ps. The grade's
routed ECO therefore keeps 12 ps of hold in hand (``eco_hold_margin``), over
the 5 ps of release 1.1's flow.

The base
========

Run ``spares-5`` is the base of release 1.4: seed 2 and the 12 ps margin.
The routed ECO put 403 more hold buffers in than at ``spares-4`` (1,942 in
all, 1,104 of them at the ports) and left the flow's setup at +64.4 ps. The
sign-off passed every check but ``record``, because the wire length grew
past the recorded bound::

    fail wire_length_um: 3.7879e+05, recorded as 3.6778e+05 (within 7.36e+03)
    SIGNOFF FAIL aec_900 (not signed off): 28 passed; failed: record

The 3% more wire is the extra hold buffers' and the new placement's. Run
``signoff-g900-3`` (``signoff run signoff/aec_900.toml --record``) wrote the
new record rows on the same layout. Against release 1.3's release run:

=========================================== ================ ================
Figure (sign-off)                           ``release-4``    ``spares-5``
=========================================== ================ ================
Setup at SS / TT / FF (ps)                  +75.3 / +221.7 / +80.7 / +219.2 /
                                            +286.3           +287.7
Hold at FF / SS / TT (ps)                   +3.8 / +14.8 /   +5.1 / +6.0 /
                                            +9.2             +6.5
Scan shift setup at SS (ns)                 +7.08            +7.13
Placed instances                            54,274           55,430
Cell area (um2)                             9,165.5          9,273.7
Utilization, sign-off's measure             53.28%           53.74%
Power on the workload at TT (mW)            88.14            88.35
Standard cells' power (mW)                  11.16            11.38
Leakage at TT (mW)                          1.632            1.632
Static IR drop VDD / VSS                    2.13% / 1.95%    2.12% / 1.94%
Hold buffers (project's count)              1,409            1,942
Global route overflow                       0                0
Wire length (um)                            367,775          378,794
Router violations                           0                0
=========================================== ================ ================

The spares' own leakage at TT is 1.2 uW, 0.07% of the block's. The
worst setup path at SS is engine 0's context path (``fast[0]`` to the range
coder's ``offset[0]``), +80.7 ps, and the worst hold path at FF the input
``syn_data[209]`` into the intake's skid register, +5.1 ps.

Hold at SS and TT fell from +14.8 and +9.2 ps to +6.0 and +6.5 ps. Both are
now on ``syn_patch`` into the intake's ``skid_tag`` registers, the port
paths whose reference register differs between the flow and the sign-off as
at FF, and within the 12 ps that the ECO keeps in the flow's own timing.
Release 1.3's worst hold at SS was on an internal path between engines'
packers, and its ``syn_*`` inputs had 28.6 ps at SS (integration figures of
both builds).

The project's own checks on this base all passed (``make grade900-checks
grade900-equivalence grade900-views grade900-macros grade900-spares``): the
outline, SLVT 332 of 55,430 instances (0.6%), no withdrawn macro, the scan
shift through all sixteen chains (14,342 flops, the 77 spare flops left out
by name), the four-state check, clock skew 44.7 ps and insertion 363.6 ps at
SS against 55 and 500, the floorplan and scan check with "77 spare flops off
the chains", hold buffers by class, the synthesized, placed and final
netlists proved equal to release 1.2's patched RTL, the LEF's 564 pins and
size equal to release 1.1's, the Liberty arcs against release 1.2's, the
outline, 12 macros and 564 pins equal to release 1.2's final DEF, and the
spare check::

    check spares: 970 spares of 111.67 um2 are 1.75% of the 55430 standard cells and 1.20% of their 9273.68 um2
    check spares: pass

The spare check reads the router's pin access of the spare cells alone, with
every other cell removed in memory, because the command takes no list of
cells and needs a quarter of an hour on the whole block. It confirms that
each of the 3,111 spare pins has an access point from M2, but it does not
see wires or cells around a spare. A spare stacked on a functional cell, or
under an M2 blockage, passed it in a trial, and only a spare turned by 90
degrees failed. The placement part of the check catches the first case, and
the second is left to the router of the next change.

The reach of the spares (``make grade900-spare-reach``, on the sign-off's
SS parasitics of this run) is tabled in the specification, section Spare
cells. Every fix through the nearest spare of each kind fits within its
unit's worst slack, the tightest by 8.0 ps for an ``XOR2x2`` in engine 0's
packer. On the seed 1 layout of ``spares-3`` the same table had six units
where a fix through a spare flop, and two where one through an ``XOR2x2``,
went over the worst slack by up to 14.3 ps.

The probes of the spare checks each failed on their bad inputs: ``make
spare-check-probe`` (an output on a net, a spare 40 um out of its region, a
flop stitched into a chain, a missing spare, a spare turned so that the
router finds no pin access), ``make scan-skip-probe`` (a functional flop
taken off its chain fails the floorplan check and the scan shift test, a
spare flop put on a chain fails the floorplan check), ``make
spare-reach-probe`` (no ``AO22x1`` spare) and ``make compare-macros-probe``
(a macro moved by one site, a pin shape changed, a cut-off DEF).

Comparison with release 1.3's views
===================================

Run ``spares-6`` compared release 1.4's Liberty views with release 1.3's,
built in the work tree, once::

    make compare-liberty LIB_REFERENCE_DIR=build/release13/build/aec_900/views (with the grade's settings)
    1014 arcs, 0 only in the reference, 0 only in this release

The integration notes, section Release 1.4, give the changes by port group
and their causes.

What was not run
================

The spare cells were not used in a trial metal change on this base, so no
fix through them has been routed. The cost table rests on the timer with
lumped legs, not on a routed change. The skew of the clock tree was measured
at two seeds for each layout, not more.
