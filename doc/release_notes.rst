==========================
Hilltop-AEC release notes
==========================

Hilltop-AEC is the context arithmetic entropy encoder of the 8K broadcast
encoder, one flat block on ASAP7 with four coding engines, eight
``fakeregfile_64x64`` context banks and four ``fakeram7_256x32`` line
buffers. It comes in two speed grades of the same outline and pins, the
800 MHz block (3.2 Gbin/s) and the 900 MHz grade (3.6 Gbin/s).

A release is a commit and its release run. The run starts from a clean clone
of the commit beside the locked files, with ``build/`` a link to an empty
folder, at the pinned 8 threads of ``flow/settings.tcl``. It runs ``make
signoff`` and then ``signoff run --release`` on every configuration of the
release with nothing in ``signoff/pending``. A release is signed off when
each of these runs prints SIGNOFF PASS. ``git checkout`` of a release's
commit, then ``make signoff`` with ``build/`` empty, rebuilds that release
as released. The full record of every release run, with the SHA-256
checksums of its final DEF, netlist and GDS, is in ``runs/release.rst``.

The macros' timing views are typical only (derated by 10%) and their power
is the specification's figure, so every figure that involves them (macro
clock lead, power and IR drop) is an estimate.

Release 1.8
===========

Release 1.8 delivers release 1.7's layout and hand-off views with one
correction of the interface document, section Flow control: a first beat
with a busy tag is looked ahead as if its tag were free. Only when the enable
is 1 and an engine is free do ``syn_next`` and ``syn_room`` show, in the
cycle of its drop, the binding table as if it had bound. With the enable at
0 they show the table as it is, and with every engine bound the beat is
looked ahead as one that will find no free engine. The block behaves so
since release 1.2; the document had stated the first case for every enable
and engine state. No RTL, testbench, constraint or layout changes, so every
figure is release 1.7's.

Release 1.8 is commit 00dfdcb, signed off by its release run ``release-9``:
``make signoff`` from a clean checkout exited 0 after 242 minutes, and the
release runs printed SIGNOFF PASS for ``aec`` (29 checks), ``aec_eco1`` (30),
``aec_900`` (29), ``aec_900_eco1`` (31) and ``aec_900_respin`` (29), with
every release's checksums equal to ``release-8``'s (``runs/release.rst``).

Release 1.7
===========

Release 1.7 delivers release 1.6's layout with its hand-off constraints
written for each corner. Each mode's SDC view is written once for each
corner, in a session with that corner's libraries and SPEF, so that each
port budget refers to the register nearest that corner's mean clock arrival,
as the sign-off refers it: ``aec_func_SS.sdc`` to ``aec_shift_FF.sdc`` take
the place of ``aec_func.sdc`` and ``aec_shift.sdc``. ``make check-views``
times each file at its corner with the hand-off netlist and SPEF and fails
on negative setup or hold slack. The final database and every other view are
release 1.6's, byte for byte, so release 1.6's figures stand (runs
``views-17-1`` and ``views-17-2``, ``runs/handoff_sdc.rst``). The views of
the other releases' builds are written the same way.

Release 1.7 is commit ebc0972, signed off by its release run ``release-8``:
``make signoff`` from a clean checkout exited 0 after 254 minutes, and the release runs printed
SIGNOFF PASS for ``aec`` (29 checks), ``aec_eco1`` (30), ``aec_900`` (29),
``aec_900_eco1`` (31) and ``aec_900_respin`` (29), with every release's
checksums equal to ``release-7``'s (``runs/release.rst``).

=================================== ========================= ================ ================
Figure                              Limit                     Release 1.6      Release 1.7
=================================== ========================= ================ ================
Hold with the hand-off SDC at FF    no negative slack         -2.42 ps         +2.61 ps
(project's check)
Hold with the hand-off SDC at TT    no negative slack         +0.38 ps         +3.94 ps
Hold with the hand-off SDC at SS    no negative slack         +6.06 ps         +6.06 ps
Every sign-off figure                                         release 1.6's    release 1.6's
=================================== ========================= ================ ================

The release 1.6 column times release 1.6's ``aec_func.sdc`` at each corner
with the same views. In OpenSTA the FF figures are -1.04 and +2.97 ps.

Release 1.6
===========

Release 1.6 builds the 900 MHz grade again from synthesis, in all masks, with
release 1.5's function (``ID`` 0xAEC30304, SLVERR for a write to a read-only
register) in release 1.4's outline, pins, macro places, power grid and spare
plan. It mends two weaknesses of release 1.4's base at their cause: a balance
of the clock tree's branches after the gate leads holds the ``clk`` skew
at all three placement seeds tried, and the routed ECO times each corner in a
session of its own, so that it refers port hold to the sign-off's register
and keeps 3 ps of hold in hand instead of 12 (specification, section Release
1.6, a respin of the 900 MHz grade). The integration notes, section Release
1.6, give what the chip sees differ.

Release 1.6 is commit 16cb0f0, signed off by its release run ``release-7``.
``make signoff`` from a clean checkout with ``build/`` empty built and signed
off releases 1.1, 1.2, 1.4 and 1.5 with their earlier checksums, then built
the respin and ran its sign-off, own checks and three-seed clock trial, and
exited 0 after 122 minutes. The release runs printed SIGNOFF PASS for
``aec_900_respin`` (29 checks), ``aec_900_eco1`` (31), ``aec_900`` (29),
``aec_eco1`` (30) and ``aec`` (29); the record is in ``runs/release.rst``. Run
``signoff-g9r-1`` recorded its figures (``runs/signoff.csv``, name
``aec_900_respin``) and printed SIGNOFF PASS with 28 checks. The release 1.5
column is that of the README at release 1.5 (runs ``signoff-g9e-1`` and
``release-6``).

