=====================================
Release 1.3, speed grade 900 MHz
=====================================

Release 1.3 builds release 1.2's function a second time, at 1,111 ps, in the
800 MHz block's outline and with its pins and macros (specification, section
Speed grade 900 MHz). These runs took the grade from its first synthesis to
a layout that signs off. Every layout run is ``make grade900`` on 8 threads,
from an empty ``build/aec_900``, with the stages of release 1.1 and the
grade's periods; the trial's flow settings were release 1.1's, and
``flow/grade900.tcl`` stayed empty.

Trial
=====

Synthesis at 1,111 ps (run ``g900-synth``) gave 48,355 cells, 14,348 of them
registers, and estimated the clock missed by 23 ps on the context loop of
engine 3 (``fast[1]`` to the range coder's ``offset[0]``), within the 3% by
which the estimate parts from a layout. Release 1.2's patched RTL, synthesized
at 1,250 ps, has 48,501 cells.

The floorplan took release 1.2's outline, columns, macro places and pins as
they are. The netlist asks for 269 rows of 5,628 sites at 53%, under the
frozen 278 by 5,814, so the grade starts at 49.65%. No macro or unit was
moved: the column widths follow the frozen unit areas, and the grade's units
are within a few percent of them.

Detailed placement (run ``g900-place``) met setup with ideal clocks, worst
+26.9 ps from engine 3's ``offset[4]`` to ``range_q[1]``. That is the range
loop, as expected, but placement does not judge the trial (design review, row
J3). With the clock trees built and the 61 clock gates that the placer had
left more than 15 um from their registers moved beside them (run
``g900-cts``), the worst setup path is +63.7 ps, engine 1's ``range_q[0]`` to
``range_q[5]``, and the intake's worst, from ``syn_patch[7]``, +65.7 ps::

    clock tree: 61 clock gates moved to the centre of their registers
    clock tree: cfg_clk 376.0 ps after 10 delay buffers, clk at the CSR 388.8 ps
    wns max 0.00
    worst slack min -47.24

The global route ended with 7 gcell edges over the adjusted capacity, all
with free tracks (release 1.1's ended with 4), and the repair on the global
routes left setup met and hold at +5.1 ps. With no overflow and timing met,
detailed routing started and converged to no violation (run
``g900-route``). The routed ECO round repaired hold at 90 endpoints, on the
flow's extraction::

    eco: routed, before the round
    worst slack max 61.11
    worst slack min -2.39
    eco: after the round
    worst slack max 61.11
    worst slack min 5.01
    final: 1409 hold buffers, 0 of them at 0 macro inputs

No class missed, so no setting, placement, Vt or RTL change was tried, and no
RTL change is part of the grade. ``make path-classes`` compares release 1.2's
layout, timed at the grade's period, with the grade's: the intake's steering
came back 154 ps shorter, the range loop 79 ps and the context loop 110 ps.

============================ ============= ============= =============
Figure                       Placement     Clock trees   Routed ECO
============================ ============= ============= =============
Worst setup (ps)             +26.9         +63.7         +61.1
Worst hold (ps)              +14.5         -47.2         +5.0
Hold buffers                 0             19            1,409
============================ ============= ============= =============

Sign-off
========

``signoff-g900-1``, the first whole run of ``signoff/aec_900.toml``, passed
every check but ``record``, which fails until the configuration has rows in
``signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aec_900: run once with --record, and commit it
    SIGNOFF FAIL aec_900 (not signed off): 28 passed; failed: record

The layout was then built again on the flow whose router commands had moved
into ``tools/layout_steps.tcl``, and its final DEF, netlist and GDS came out
with the same checksums (``ae075d90...``, ``523dd844...``, ``2f9b5931...``).
``signoff-g900-2`` ran with ``--record`` on that build, wrote the rows
``aec_900`` and printed ``SIGNOFF PASS aec_900: 28 passed``, with the same
figures as ``signoff-g900-1``:

=================================== ===================== =====================
Figure                              Release 1.2           Release 1.3
=================================== ===================== =====================
Period                              1.25 ns               1.111 ns
Setup, func SS / TT / FF            +64.1 / +247.2 /      +75.3 / +221.7 /
                                    +342.0 ps             +286.3 ps
Hold, func FF / SS / TT             +1.6 / +7.7 / +5.9 ps +3.8 / +14.8 / +9.2 ps
Setup in shift mode, SS             +7,134 ps             +7,083 ps
Power on the workload at TT         78.28 mW              88.14 mW
Standard cells' power               9.66 mW               11.16 mW
IR drop, VDD / VSS                  1.89% / 1.73%         2.13% / 1.95%
Cell area                           9,050.5 um2           9,165.5 um2
Synthesized cells, sign-off's count  48,489                48,343
Bins per cycle, latency             4.00, 7 cycles        4.00, 7 cycles
=================================== ===================== =====================

The project's own checks passed on the same build (``make grade900-checks
grade900-equivalence grade900-views``): the outline at 49.65%, SLVT 385 of
54,274 instances (0.7%), no withdrawn macro in the netlists or the GDS, the
scan shift through all sixteen chains, clock skew within 55 ps (37.6 ps at
SS over the balanced registers), the floorplan and scan targets, the
four-state check of the grade's RTL, the equivalence of its synthesized,
placed and final netlists with release 1.2's patched RTL (all exit 0), the
LEF's 564 pins equal to release 1.1's, and the 1,014 Liberty arcs of each
corner against release 1.2's, whose differences the integration notes
explain. The macros' clocks lead their registers by 27.6 to 53.3 ps at FF.

What was not checked: the macro timing views are typical only and their
power is the specification's figure scaled by 9/8, so every figure that
involves them is an estimate. The register and macro-place comparisons with
release 1.2 in the integration notes were made once by hand.