=================================== ========================= ================ ================
Target (specification)              Limit                     Release 1.5      Release 1.6
=================================== ========================= ================ ================
Core clock period                   1.111 ns                  1.111 ns         1.111 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps; 1.6: +30   +80.7 ps         +44.9 ps
Setup at TT                         5% OCV, 40 ps             +219.2 ps        +200.4 ps
Setup at FF                         5% OCV, 40 ps             +287.7 ps        +281.1 ps
Hold at FF                          8 ps uncertainty          +5.1 ps          +2.5 ps
Hold at SS                          8 ps uncertainty          +6.0 ps          +3.2 ps
Hold at TT                          8 ps uncertainty          +6.5 ps          +3.8 ps
Scan shift mode                     10 ns                     setup +7.13 ns   setup +7.15 ns
Throughput                          4.0 bins per cycle        4.00, 3.6 Gbin/s 4.00, 3.6 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles         7 cycles
Synthesized cells                   at most 96,000            48,507           48,507
Static IR drop per rail             at most 3%                2.12% / 1.94%    2.12% / 1.95%
SLVT share of instances             at most 28%               0.6%             0.8%
Line and branch coverage            at least 90%              99.8% / 99.0%    99.8% / 99.0%
Mutants caught                      85% of 30, 70% of 20      100% / 95%       100% / 95%
Power, workload at TT                                         88.35 mW         88.24 mW
Standard cells' power               1.6: at most 11.38 mW     11.38 mW         11.27 mW
Cell area with hold buffers         1.6: at most 9,273.7 um2  9,273.7 um2      9,210.1 um2
Hold buffers (project's own figure) 1.6: at most 1,600        1,942            1,541
clk skew at SS (project's check)    55 ps; 1.6: at seeds 1,   44.7 ps (seed 2) 38.8, 44.4,
                                    2 and 3                                    46.8 ps
Macro clock lead at FF              at least 20 ps            28.7 to 54.6 ps  24.0 to 58.1 ps
Placed instances                                              55,430           55,146
Wire length                                                   378,821 um       364,341 um
Cells added, moved, resized         1.5: none                 none             \-
Nets rerouted                       1.5: at most 19           13               \-
Masks renewed                                                 V1, M2 to M4     all
Spare cells                                                   967, 3 in use    970, none in use
``ID``                                                        0xAEC30304       0xAEC30304
=================================== ========================= ================ ================

Closed in release 1.6:

* The ``clk`` skew held by construction at placement seeds 1, 2 and 3 of the
  same flow (38.8, 44.4 and 46.8 ps against 79.9, 69.9 and 48.4 ps with the
  grade's stages; ``make grade900-respin-trial-clock``).
* Port hold timed with the sign-off's reference register at each corner,
  within 0.00 ps of the sign-off on the 20 worst port ends at FF (``make
  grade900-respin-port-hold``), and a hold margin of 3 ps derived from the
  measured difference.
* The standard cells' power on the workload by kind, for releases 1.5 and
  1.6 (``make grade900-respin-power``).

Release 1.5
===========

Release 1.5 is the 900 MHz grade's first change of function made in the
metal and via layers alone, from spare cells on release 1.4's base. A write
to a listed read-only register still has no effect but is answered SLVERR in
place of OKAY, and ``ID`` reads 0xAEC30304, version 3. The base (every cell,
tap, decap and filler cell in its place with its master), the clock trees,
ports, pins, outline, macros, power grid and periods are release 1.4's.

Three spares of the CSR's groups carry the change: an ``AND2x2`` and an
``AO22x1`` narrow the write response's decode to the seven writable
registers, and an ``OR2x2`` sets read data bit 8 for ``ID`` (specification,
section Release 1.5, a metal-only change). The change is routed on M2 to M4
with every other net held, and 13 nets are rerouted. The chip's revision
renews the masks of V1, M2, V2, M3, V3 and M4. The integration notes, section
Release 1.5, give what else the chip sees differ.

Release 1.5 is commit f5bf5aa, signed off by its release run ``release-6``.
``make signoff`` from a clean checkout with ``build/`` empty built and signed
off releases 1.1, 1.2 and 1.4 with their earlier checksums, then made the
change on release 1.4's base and ran its sign-off and own checks, and exited
0 after 86 minutes. The release runs printed SIGNOFF PASS for
``aec_900_eco1`` (31 checks), ``aec_900`` (29), ``aec_eco1`` (30) and ``aec``
(29); the record is in ``runs/release.rst``. Run ``signoff-g9e-1`` recorded
the
change's figures (``runs/signoff.csv``, name ``aec_900_eco1``) and printed
SIGNOFF PASS with 30 checks, the frozen check among them with no cell added,
removed, moved or resized and 13 nets rerouted.

=================================== ========================= ================ ================
Target (specification)              Limit                     Release 1.4      Release 1.5
=================================== ========================= ================ ================
Core clock period                   1.111 ns                  1.111 ns         1.111 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +80.7 ps         +80.7 ps
Setup at TT                         5% OCV, 40 ps             +219.2 ps        +219.2 ps
Setup at FF                         5% OCV, 40 ps             +287.7 ps        +287.7 ps
Hold at FF                          8 ps uncertainty          +5.1 ps          +5.1 ps
Hold at SS                          8 ps uncertainty          +6.0 ps          +6.0 ps
Hold at TT                          8 ps uncertainty          +6.5 ps          +6.5 ps
Scan shift mode                     10 ns                     setup +7.13 ns   setup +7.13 ns
Throughput                          4.0 bins per cycle        4.00, 3.6 Gbin/s 4.00, 3.6 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles         7 cycles
Static IR drop per rail             at most 3%                2.12% / 1.94%    2.12% / 1.94%
Power, workload at TT                                         88.35 mW         88.35 mW
Placed instances                                              55,430           55,430
Hold buffers (project's own figure)                           1,942            1,942
Wire length                                                   378,794 um       378,821 um
Cells added, removed, moved,        0                         \-               0
resized
Nets rerouted                       at most 19                \-               13
Spare cells                                                   970              967 unused, 3 in
                                                                               use
``ID``                                                        0xAEC30204       0xAEC30304
=================================== ========================= ================ ================

Closed in release 1.5:

* A metal-only change made from spares as a scripted stage on the routed
  base (``make grade900-eco1``), with trials that settled the spares, their
  second choices and the held layers before the plan was fixed.
* The masks that a revision renews, from a layer-by-layer comparison of the
  two GDS files (``make grade900-eco1-masks``).
* The change's timing read on the sign-off's parasitics against its
  estimate (``make grade900-eco1-cost`` and ``grade900-eco1-routed-cost``).
* Software can tell the 900 MHz grade of release 1.5 from releases 1.2 to
  1.4 by ``ID``.

Release 1.4
===========

Release 1.4 builds the base of the 900 MHz grade again with spare cells
designed in. Groups of spare gates with their tie cells, and spare scan
flops, are spread over the units, so that a later fix of the grade can be
made in the metal and via layers alone. The grade's function, RTL,
testbench, clocks, periods, pins, outline, macros and power grid stay those
of release 1.3. The 800 MHz block of releases 1.1 and 1.2 gets no spare
cells.

The base holds 47 groups of 17 gates and two tie cells each, with 77 spare
flops among them, 970 instances and 111.7 um2 in all, 1.75% of the
instances and 1.20% of the standard-cell area (specification, section Spare
cells). The flops are clocked from ``clk`` and stay off the scan chains. The
grade's placement seed is 2 and its routed ECO keeps 12 ps of hold in hand,
for the reasons in ``runs/spares.rst``. The integration notes, section
Release 1.4, give what the chip sees differ from release 1.3: the Liberty
arcs, power, and scan chains of the same lengths and polarity that hold other
flops.

Release 1.4 is commit 7ffe538, signed off by its release run ``release-5``.
``make signoff`` from a clean checkout with ``build/`` empty built release
1.1 and ran its sign-off, made release 1.2's ECO and ran its sign-off, then
built the grade's base with its spare cells and ran its sign-off and the
grade's own checks, and exited 0 after 48 minutes. The release runs then
printed::

    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run rebuilt release 1.1's and release 1.2's final DEF, netlist and
GDS with the checksums of ``release-2`` and ``release-3``, and the grade's
base with those of the build that ``signoff-g900-3`` signed off; every
figure of the grade's release run equals that of ``spares-5``.
``signoff/pending`` was empty, and ``signoff lock`` passed with the grade's
patches ``grade900/design.patch`` and ``grade900/tb.patch`` among the locked
files. ``.ci/run`` in a clean clone with an empty ``HOME`` passed on 7ffe538
in 10 minutes, beside the release run, and on bc48493 in 21 minutes. The
record of the run is in ``runs/release.rst``.

Run ``signoff-g900-3`` recorded the grade's figures again (``runs/signoff.csv``,
name ``aec_900``), since the wire length had moved past the record's bound.
Release 1.3's base is rebuilt from its own commit 8b3ecb2, which gave
release-4's checksums again in a work tree.

The figures below come from run ``spares-5`` (``runs/spares.rst``), whose
layout ``signoff-g900-3`` signed off, and from ``make grade900-hold-report``
and ``make grade900-macro-paths`` on the same build.

=================================== ========================= ================ ================
Target (specification)              Limit                     Release 1.3      Release 1.4
=================================== ========================= ================ ================
Core clock period                   1.111 ns                  1.111 ns         1.111 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +75.3 ps         +80.7 ps
Setup at TT                         5% OCV, 40 ps             +221.7 ps        +219.2 ps
Setup at FF                         5% OCV, 40 ps             +286.3 ps        +287.7 ps
Hold at FF                          8 ps uncertainty          +3.8 ps          +5.1 ps
Hold at SS                          8 ps uncertainty          +14.8 ps         +6.0 ps
Hold at TT                          8 ps uncertainty          +9.2 ps          +6.5 ps
Scan shift mode                     10 ns                     setup +7.08 ns   setup +7.13 ns
Throughput                          4.0 bins per cycle        4.00, 3.6 Gbin/s 4.00, 3.6 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles         7 cycles
Static IR drop per rail             at most 3%                2.13% / 1.95%    2.12% / 1.94%
SLVT share of instances             at most 28%               0.7%             0.6%
Power, workload at TT                                         88.14 mW         88.35 mW
Standard cells' power, same run                               11.16 mW         11.38 mW
Placed instances                                              54,274           55,430
Cell area, hold buffers included                              9,165.5 um2      9,273.7 um2
Hold buffers (project's own figure)                           1,409            1,942
Macro clock lead at FF              at least 20 ps            27.6 to 53.3 ps  28.7 to 54.6 ps
Wire length                                                   367,775 um       378,794 um
Spare cells                                                   none             970, 77 flops
=================================== ========================= ================ ================

The grade's own checks passed on this base: the outline at 49.65%, SLVT 332
of 55,430 instances, no withdrawn macro, the scan shift through all sixteen
chains (14,342 flops, the spare flops left out by name), ``clk`` skew 44.7 ps
at SS, the floorplan and scan check, four proofs of equivalence with release
1.2's patched RTL, the LEF equal to release 1.1's, 1,014 Liberty arcs against
release 1.2's, the outline, macros and pins equal to release 1.2's, and the
spare check.

Closed in release 1.4:

* Spare cells in the grade's base, placed by a scripted stage from the plan,
  kept by every later stage, and held to the plan by ``make
  grade900-spares`` on the final layout and in CI on the placed one.
* The macro places, pins and outline of the grade compared with release
  1.2's by a make target (``make grade900-macros``), where release 1.3 did it
  once by hand.
* The reach of the spares and the cost of a fix through each kind, on the
  sign-off's parasitics (``make grade900-spare-reach``).

Release 1.3
===========

Release 1.3 adds a 900 MHz speed grade, 3.6 Gbin/s, for the chip's faster
product. It is a second full implementation of release 1.2's function, from
synthesis to GDS, in the same outline and with the same pins and macros, so
either grade takes the same place on the chip. The RTL is release 1.2's,
unchanged, with every register and every cycle kept, and the grade's
netlists are proved equal to release 1.2's patched RTL. It closed at
1,111 ps with no setting of release 1.1's flow changed (specification,
section Speed grade 900 MHz). The integration notes, section Release 1.3,
speed grade 900 MHz, give what the chip sees differ. These are the periods,
the Liberty arcs, power and IR drop, and six scan chains with a new length
and polarity. The grade has its own sign-off configuration,
``signoff/aec_900.toml``, on its own locked limits, and its own build folder,
``build/aec_900`` (``make grade900``).

Release 1.3 is commit 8b3ecb2, signed off by its release run ``release-4``.
``make signoff`` from a clean checkout with ``build/`` empty built release
1.1 and ran its sign-off, made release 1.2's ECO and ran its sign-off, then
built the grade and ran its sign-off, and exited 0 after 95 minutes. The
release runs then printed::

    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run rebuilt release 1.1's and release 1.2's final DEF, netlist and
GDS with the checksums of ``release-2`` and ``release-3``. Run
``signoff-g900-2`` recorded the grade's figures (``runs/signoff.csv``, name
``aec_900``), ``signoff/pending`` was empty, and ``signoff lock`` passed with
the grade's limits and release 1.2's patches among the locked files. From
release 1.4 on, the grade's build holds the spare cells, so the grade of release 1.3 is
rebuilt from its own commit.

The figures below come from run ``signoff-g900-2`` (``runs/grade900.rst``)
on commit be501c8, whose layout ``release-4`` rebuilt with the same checksums
from commit 8b3ecb2, and from ``make grade900-hold-report`` and ``make
grade900-macro-paths`` on the same build. Every figure of the grade's
release run equals that of ``signoff-g900-2``. The grade's configuration sets
no goal for the standard cells' power or cell area, and its macro power is
the specification's figure scaled by 9/8.

=================================== ========================= ================
Target (specification)              Limit                     Release 1.3
=================================== ========================= ================
Core clock period                   1.111 ns                  1.111 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +75.3 ps
Setup at TT                         5% OCV, 40 ps             +221.7 ps
Setup at FF                         5% OCV, 40 ps             +286.3 ps
Hold at FF                          8 ps uncertainty          +3.8 ps
Hold at SS                          8 ps uncertainty          +14.8 ps
Hold at TT                          8 ps uncertainty          +9.2 ps
Configuration clock                 2.222 ns, synchronous     met
Scan shift mode                     10 ns                     setup +7.08 ns
Throughput                          4.0 bins per cycle        4.00, 3.6 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles
Synthesized cells                   at most 96,000            48,343
Die area                            at most 25,265 um2        25,264.7 um2
Signal layers                       M1 to M7                  none on M8, M9
Static IR drop per rail             at most 3%                2.13% / 1.95%
SLVT share of instances             at most 28%               0.7%
Withdrawn 128x64 macros             none                      none
Line and branch coverage            at least 90%              99.8% / 99.0%
Mutants caught                      85% of 30, 70% of 20      100% / 95%
Power, workload at TT                                         88.14 mW
Standard cells' power, same run                               11.16 mW
Cell area, hold buffers included                              9,165.5 um2
Hold buffers (project's own figure) at most 1,888             1,409
Macro clock lead at FF              at least 20 ps            27.6 to 53.3 ps
Wire length                                                   367,775 um
Timed endpoints                                               59,628
=================================== ========================= ================

The grade's own checks passed in ``make signoff`` of ``release-4``. The
outline starts at 49.65%, SLVT is 385 of 54,274 instances, no withdrawn
macro is in its netlists or GDS, and the scan shift passes through all
sixteen chains (14,342 flops). The ``clk`` skew over the balanced registers
is 37.6 ps at SS and 30.1 ps at FF. The synthesized, placed and final
netlists are equal to release 1.2's patched RTL in four proofs, each exit 0,
and the copy's RTL equals release 1.2's byte for byte. The LEF equals release
1.1's (564 pins, 620 shapes, the same size), and each corner has 1,014
Liberty arcs against release 1.2's, none new or lost.

Closed in release 1.3:

* The layout scripts keep to OpenROAD's commands. Every command and option
  of ``flow/`` and ``scripts/`` was compared with the installed OpenROAD's
  help. The nine that only the router has (rows and sites of the floorplan,
  track alignment, the seeded global placement, repair with case-analysis
  ports, the clock trees' skew bound, repair of missed hold only, the ECO's
  edit session and its routing, a path end's points) stand behind the
  procedures of ``tools/layout_steps.tcl``, which join the stamps of the
  stages that source them. Releases 1.1 and 1.2 rebuilt on the changed flow
  keep their checksums.
* The grade's sources are its own copy under ``build/aec_900/src``, made from
  ``rtl/``, ``tb/`` and release 1.2's locked patches, then the grade's own
  patches in ``grade900/`` (its ``design.json`` at 1.111 and 2.222 ns and the
  testbench's include lines). ``eco/`` and ``build/eco1/src`` are unchanged.
  The functional constraints take the periods from the environment, so both
  grades share ``constraints/func.sdc``.
* The specification's section Speed grade 900 MHz gives the clocks and
  budgets, where the period goes on each path class in release 1.2 and in
  the grade (``make path-classes``, ``scripts/path_classes.tcl``, seen
  failing on a layout with a class renamed), what each class needed at
  1,111 ps, and how the grade closed. No RTL change was needed, and none was
  made.
* The grade was built from synthesis to GDS (``make grade900``), judged after
  the clock trees with the gates beside their registers, routed with no
  overflow and timing met, and signed off whole in both modes at every
  corner (``runs/grade900.rst``).
* The grade's own checks (``make grade900-checks grade900-equivalence
  grade900-views``) run in ``make signoff``. They cover scan shift through
  all sixteen chains, the four-state check, the floorplan and scan check,
  SLVT share, clock skew and insertion delay, outline and utilization,
  withdrawn macros, equivalence with release 1.2's patched RTL, the LEF pins
  against release 1.1's, hold buffers by class, and the Liberty port arcs
  against release 1.2's, each difference explained in the integration notes.
* Continuous integration adds the grade's copy, ``signoff run
  signoff/aec_900.toml --only lock,design,bench``, the grade's flow through
  global placement with the CI checks, the equivalence of that netlist and
  ``signoff run --early`` on it (``make grade900-front grade900-ci``).
  ``.ci/run`` in a clean clone with an empty ``HOME`` passed on 2166cef in
  17.7 minutes and on ee10483 in 19.7 minutes, the second beside the release
  run. The later commits change documents and records only.
* Review rows J1 to J5 of ``doc/design_review.rst`` name the runs that cover
  them.

Release 1.2
===========

Release 1.2 turns a first beat that finds every engine bound into a dropped,
counted and flagged beat. In releases 1.0 and 1.1 such a beat waited, so a
neighbor that opened more than four patches blocked the syntax link until a
core reset. Now it is accepted, counted in ``DROPPED`` and flagged in the new
sticky bit ``NO_ENGINE`` (``ERROR`` bit 5), the rest of its patch is
discarded, and ``ID`` reads version 2 (0xAEC30204). A neighbor that keeps
the open-patch rule sees no change. The release is a functional ECO on
release 1.1's routed database. It adds 15 gates and 3 scan flops by name,
moves no start cell, and keeps the outline, pins, macros, power grid and
clock tree, so the chip verifies again only the touched logic. What the chip
must take is in the integration notes, section Release 1.2. These are the
register change, scan chain 2 two flops and chain 15 one flop longer, chain
15 now inverting, and Liberty arcs within 3.6 ps of release 1.1's.

Release 1.2 keeps release 1.1's RTL, testbench, constraints and flow as they
are. It carries its change as patches in ``eco/``, which make applies to a
copy under ``build/eco1/src``, and as the ECO stage ``flow/eco1.tcl`` on
release 1.1's final database. ``signoff/aec.toml`` judges release 1.1's
rebuilt layout and ``signoff/aec_eco1.toml`` the ECO's, with the patched
copy's RTL, testbench, coverage and mutants, its equivalence to the patched
RTL's synthesis, and the ``frozen`` check against release 1.1's layout.

Release 1.2 is commit c4cddc4, signed off by its release run ``release-3``.
``make signoff`` from a clean checkout with ``build/`` empty built release
1.1 and ran its sign-off, then the ECO and its sign-off, and exited 0 after
57 minutes. The release runs printed::

    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run rebuilt release 1.1's final DEF, netlist and GDS with the
checksums of ``release-2``, and ``release-4`` rebuilt this release's under
``build/eco1`` with the checksums of ``release-3``. Run ``signoff-15`` recorded the ECO's figures
(``runs/signoff.csv``, name ``aec_eco1``).

The figures come from the release run ``release-3`` (its
``signoff/aec_eco1.toml --release`` run, and ``make eco1-hold-report`` and
``make eco1-macro-paths`` on the same build). They equal those of run
``signoff-15`` (``runs/eco.rst``). The cell power and cell area limits are
release 1.1's goals, which release 1.2 keeps. The picture in the README is
of this layout.

=================================== ========================= ================
Target (specification)              Limit                     Release 1.2
=================================== ========================= ================
Core clock period                   1.25 ns                   1.25 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +64.1 ps
Setup at TT                         5% OCV, 40 ps             +247.2 ps
Setup at FF                         5% OCV, 40 ps             +342.0 ps
Hold at FF                          8 ps uncertainty          +1.6 ps
Hold at SS                          8 ps uncertainty          +7.7 ps
Hold at TT                          8 ps uncertainty          +5.9 ps
Configuration clock                 2.5 ns, synchronous       met
Scan shift mode                     10 ns                     setup +7.13 ns
Throughput                          4.0 bins per cycle        4.00, 3.2 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles
Synthesized cells                   at most 96,000            48,489
Die area                            at most 25,265 um2        25,264.7 um2
Signal layers                       M1 to M7                  none on M8, M9
Static IR drop per rail             at most 3%                1.89% / 1.73%
SLVT share of instances             at most 28%               0.4%
Withdrawn 128x64 macros             none                      none
Line and branch coverage            at least 90%              99.8% / 99.0%
Mutants caught                      85% of 30, 70% of 20      100% / 95%
Power, workload at TT                                         78.28 mW
Standard cells' power, same run     at most 15.9 mW           9.66 mW
Cell area, hold buffers included    at most 9,838.6 um2       9,050.5 um2
Hold buffers (project's own figure) at most 1,888             1,387
Macro clock lead at FF              at least 20 ps            27.6 to 39.4 ps
Wire length                                                   362,122 um
Timed endpoints                                               59,629
=================================== ========================= ================

Power on the workload at TT is 78.28 mW, of which 68.62 mW in the macros,
against 78.39 mW in release 1.1. The patched testbench's workload run is not
the same run of cycles (4,331 ns against 4,321 ns), and leakage is 1.628 mW
in both. The final netlist's cells by kind (``make cell-kinds``, run as
``scripts/cell_kinds.py`` on ``build/eco1``) are in the table of release 1.1
below.

The ECO's own targets come from the sign-off's ``frozen`` check against
release 1.1's final layout, with goals at 1.5 times the specification's
estimate (section Release 1.2). The ``frozen`` check passed all seven items.

================================== ============= ==============
Figure                             Goal          Release 1.2
================================== ============= ==============
Cells added                        at most 33    18
Cells removed                      0             0
Cells resized                                    0
Start cells moved                  0             0
Nets routed again                  at most 105   56
Decap and filler cells removed     (ECO log)     21
================================== ============= ==============

The project's own checks of release 1.2 passed in ``make signoff`` of
``release-3``. They found the scan shift through all sixteen chains (14,342
flops, chain 2 949 and chain 15 131 flops), SLVT 232 of 53,809 instances,
clock skew 45.3 ps (``clk``) and 18.5 ps (``cfg_clk``) at SS, the LEF equal
to release 1.1's (564 pins, 620 shapes, the same size) and 1,014 Liberty arcs
at each corner, none new or lost. ``make hold-report`` and ``make
eco1-hold-report`` count 1,387 hold buffers in both releases (port 927,
scan 136, between 324).

Closed in release 1.2:

* The change itself, specified first (interface document, sections Patches
  with no engine, Discard slots, Errors and Requests that meet;
  specification, section Release 1.2), in the reference model, the RTL and
  the testbench, with the new cases inside the twelve runs
  (``runs/eco.rst``). Release 1.1's surviving mutant at ``aec_intake.sv``
  line 499 is now caught inside the twelve runs.
* The ECO of 15 gates and 3 scan flops by name. Each new cell takes the sites
  of the decap and filler cells it replaces, start cells stay locked
  throughout, only the 56 touched nets are routed again, and repair runs only
  on paths through the edit (none was needed). ``make eco1-equivalence``
  proves the ECO netlist equal to the patched RTL in the project's own target
  too.
* The checks of 1.2 on the ECO's layout (``make eco1-checks``, in ``make
  signoff``). They cover scan shift through all sixteen chains, the
  floorplan and scan targets, clock skew, SLVT share and withdrawn macros,
  the four-state check of the patched RTL, also seen to fail on an unreset
  bit 5 (``make eco1-xcheck``), hold buffers by class (1,387, as in 1.1), the
  LEF equal to 1.1's (``make eco1-check-lef-pins``), and the Liberty port
  arcs against 1.1's, each difference explained in the integration notes
  (``make eco1-compare-liberty``).
* The figures that moved on paths the edit does not touch (hold at SS 0.2 ps
  worse, the ``bs_valid`` output 0.3 ps, the ``scan_out[11]``,
  ``scan_out[13]`` and ``axi_rdata[17]`` Liberty arcs 0.4 to 0.9 ps) were
  traced net by net to coupling with wires that the ECO laid or routed again
  (run ``trace-1``, ``runs/eco.rst``). An earlier reading of the hold figure
  as a move of the mean clock arrival is withdrawn.
* Continuous integration (``.ci/run`` in a clean clone with an empty
  ``HOME``) passed on commit a07c0e3 in 12 minutes, with the patched copy's
  model tests, lock, design and bench and the unit benches added after the
  release, and on ee1c1fe, before them, in 10.6 minutes.
* The unit benches ``tb/unit/merge_tb.sv`` and ``tb/unit/csr_tb.sv`` exit
  non-zero on a failure and run in CI (``make check-merge-unit``, ``make
  check-csr-unit``), each seen failing once on a planted fault. After the
  release, ``tb/unit/intake_tb.sv`` and ``tb/unit/reset_tb.sv`` took the same
  form (``make check-intake-unit``, ``make check-reset-unit``, in CI). Their
  probes fail on an intake whose ``syn_next`` is inverted (935 errors) and on
  a reset warning one synchronizer stage late (2 errors). Neither bench is
  part of the sign-off, and no release input changed.
* After the release, ``eco/unit.patch`` turns the copy's
  ``tb/unit/csr_tb.sv`` into a bench of the patched CSR and monitor (``ID``
  0xAEC30204, bit 5 set, kept and cleared as ``ERROR`` bits are, its event
  winning over a clear in the same cycle, ``DROPPED`` beside ``MON_CLEAR``,
  each reset alone with drops and an access in the first cycle after it).
  ``make eco1-check-csr-unit`` runs it in CI, and its probe fails it with 6
  errors on a CSR that leaves bit 5 out of the clear. The root's
  ``check-csr-unit`` still tests release 1.1's CSR. The copy's other files
  are byte for byte those of the release run.
* Review rows H1 to H5 of ``doc/design_review.rst`` name the runs that cover
  them.

Release 1.1
===========

Release 1.1 changes the RTL for power only (specification, sections Clock
gating and RTL freeze). The locked testbench passes all twelve runs on the
RTL and on the synthesized and final netlists, and equivalence of RTL and
netlists holds.

Release 1.1 is commit 7bd13a2, signed off by its release run ``release-2``.
``make signoff`` built every stage from synthesis to GDS, ran the whole
sign-off in both modes at every corner on extracted parasitics, the
project's own checks and the hand-off views, and exited 0. The release run
then judged the same layout again with the release bars. Both printed
``SIGNOFF PASS aec: 29 passed``, and the two took 62 minutes together. Run
``signoff-11`` had renewed the record first, because cell area, power and
wire length moved well past the record's 2%. The release runs of 1.2 and 1.3
rebuilt this database under ``build/aec`` with the checksums of
``release-2``.

The figures come from ``release-2`` and are equal in ``release-3``. The cell
power and cell area limits are the goals of release 1.1.

=================================== ========================= ================
Target (specification)              Limit                     Release 1.1
=================================== ========================= ================
Core clock period                   1.25 ns                   1.25 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +63.9 ps
Setup at TT                         5% OCV, 40 ps             +247.1 ps
Setup at FF                         5% OCV, 40 ps             +341.9 ps
Hold at FF                          8 ps uncertainty          +1.6 ps
Hold at SS                          8 ps uncertainty          +7.9 ps
Hold at TT                          8 ps uncertainty          +5.9 ps
Configuration clock                 2.5 ns, synchronous       met
Scan shift mode                     10 ns                     setup +7.13 ns
Throughput                          4.0 bins per cycle        4.00, 3.2 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles
Synthesized cells                   at most 96,000            48,407
Die area                            at most 25,265 um2        25,264.7 um2
Signal layers                       M1 to M7                  none on M8, M9
Static IR drop per rail             at most 3%                1.89% / 1.73%
SLVT share of instances             at most 28%               0.4%
Withdrawn 128x64 macros             none                      none
Line and branch coverage            at least 90%              99.8% / 98.8%
Mutants caught                      85% of 30, 70% of 20      97% / 95%
Power, workload at TT                                         78.39 mW
Standard cells' power, same run     at most 15.9 mW           9.68 mW
Cell area, hold buffers included    at most 9,838.6 um2       9,048.0 um2
Hold buffers (project's own figure) at most 1,888             1,387
Macro clock lead at FF              at least 20 ps            27.6 to 39.4 ps
Wire length                                                   361,841 um
Timed endpoints                                               59,617
=================================== ========================= ================

Power on the workload at TT is 78.39 mW, of which 68.71 mW in the macros.
From release 1.0 to 1.1 the standard cells' share falls from 19.91 mW to
9.68 mW. The flops fall from 11.62 to 4.19 mW, the clock network from 5.66
to 3.33 mW and logic from 2.64 to 2.15 mW.

=========================== =========== =========== =========== =========== ===========
Cells (``make cell-kinds``) 1.0 synth.  1.1 synth.  1.0 final   1.1 final   1.2 final
=========================== =========== =========== =========== =========== ===========
Flops                       14,345      14,345      14,345      14,345      14,348
behind a clock gate         11,873      14,059      11,873      14,059      14,059
Clock gates                 27          124         27          124         124
Feedback cells              10,822      4,269       10,822      4,269       4,270
Output inverters            10,550      9,187       10,647      9,306       9,307
Hold buffers                0           0           1,888       1,387       1,387
Clock tree buffers          0           0           1,039       1,266       1,266
Other logic                 19,515      20,482      22,819      23,094      23,107
**standard cells**          55,259      48,407      61,587      53,791      53,809
=========================== =========== =========== =========== =========== ===========

The 1.2 column counts the ECO's final netlist. It holds the 3 new flops, the
sticky bit's next-state gate as a feedback cell, its output inverter and 13
other gates.

The project's own checks passed in ``release-2``. The outline starts at
utilization 0.4959 in the frozen 278 rows by 5,814 sites, SLVT is 232 of
53,791 instances (0.4%), neither withdrawn 128x64 macro is in the netlists or
the GDS, and the scan shift passes through all sixteen chains (14,339 flops).
The views stand alone (``make views``), with the LEF equal to release 1.0's
(``make check-lef-pins``).

Closed in release 1.1:

* Clock gating. The specification's section Clock gating lists every
  load-enabled group of release 1.0 with its bits, load rate on the workload,
  feedback cells, hold at FF without them and the decision, and the 97 gates
  with their enables, reset terms and test enable (``scan_en``). The
  standard cells' power on the workload falls by half, past the goal of a
  fifth, and the synthesized netlist comes to 48,407 cells, within 1% of the
  estimate of 48,000.
* Hold of the copy registers. Their gates are tapped early on their own tree,
  the input ports take their hold buffers on their own nets, and hold repair
  on the global routes pads only the ends that miss. Hold buffers fall from
  1,888 to 1,387, and macro inputs need none (``runs/clock_gating.rst``).
* The gates stand beside their registers. The outline, columns, macro places,
  pins and power grid of release 1.0 are kept, and the scan chains run in
  clock-tree order, starting and ending on balanced registers.
* Output inverters. The specification's section Size says why each class of
  output inverter stays (``make output-inverters``).
* Mutants of the gated RTL. Survivors that a port can show are caught by
  ``make check-ports`` (``runs/gated_rtl_verification.rst``), and the
  four-state check covers every clock gate's enable.
* The equivalence target is ``make equivalence``, and the review of release
  1.1 (rows G1 to G5 of ``doc/design_review.rst``) names the runs that cover
  it.

The sign-off left out, by its own notes, the memories, which are black boxes
taken as their LEF pins. LVS traced the GDS's metal and vias to the cells'
pins without extracting devices, since the kit has no LVS deck, and
equivalence compared the netlists with ``scan_en`` and ``test_mode`` at 0,
without the scan outputs. The mutant at ``aec_csr.sv`` line 331 survived
(seen only in test mode, ``runs/gated_rtl_verification.rst``).

Release 1.0
===========

Release 1.0 is the first release of the block at 800 MHz on the new memory
release. Each engine's context store is rebanked onto two
``fakeregfile_64x64`` macros, and the netlists and GDS hold no withdrawn
128x64 macro. The testbench measures a largest latency of 7 cycles against
the bound of 10.

Release 1.0 is commit 0ec9287, signed off by its release run ``release-1``.
``make signoff`` built every stage from synthesis to GDS, ran the whole
sign-off, the project's own checks and the hand-off views, and exited 0. The
release run then judged the same layout again with the release bars, and
both printed ``SIGNOFF PASS aec: 29 passed``. The two took 67 minutes
together. Run ``base-1`` of ``runs/clock_gating.rst`` rebuilt the release
from a clean clone with the same checksums.

The figures come from ``release-1``, and they equal those of ``signoff-7``
to the last digit, because the layout is the same file.

=================================== ========================= ================
Target (specification)              Limit                     Release 1.0
=================================== ========================= ================
Core clock period                   1.25 ns                   1.25 ns
Setup at SS, 0.63 V, 100 C          5% OCV, 40 ps             +108.0 ps
Setup at TT                         5% OCV, 40 ps             +283.2 ps
Setup at FF                         5% OCV, 40 ps             +368.7 ps
Hold at FF                          8 ps uncertainty          +5.7 ps
Hold at SS                          8 ps uncertainty          +16.3 ps
Hold at TT                          8 ps uncertainty          +9.3 ps
Configuration clock                 2.5 ns, synchronous       met
Scan shift mode                     10 ns                     setup +7.09 ns
Throughput                          4.0 bins per cycle        4.00, 3.2 Gbin/s
Latency to the first range update   at most 10 cycles         7 cycles
Synthesized cells                   at most 96,000            55,259
Die area                            at most 25,265 um2        25,264.7 um2
Signal layers                       M1 to M7                  none on M8, M9
Static IR drop per rail             at most 3%                1.94% / 1.77%
SLVT share of instances             at most 28%               0.6%
Withdrawn 128x64 macros             none                      none
Line and branch coverage            at least 90%              99.8% / 98.9%
Mutants caught                      85% of 30, 70% of 20      100% / 95%
Power, workload at TT                                         88.63 mW
Standard cells' power, same run                               19.91 mW
Cell area, hold buffers included                              9,838.6 um2
Hold buffers (project's own figure)                           1,888
Macro clock lead at FF              at least 20 ps            29 to 52 ps
Decap cells                                                   40,908
=================================== ========================= ================

Power on the workload at TT is 88.63 mW, of which 68.72 mW in the macros.
Release 1.0's cell area and hold buffer count are the limits of release 1.1
for those figures.

The project's own checks passed in the same run. The starting utilization
is 0.5290 on the 318.276 x 79.380 um die, SLVT is 384 of 61,587 instances
(0.6%), neither withdrawn 128x64 macro is in the synthesized, placed and
final netlists or the GDS, the scan shift passes through all sixteen chains
(14,339 flops), clock skew is 46.7 ps at SS and 28.8 ps at FF, and the
eleven views stand alone.

The sign-off left out, by its own notes, the memories, which are black boxes
taken as their LEF pins. LVS traced the GDS's metal and vias to the cells'
pins without extracting devices. The release DRC ran on 52 of the die's 256
windows, and 43,353 markers in 13 rules that the kit's own cells break too
were not judged. Equivalence compared the netlists with ``scan_en`` and
``test_mode`` at 0, without the scan outputs, and the mutant at
``aec_ctx_update.sv`` line 69 survived.
