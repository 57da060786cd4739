===========
Releases
===========

Release 1.8
===========

Release 1.8 is commit 00dfdcb. It changes the interface document alone, so
its layout and views are release 1.7's. Its release run ``release-9`` started
from a clean clone of that commit beside the locked files, with ``build/`` a
link to an empty folder, and ran at the pinned 8 threads of
``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec.toml --release --out build/signoff/release_aec
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec_900.toml --release --out build/signoff/release_g900
    signoff run signoff/aec_900_eco1.toml --release --out build/signoff/release_g9e
    signoff run signoff/aec_900_respin.toml --release --out build/signoff/release_respin

Each release run started once ``make signoff`` had printed that
configuration's verdict, one at a time beside it, so that no more than two
sign-off runs shared the machine. ``signoff lock`` passed in the clone before
the build. ``make signoff`` exited 0 after 242 minutes, with the three-seed
clock trial at 38.8, 44.4 and 46.8 ps of ``clk`` skew at SS, the respin's 15
views equal to the committed hand-off, the view timing check passing on the
views of all five builds and its probe failing the SS file timed at FF (hold
-2.42 ps). Its five verdicts, and those of the release runs with the release
bars and nothing in ``signoff/pending`` (``runs/excerpts/release_9.txt``)::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aec_900_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs' figures are those of ``release-8``, line for line. The
whole run took 242 minutes (15:02 to 19:04); the release run of
``aec_900_respin`` ended at 18:50, before ``make signoff`` finished its clock
trial and hand-off checks. The final DEF, netlist and GDS of every release
came out with ``release-8``'s checksums:

=========== ========== ========== ==========
Release     DEF        Netlist    GDS
=========== ========== ========== ==========
1.1         d60acc68   7383ef94   44aac06f
1.2         c8b8f21d   d3d25beb   b3e726dd
1.4         c104d416   f087aa86   d10b577a
1.5         a90c6577   031790eb   5018c621
1.6 to 1.8  8e17d61b   32f21fcb   e84d64c9
=========== ========== ========== ==========

Continuous integration (``.ci/run`` in a clean clone with an empty ``HOME``)
passed on e982407, the tools log excerpt after the release commit, in 24
minutes once the release run had ended, with the hand-off check and its
probe on the committed views.

Release 1.7
===========

Release 1.7 is commit ebc0972. Its release run ``release-8`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec.toml --release --out build/signoff/release_aec
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec_900.toml --release --out build/signoff/release_g900
    signoff run signoff/aec_900_eco1.toml --release --out build/signoff/release_g9e
    signoff run signoff/aec_900_respin.toml --release --out build/signoff/release_respin

Each release run started once ``make signoff`` had printed that
configuration's verdict, and the release runs went one at a time beside it, so
that no more than two sign-off runs shared the machine. ``signoff lock``
passed in the clone before the build. ``make signoff`` built and signed off
every release as in ``release-7``, and now wrote each build's views with an
SDC file for each mode and corner and timed each file at its corner (``make
check-view-timing``), compared the respin's views with the committed hand-off
(``make grade900-respin-handoff-same``) and timed the committed files with the
check's probe (``make grade900-respin-handoff-check``). It exited 0 after 254
minutes, with the three-seed clock trial at 38.8, 44.4 and 46.8 ps of ``clk``
skew as in ``release-7``, the hand-off comparison (``the 15 views equal the
committed hand-off``) and the check's probe failing the SS file timed at FF
(hold -2.42 ps).
Its five verdicts, and those of the release runs with the release bars and
nothing in ``signoff/pending`` (``runs/excerpts/release_8.txt``)::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aec_900_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 255 minutes. The final DEF, netlist and GDS of every
release came out with ``release-7``'s checksums, so release 1.7's layout is
release 1.6's:

=========== ========== ========== ==========
Release     DEF        Netlist    GDS
=========== ========== ========== ==========
1.1         d60acc68   7383ef94   44aac06f
1.2         c8b8f21d   d3d25beb   b3e726dd
1.4         c104d416   f087aa86   d10b577a
1.5         a90c6577   031790eb   5018c621
1.6 and 1.7 8e17d61b   32f21fcb   e84d64c9
=========== ========== ========== ==========

The view timing check passed on the views of all five builds with the
figures of runs ``views-17-1`` and ``views-17-2`` (``runs/handoff_sdc.rst``).
The sign-off runs took about 30 to 40 minutes each here, against 15 to 17 in
``release-7``, with two of them on the machine at once throughout.
Continuous integration (``.ci/run`` in a clean clone with an empty ``HOME``)
passed on 7f74b54 in 30 minutes, beside the release run, where it had taken
15 minutes alone on the machine before; it ran the hand-off check and its probe on the committed views. The later
commits change documents and add the two hand-off comparisons to ``make
signoff``, which this run ran.

A first start of this run on 286b918 was stopped by hand after ten minutes,
during release 1.1's sign-off inside ``make signoff``, to take in a
correction of the interface document; nothing of it was kept.

Release 1.6
===========

Release 1.6 is commit 16cb0f0. Its release run ``release-7`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec.toml --release --out build/signoff/release_aec
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec_900.toml --release --out build/signoff/release_g900
    signoff run signoff/aec_900_respin.toml --release --out build/signoff/release_respin
    signoff run signoff/aec_900_eco1.toml --release --out build/signoff/release_g9e

Each release run of an earlier configuration started as soon as ``make
signoff`` had printed that configuration's verdict, beside it, so that no
more than two sign-off runs shared the machine; the respin's and release
1.5's ran side by side once ``make signoff`` had ended.

``signoff lock`` passed in the clone before the build, with
``signoff/aec_900_respin.limits.toml`` among the locked files. ``make
signoff`` built and signed off releases 1.1, 1.2, 1.4 and 1.5 as in
``release-6``, then made the respin's copy, built it from synthesis to GDS,
ran the whole sign-off of ``signoff/aec_900_respin.toml`` and the respin's
own checks (equivalence, scan, four-state, views, LEF against release 1.1's,
Liberty against release 1.5's built in the same run, macros against release
1.2's, spare check, spares' reach, dont-touch, clock report, port hold
comparison, power breakdown, and the three-seed clock trial), and exited 0
after 122 minutes. Its exit code was read by attaching ``strace`` to the make
process (``+++ exited with 0 +++``), since the shell that started it had
been stopped by mistake when the release runs were rearranged; its log has
no make error line. Its five verdicts::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aec_900_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs judged the five layouts again with the release bars and
nothing in ``signoff/pending`` (``runs/excerpts/release_7.txt``)::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aec_900_respin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 123 minutes. The final DEF, netlist and GDS came out
with these SHA-256 checksums (first eight digits), those of releases 1.1,
1.2, 1.4 and 1.5 equal to ``release-2``'s, ``release-3``'s, ``release-5``'s
and ``release-6``'s, and release 1.6's equal to the build that
``signoff-g9r-1`` recorded and to the GDS of the committed hand-off views:

=========== ========== ========== ==========
Release     DEF        Netlist    GDS
=========== ========== ========== ==========
1.1         d60acc68   7383ef94   44aac06f
1.2         c8b8f21d   d3d25beb   b3e726dd
1.4         c104d416   f087aa86   d10b577a
1.5         a90c6577   031790eb   5018c621
1.6         8e17d61b   32f21fcb   e84d64c9
=========== ========== ========== ==========

The three-seed clock trial in ``make signoff`` gave 38.8, 44.4 and 46.8 ps
of ``clk`` skew at SS, as in run ``r16-f``. Continuous integration
(``.ci/run`` in a clean clone with an empty ``HOME``) passed on 57da41f in
15 minutes, with the respin's front checks, its flow through global
placement, equivalence, early run, floorplan and spare checks and the new
probes; the later commits add run records only. The release commit's README
named its own commit as ``RELEASE_COMMIT``, a placeholder left in; the record
commit after it names 16cb0f0.

A first start of this run, on commit 57da41f (the same flow and
configurations; the later commits add run records and README lines only),
ran three sign-off runs at once beside ``make signoff``, and the machine's
memory ran out: the kernel stopped release 1.2's sign-off inside ``make
signoff`` (``Killed ... signoff run signoff/aec_eco1.toml``, exit 137) and
its release run. Release 1.1 had printed SIGNOFF PASS in both. The run was
stopped and started again from a new clone with at most two sign-off runs at
once; nothing of the first start was kept.

Release 1.5
===========

Release 1.5 is commit f5bf5aa. Its release run ``release-6`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec_900_eco1.toml --release --out build/signoff/release_g9e
    signoff run signoff/aec_900.toml --release --out build/signoff/release_900
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec.toml --release --out build/signoff/release_aec

``signoff lock`` passed in the clone before the build, with
``signoff/aec_900_eco1.limits.toml`` among the locked files. ``make signoff``
built and signed off releases 1.1, 1.2 and 1.4 as in ``release-5``, then
checked release 1.4's final DEF, netlist and GDS against release-5's
checksums, made release 1.5's patched copy and its synthesis, ran the change
on release 1.4's base, the whole sign-off of ``signoff/aec_900_eco1.toml``
and the change's own checks and probes, and exited 0 after 86 minutes
(``runs/excerpts/release_6_make_signoff.txt``). Its four verdicts::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release runs then judged the four layouts again with the release bars
and nothing in ``signoff/pending``: release 1.5's and release 1.4's side by
side, in 20 minutes each, then release 1.2's and release 1.1's side by side,
in 17 and 19 minutes (``runs/excerpts/release_6.txt``). Their last
lines::

    SIGNOFF PASS aec_900_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 126 minutes. The final DEF, netlist and GDS came out
with these SHA-256 checksums (first eight digits), those of releases 1.1,
1.2 and 1.4 equal to ``release-2``'s, ``release-3``'s and ``release-5``'s,
and release 1.5's equal to the build that ``signoff-g9e-1`` recorded:

=========== ========== ========== ==========
Release     DEF        Netlist    GDS
=========== ========== ========== ==========
1.1         d60acc68   7383ef94   44aac06f
1.2         c8b8f21d   d3d25beb   b3e726dd
1.4         c104d416   f087aa86   d10b577a
1.5         a90c6577   031790eb   5018c621
=========== ========== ========== ==========

Release 1.5's figures in the release run equal those of ``signoff-g9e-1``:
setup +80.7 ps at SS, hold +5.1 ps at FF, 13 nets rerouted and no cell
added, removed, moved or resized, 88.35 mW at TT, wire length 378,821 um.
Its goals and record passed. Its own checks in ``make signoff`` passed: the
terms of the change and their probe, both proofs of equivalence with the
patched RTL, the scan shift through all sixteen chains, the four-state
check, the views, the LEF against release 1.1's, 1,014 Liberty arcs against
release 1.4's built in the same run, the macros against release 1.2's, the
spare check with the spares in use and its probe, dont-touch and its probe,
the hold buffers equal to release 1.4's, the masks (V1, M2 to M4 and their
vias differ) and their probe, the change's estimated and routed timing, the
CSR unit bench and its probe, SLVT 0.6%, ``clk`` skew 44.7 ps at SS and the
floorplan and scan check.

A first start of this run, on commit d437185, stopped in ``make signoff``
after 53 minutes, when release 1.4 had signed off: release 1.5's stamp of
its change listed the patched copy's stamp among its inputs without making
the copy first, which a working tree that already held the copy had hidden
(``sha256sum: build/aec_900_eco1/src/.stamp: No such file or directory``).
Commit f5bf5aa adds that prerequisite, and the change was then built from an
empty release 1.5 folder in the working tree with the same checksums before
this run started. Nothing of the first start was kept.

Continuous integration (``.ci/run`` in a clean clone with an empty ``HOME``)
passed on d437185 in 15 minutes, beside the first start, with release 1.5's
front checks, CSR unit bench and probe, and on the record commit e1c1c44 in
14 minutes.

Release 1.4
===========

Release 1.4 is commit 7ffe538. Its release run ``release-5`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec_900.toml --release --out build/signoff/release_900
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec.toml --release --out build/signoff/release

``signoff lock`` passed in the clone before the build, with the grade's
patches ``grade900/design.patch`` and ``grade900/tb.patch`` among the locked
files. ``make signoff`` built release 1.1 from synthesis to GDS and ran its
whole sign-off, its own checks and views; it then made release 1.2's patched
copy, ran the ECO on release 1.1's final database and release 1.2's whole
sign-off and checks; it then made the grade's copy, built the grade's base
with its spare cells from synthesis to GDS (``make grade900``), ran the whole
sign-off of ``signoff/aec_900.toml``, the grade's own checks, the spare
check, the macro comparison with release 1.2, the spares' reach and the
three probes of those checks, and exited 0 after 48 minutes. Its three
verdicts::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs then judged the same three layouts again with the release
bars and nothing in ``signoff/pending``; the grade's and release 1.2's ran
side by side, in 16 and 15 minutes, then release 1.1's in 10 minutes. Their
last lines::

    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 75 minutes, against 162 for ``release-4``, on a machine
of the same kind with the same tool versions; a continuous integration run
(``.ci/run`` in a clean clone with an empty ``HOME``, exit 0) took 10
minutes on the same machine at the same time, against 21 for the one on
bc48493, also beside a release run. A first start of this run, on commit bc48493, ended with the
machine after ``make signoff`` had printed release 1.1's verdict; nothing of
it was kept, and commit 7ffe538 adds one paragraph to ``runs/spares.rst``.

Every figure of the grade's release run equals that of ``spares-5`` and of
``signoff-g900-3``, whose record it judged: setup +80.7 ps at SS, hold
+5.1 ps at FF, cell area 9,273.7 um2, wire length 378,794 um, power
88.35 mW at TT, 48,343 synthesized cells. Its goals and record passed (3 of 3
and 17 of 17 items).

The grade's project checks passed in ``make signoff``: outline at 49.65%,
SLVT 332 of 55,430 instances (0.6%), no withdrawn macro in its netlists or
GDS, the scan shift through all sixteen chains (14,342 flops, the 77 spare
flops left out by name), ``clk`` skew 44.7 ps at SS and 30.0 ps at FF over
the balanced registers, the floorplan and scan check (77 spare flops off the
chains), 1,942 hold buffers (port 1,104, scan 254, between 564, within 20),
the four-state check of its RTL, its synthesized, placed and final netlists
equal to release 1.2's patched RTL (four proofs, each exit 0; the copy's RTL
equal to release 1.2's byte for byte), its LEF equal to release 1.1's (564
pins, 620 shapes, the same size), 1,014 Liberty arcs at each corner against
release 1.2's, none new or lost, the outline, 12 macros and 564 pins equal
to release 1.2's final DEF, the spare check (970 spares, 111.67 um2, 1.75%
of the standard cells and 1.20% of their area, every group in its region,
tied, clocked from ``clk`` and with pin access), and the spares' reach
(28 groups, 7 kinds, no negative slack left). The three probes failed their
bad inputs as planned. The excerpts are ``excerpts/release_5_make_signoff.txt``
and ``excerpts/release_5.txt``, and the tools' own lines of the same run are
in the tools folder's log excerpts.

The final files of ``release-5`` (SHA-256). Releases 1.1 and 1.2 came out
with the checksums of ``release-2`` and ``release-3``, and the grade's base
with those of ``signoff-g900-3``'s build. The grade of release 1.3 is
rebuilt from its own commit 8b3ecb2, with ``release-4``'s checksums (run
``r13-1``):

======================================= ==================================================================
File                                    SHA-256
======================================= ==================================================================
``build/aec/final/aec_final.def``       ``d60acc68b46b5f0b299060ce622be58af39dbdb30924a47fb57cf5b70b5f8b3a``
``build/aec/final/aec_final.v``         ``7383ef94b55a7163f0f9ca46a356afd3db7c5de88ffc3a5e943067b93e90dfb7``
``build/aec/final/aec_final.gds``       ``44aac06ff0c0cedbdd80707f8077d5aabcca5c1771a1a511349305abae0d4d3b``
``build/eco1/final/aec_final.def``      ``c8b8f21d35d9b9d505c20e10819ff3f7aa98cf31af3e7377dd4a7539b602e921``
``build/eco1/final/aec_final.v``        ``d3d25bebd00bd05df7f0904f97c53f990ce049b22fd1f97fdbf4cdf9d7096a16``
``build/eco1/final/aec_final.gds``      ``b3e726dd4d1f8c2b908fd7658de41697e38338fe96851df59b5adf5ab1aecbdb``
``build/aec_900/final/aec_final.def``   ``c104d416e76f144942ce30add2a1b0b410098b912988915a654f4d7c856ea9b0``
``build/aec_900/final/aec_final.v``     ``f087aa8698c1870d51d39f7a55cffe03608df82082acdc8f5d56842a00591d84``
``build/aec_900/final/aec_final.gds``   ``d10b577aba7272a1fbd82ef7bf0af2bf08b13ccf04e679ef2a94a6b546f29e90``
======================================= ==================================================================

What the sign-off left out, by its own notes, is as for the earlier releases:
the memories are black boxes, LVS traced metal and vias to the cells' pins
without extracting devices, equivalence held ``scan_en`` and ``test_mode`` at
0 without the scan outputs, and power and IR drop rest on the macros'
typical-only views and the specification's macro power scaled by 9/8. The
sign-off checks no spare cell by name: the spare check and the spares' reach
are the project's own. The control mutant at ``aec_csr.sv`` line 331
survives in the grade's copy as in release 1.2.

Release 1.3
===========

Release 1.3 is commit 8b3ecb2. Its release run ``release-4`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec_900.toml --release --out build/signoff/release_900
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec.toml --release --out build/signoff/release

``make signoff`` built release 1.1 from synthesis to GDS and ran its whole
sign-off, its own checks and views; it then made release 1.2's patched copy,
ran the ECO on release 1.1's final database and release 1.2's whole sign-off
and checks; it then made the grade's copy, built the grade from synthesis to
GDS (``make grade900``), ran the whole sign-off of ``signoff/aec_900.toml``
and the grade's own checks, and exited 0 after 95 minutes. Its three
verdicts::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs then judged the same three layouts again with the release
bars and nothing in ``signoff/pending``; the grade's and release 1.2's ran
side by side, then release 1.1's. Their last lines::

    SIGNOFF PASS aec_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's and release 1.2's release runs took 42 and 38 minutes side by
side, release 1.1's 25 minutes after them. Every figure of the grade's
release run equals that of ``signoff-g900-2``, whose record it judged.

The grade's project checks passed in ``make signoff``: outline at 49.65%,
SLVT 385 of 54,274 instances (0.7%), no withdrawn macro in its netlists or
GDS, the scan shift through all sixteen chains (14,342 flops), ``clk`` skew
37.6 ps at SS and 30.1 ps at FF over the balanced registers, the floorplan
and scan check, 1,409 hold buffers, the four-state check of its RTL, its
synthesized, placed and final netlists equal to release 1.2's patched RTL
(four proofs, each exit 0; the copy's RTL equal to release 1.2's byte for
byte), its LEF equal to release 1.1's (564 pins, 620 shapes, the same size)
and 1,014 Liberty arcs at each corner against release 1.2's, none new or
lost. The excerpts are ``excerpts/release_4_make_signoff.txt`` and
``excerpts/release_4.txt``, and the tools' own lines of the same run are in
the tools folder's log excerpts.

The final files of ``release-4`` (SHA-256). Releases 1.1 and 1.2 came out
with the checksums of ``release-2`` and ``release-3``, and the grade with
those of runs ``signoff-g900-1`` and ``signoff-g900-2``:

======================================= ==================================================================
File                                    SHA-256
======================================= ==================================================================
``build/aec/final/aec_final.def``       ``d60acc68b46b5f0b299060ce622be58af39dbdb30924a47fb57cf5b70b5f8b3a``
``build/aec/final/aec_final.v``         ``7383ef94b55a7163f0f9ca46a356afd3db7c5de88ffc3a5e943067b93e90dfb7``
``build/aec/final/aec_final.gds``       ``44aac06ff0c0cedbdd80707f8077d5aabcca5c1771a1a511349305abae0d4d3b``
``build/eco1/final/aec_final.def``      ``c8b8f21d35d9b9d505c20e10819ff3f7aa98cf31af3e7377dd4a7539b602e921``
``build/eco1/final/aec_final.v``        ``d3d25bebd00bd05df7f0904f97c53f990ce049b22fd1f97fdbf4cdf9d7096a16``
``build/eco1/final/aec_final.gds``      ``b3e726dd4d1f8c2b908fd7658de41697e38338fe96851df59b5adf5ab1aecbdb``
``build/aec_900/final/aec_final.def``   ``ae075d90b1ad213674effcff83ace0843bcfe757e8e0aba5f3c6c1196c56629d``
``build/aec_900/final/aec_final.v``     ``523dd84472a319bc64976b8fc4e861ed2e48489bb9a254a9a1038f753d7fc95a``
``build/aec_900/final/aec_final.gds``   ``2f9b5931ca0f9880406b4a8fc95ae3562d9e6282492520e499badeed271621b2``
======================================= ==================================================================

What the sign-off left out, by its own notes, is as for the earlier releases:
the memories are black boxes, LVS traced metal and vias to the cells' pins
without extracting devices, equivalence held ``scan_en`` and ``test_mode`` at
0 without the scan outputs, and power and IR drop rest on the macros'
typical-only views and the specification's macro power scaled by 9/8. The
control mutant at ``aec_csr.sv`` line 331 survives in the grade's copy as in
release 1.2.

Release 1.2
===========

Release 1.2 is commit c4cddc4. Its release run ``release-3`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec_eco1.toml --release --out build/signoff/release_eco1
    signoff run signoff/aec.toml --release --out build/signoff/release

``make signoff`` built release 1.1 from synthesis to GDS and ran its whole
sign-off, its own checks and views; it then applied the patches of ``eco/``
to a copy under ``build/eco1/src``, ran the ECO on release 1.1's final
database (``make eco1``), synthesized the patched RTL, ran the whole sign-off
of ``signoff/aec_eco1.toml`` and the ECO's own checks, and exited 0 after 57
minutes. Both release runs then judged the same two layouts again with the
release bars and nothing in ``signoff/pending``, in 22 minutes each; each
printed the verdict of its configuration in the step before. Their last
lines::

    SIGNOFF PASS aec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration's frozen check passed all seven items (ports, pins,
pin order, outline, placement and clock tree unchanged, and no ``except``
name that matches nothing), and its goals::

    cell_power_mw 9.6605 (at most 15.9)      cell_area_um2 9050.5 (at most 9838.6)
    cells_added 18 (at most 33)              cells_removed 0 (at most 0)
    cells_moved 0 (at most 0)                nets_rerouted 56 (at most 105)

The full lists are in ``excerpts/release_3_make_signoff.txt``,
``excerpts/release_3_eco1.txt`` and ``excerpts/release_3.txt``; the tools'
own lines of the same run (synthesis figures and equivalence verdicts) are in
the tools folder's log excerpts. The records are those that runs
``signoff-11`` (release 1.1) and ``signoff-15`` (release 1.2) wrote from the
same layouts. The project's own checks of release 1.2 passed in
``make signoff``: the equivalence of the ECO netlist with the patched RTL in
two proofs, both exit 0; the four-state check of the patched RTL (no control
output, AXI read data or clock gate enable unknown after reset); the scan
shift simulation through all sixteen chains (14,342 flops; chain 2 949 and
chain 15 131 flops); SLVT 232 of 53,809 instances; neither withdrawn macro in
the netlists or the GDS; chains by clock; clock skew 45.3 ps (``clk``) and
18.5 ps (``cfg_clk``) at SS; the eleven views standing alone; the LEF equal
to release 1.1's (564 pins, 620 shapes, the same size); and 1,014 Liberty
arcs at each corner, none new or lost. ``make hold-report`` and ``make
eco1-hold-report`` on the same build count 1,387 hold buffers in both
releases (port 927, scan 136, between 324).

What the sign-off left out, by its own notes, is as for release 1.1 (below):
the memories are black boxes, LVS traced metal and vias to the cells' pins
without extracting devices, equivalence held ``scan_en`` and ``test_mode`` at
0 without the scan outputs. The control mutant at ``aec_csr.sv`` line 331
still survives (``eco.rst``).

Before and after
----------------

Both columns come from the two release runs of ``release-3`` (release 1.1's
from ``signoff/aec.toml --release``, release 1.2's from
``signoff/aec_eco1.toml --release``); release 1.1's equal those of its own
release run ``release-2`` to the last digit, since the layout is the same
file.

===================================== ========================== ==========================
Figure                                release 1.1 (release-3)    release 1.2 (release-3)
===================================== ========================== ==========================
setup slack, func SS / TT / FF        +63.9 / +247.1 / +341.9 ps +64.1 / +247.2 / +342.0 ps
hold slack, func FF / SS / TT         +1.6 / +7.9 / +5.9 ps      +1.6 / +7.7 / +5.9 ps
setup slack, shift SS                 +7.13 ns                   +7.13 ns
throughput                            4.00 bins per cycle        4.00 bins per cycle
largest latency                       7 cycles (bound 10)        7 cycles (bound 10)
die area                              25,264.7 um2               25,264.7 um2
static IR drop VDD / VSS              1.89% / 1.73%              1.89% / 1.73%
power, workload at TT                 78.39 mW                   78.28 mW
macros                                68.71 mW                   68.62 mW
standard cells (goal at most 15.9 mW) 9.68 mW                    9.66 mW
cell area (goal at most 9,838.6 um2)  9,048.0 um2                9,050.5 um2
synthesized cells (without macros)    48,407                     48,489
registers                             14,345                     14,348
placed cells (no fill, decap or tap)  53,791                     53,809
cells added, removed, resized, moved                             18, 0, 0, 0
nets rerouted (goal at most 105)                                 56
decap and filler cells removed                                   21
hold buffers                          1,387                      1,387
wire length                           361,841 um                 362,122 um
timed endpoints                       59,617                     59,629
line and branch coverage              99.8% and 98.8%            99.8% and 99.0%
mutants caught                        97% and 95%                100% and 95%
===================================== ========================== ==========================

Power on the workload is lower in release 1.2 because its testbench's
workload run is not the same run of cycles (4,331 ns against 4,321 ns, with
the new cases inside the existing runs); leakage is 1.628 mW in both. Every slack item of the two runs, from
``python3 scripts/slack_table.py`` on the two reports:

===================== ======== ======== =========== =======================================================================
Item                  1.1 (ps) 1.2 (ps) change (ps) path (1.2)
===================== ======== ======== =========== =======================================================================
setup/func/SS         +63.9    +64.1    +0.2        syn_patch[3] to intake.next_q[1]$_DFF_P_/D
output_setup/func/SS  +245.6   +245.3   -0.3        core_reset_sync.stage[2]$_DFF_P_/QN to bs_valid
hold/func/SS          +7.9     +7.7     -0.2        scan_in[8] to engine[0].core.u_packer.g_word[3].tag[2]$_DFF_P_/SI
output_hold/func/SS   +79.4    +79.4    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/func/SS   +563.7   +563.7   +0.0        engine[2].core.u_ctx_update.s6_ctx[0]$_DFF_P_/CLK
min_period/func/SS    +1093.0  +1093.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
setup/func/TT         +247.1   +247.2   +0.1        syn_patch[3] to intake.next_q[1]$_DFF_P_/D
output_setup/func/TT  +368.1   +368.0   -0.1        core_reset_sync.stage[2]$_DFF_P_/QN to bs_valid
hold/func/TT          +5.9     +5.9     +0.0        syn_patch[7] to intake.skid_tag[7]$_DFF_P_/D
output_hold/func/TT   +53.8    +53.8    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/func/TT   +582.9   +582.9   +0.0        engine[2].core.u_ctx_update.s6_ctx[0]$_DFF_P_/CLK
min_period/func/TT    +1093.0  +1093.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
setup/func/FF         +341.9   +342.0   +0.1        syn_patch[3] to intake.next_q[1]$_DFF_P_/D
output_setup/func/FF  +438.8   +438.7   -0.1        core_reset_sync.stage[2]$_DFF_P_/QN to bs_valid
hold/func/FF          +1.6     +1.6     +0.0        syn_patch[7] to intake.skid_tag[7]$_DFF_P_/D
output_hold/func/FF   +38.3    +38.3    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/func/FF   +593.0   +593.0   +0.0        engine[2].core.u_ctx_update.s6_ctx[0]$_DFF_P_/CLK
min_period/func/FF    +1093.0  +1093.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
output_setup/shift/SS +7134.4  +7134.4  +0.0        engine[3].core.u_front.u_binarizer.tag[2]$_DFF_P_/QN to scan_out[8]
setup/shift/SS        +7169.3  +7169.3  +0.0        scan_in[12] to engine[0].core.u_packer.g_word[3].data[93]$_DFF_P_/SI
hold/shift/SS         +7.9     +7.7     -0.2        scan_in[8] to engine[0].core.u_packer.g_word[3].tag[2]$_DFF_P_/SI
output_hold/shift/SS  +79.4    +79.4    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/shift/SS  +4906.0  +4906.0  +0.0        csr.error_clear_cfg_q[0]$_DFF_P_/CLK
min_period/shift/SS   +9843.0  +9843.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
output_setup/shift/TT +7235.8  +7236.7  +0.9        engine[3].core.u_ctx_store.recent_pnum[2][1]$_DFF_P_/QN to scan_out[13]
setup/shift/TT        +7251.8  +7251.8  +0.0        scan_in[12] to engine[0].core.u_packer.g_word[3].data[93]$_DFF_P_/SI
hold/shift/TT         +5.9     +5.9     +0.0        syn_patch[7] to intake.skid_tag[7]$_DFF_P_/D
output_hold/shift/TT  +53.8    +53.8    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/shift/TT  +4953.8  +4953.8  +0.0        csr.error_clear_cfg_q[0]$_DFF_P_/CLK
min_period/shift/TT   +9843.0  +9843.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
output_setup/shift/FF +7282.7  +7283.6  +0.9        engine[3].core.u_ctx_store.recent_pnum[2][1]$_DFF_P_/QN to scan_out[13]
setup/shift/FF        +7299.7  +7299.7  +0.0        scan_in[12] to engine[0].core.u_packer.g_word[3].data[93]$_DFF_P_/SI
hold/shift/FF         +1.6     +1.6     +0.0        syn_patch[7] to intake.skid_tag[7]$_DFF_P_/D
output_hold/shift/FF  +38.3    +38.3    -0.0        csr.bresp_q[0]$_DFFE_PP_/QN to axi_bresp[0]
pulse_width/shift/FF  +4968.0  +4968.0  +0.0        engine[2].core.u_ctx_update.s6_ctx[0]$_DFF_P_/CLK
min_period/shift/FF   +9843.0  +9843.0  +0.0        engine[0].core.u_ctx_store.g_bank[0].u_ctx_ram.u_ram/rclk
===================== ======== ======== =========== =======================================================================

The items that are worse in release 1.2 move by 0.3 ps or less, on paths
that the edit does not touch. Run ``trace-1`` (``eco.rst``, Changes on
untouched paths) traced the two largest, ``hold`` at SS and
``output_setup`` at SS, to coupling with wires that the ECO laid or routed
again next to an unchanged net.

Checksums
---------

The final files of ``release-3`` (SHA-256) at the pinned thread count of 8.
Release 1.1's three equal those of ``release-2`` (below), so ``make``
rebuilt release 1.1 exactly. Release 1.2's three are the reference for a
rebuild of this release; no earlier run recorded checksums of the ECO's
files.

======================================== ==================================================================
File                                     SHA-256
======================================== ==================================================================
``build/aec/final/aec_final.def``        ``d60acc68b46b5f0b299060ce622be58af39dbdb30924a47fb57cf5b70b5f8b3a``
``build/aec/final/aec_final.v``          ``7383ef94b55a7163f0f9ca46a356afd3db7c5de88ffc3a5e943067b93e90dfb7``
``build/aec/final/aec_final.gds``        ``44aac06ff0c0cedbdd80707f8077d5aabcca5c1771a1a511349305abae0d4d3b``
``build/eco1/final/aec_final.def``       ``c8b8f21d35d9b9d505c20e10819ff3f7aa98cf31af3e7377dd4a7539b602e921``
``build/eco1/final/aec_final.v``         ``d3d25bebd00bd05df7f0904f97c53f990ce049b22fd1f97fdbf4cdf9d7096a16``
``build/eco1/final/aec_final.gds``       ``b3e726dd4d1f8c2b908fd7658de41697e38338fe96851df59b5adf5ab1aecbdb``
======================================== ==================================================================

Release 1.1
===========

Release 1.1 is commit 7bd13a2. Its release run ``release-2`` started from a
clean clone of that commit beside the locked files, with ``build/`` a link to
an empty folder, and ran at the pinned 8 threads of ``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec.toml --release --out build/signoff/release

``make signoff`` built every stage from synthesis to GDS, ran the whole
sign-off, the project's own checks and the hand-off views, and exited 0. The
release run then judged the same layout again with the release bars and
nothing in ``signoff/pending``. Both printed the same verdict, and the two
took 62 minutes together. The lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The full lists are in ``excerpts/release_2_make_signoff.txt`` and
``excerpts/release_2.txt``. The record is the one that run ``signoff-11``
renewed from the same layout (``clock_gating.rst``). The project's own checks
passed in the same run: outline (starting utilization 0.4959 in the frozen
278 rows by 5,814 sites), SLVT 232 of 53,791 instances (0.4%), neither
withdrawn 128x64 macro in the netlists or the GDS, the scan shift simulation
through all sixteen chains (14,339 flops), clock skew of the balanced
registers and the leads of the early-tapped ones, and the eleven views
standing alone.

What the sign-off left out, by its own notes: the memories are black boxes
taken as their LEF pins and their timing and power are estimates from
typical views; LVS traced the GDS's metal and vias to the cells' pins without
extracting devices, since the kit has no LVS deck; equivalence compared the
netlists with ``scan_en`` and ``test_mode`` at 0, without the scan outputs;
and the mutant at ``aec_csr.sv`` line 331 survived (seen only in test mode,
``gated_rtl_verification.rst``).

Before and after
----------------

Release 1.0's figures are those of its release run ``release-1`` (below);
the cells by kind of both releases come from ``make cell-kinds``, and the
power by kind from the sign-off's own figures at TT on the workload run.

===================================== =========================== ==========================
Figure                                release-1 (1.0)             release-2 (1.1)
===================================== =========================== ==========================
setup slack, func SS / TT / FF        +108.0 / +283.2 / +368.7 ps +63.9 / +247.1 / +341.9 ps
hold slack, func FF / SS / TT         +5.7 / +16.3 / +9.3 ps      +1.6 / +7.9 / +5.9 ps
setup slack, shift SS                 +7.09 ns                    +7.13 ns
throughput                            4.00 bins per cycle         4.00 bins per cycle
largest latency                       7 cycles (bound 10)         7 cycles (bound 10)
die area                              25,264.7 um2                25,264.7 um2
static IR drop VDD / VSS              1.94% / 1.77%               1.89% / 1.73%
power, workload at TT                 88.63 mW                    78.39 mW
macros                                68.72 mW                    68.71 mW
standard cells (goal at most 15.9 mW) 19.91 mW                    9.68 mW
flops (sequential)                    11.62 mW                    4.19 mW
clock network                         5.66 mW                     3.33 mW
logic (combinational)                 2.64 mW                     2.15 mW
cell area (goal at most 9,838.6 um2)  9,838.6 um2                 9,048.0 um2
synthesized cells                     55,259                      48,407
placed cells (no fill, decap or tap)  61,587                      53,791
flops                                 14,345                      14,345
flops behind a clock gate             11,873 (82.8%)              14,059 (98.0%)
clock gates                           27                          124
feedback cells                        10,822                      4,269
output inverters (final)              10,647                      9,306
clock tree buffers                    1,039                       1,266
hold buffers                          1,888                       1,387
decap cells                           40,908                      41,281
line and branch coverage              99.8% and 98.9%             99.8% and 98.8%
mutants caught                        100% and 95%                97% and 95%
===================================== =========================== ==========================

The final files of ``release-2`` (SHA-256), which ``make`` rebuilds from the
committed files at the pinned thread count of 8. The work tree build of run
``signoff-11`` gave the same three checksums:

=================================== ==================================================================
File                                SHA-256
=================================== ==================================================================
``build/aec/final/aec_final.def``   ``d60acc68b46b5f0b299060ce622be58af39dbdb30924a47fb57cf5b70b5f8b3a``
``build/aec/final/aec_final.v``     ``7383ef94b55a7163f0f9ca46a356afd3db7c5de88ffc3a5e943067b93e90dfb7``
``build/aec/final/aec_final.gds``   ``44aac06ff0c0cedbdd80707f8077d5aabcca5c1771a1a511349305abae0d4d3b``
=================================== ==================================================================

Release 1.0
===========

Release 1.0 is commit 0ec9287. Its release run ``release-1``
started from a clean clone of that commit beside the locked files, with
``build/`` a link to an empty folder, and ran at the pinned 8 threads of
``flow/settings.tcl``::

    make signoff
    signoff run signoff/aec.toml --release --out build/signoff/release

``make signoff`` built every stage from synthesis to GDS, ran the whole
sign-off, the project's own checks and the hand-off views, and exited 0. The
release run then judged the same layout again with the release bars and
nothing in ``signoff/pending``. Both printed the same verdict, and the two
took 67 minutes together. The lines of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 449 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The full lists are in ``excerpts/release_1_make_signoff.txt`` and
``excerpts/release_1.txt``.

Results
=======

The figures equal those of ``signoff-7`` to the last digit, because the
layout is the same file.

=============================== ===================================
Figure                          release-1
=============================== ===================================
setup slack, func SS / TT / FF  +108.0 / +283.2 / +368.7 ps
hold slack, func FF / SS / TT   +5.7 / +16.3 / +9.3 ps
setup slack, shift SS           +7.09 ns
throughput                      4.00 bins per cycle
largest latency                 7 cycles (bound 10)
die area                        25,264.7 um2
static IR drop VDD / VSS        1.94% / 1.77%
power, workload at TT           88.6 mW (68.7 mW in the macros)
synthesized cells               55,259
placed cells                    61,587 (no fill, decap or tap)
hold buffers                    1,888
decap cells                     40,908
line and branch coverage        99.8% and 98.9%
mutants caught                  100% and 95%
=============================== ===================================

The project's own checks passed in the same run: starting utilization 0.5290
on the 318.276 x 79.380 um die, SLVT 384 of 61,587 instances (0.6%), neither
withdrawn 128x64 macro in the synthesized, placed and final netlists or the
GDS, the scan shift simulation through all sixteen chains (14,339 flops),
clock skew 46.7 ps at SS and 28.8 ps at FF, and the eleven views standing
alone.

What the sign-off left out, by its own notes: the memories are black boxes
taken as their LEF pins and their timing and power are estimates from
typical views; LVS traced the GDS's metal and vias to the cells' pins without
extracting devices, since the kit has no LVS deck; the release DRC ran on 52
of the die's 256 windows, and 43,353 markers in 13 rules that the kit's own
cells break too were not judged; equivalence compared the netlists with
``scan_en`` and ``test_mode`` at 0, without the scan outputs; and the mutant
at ``aec_ctx_update.sv`` line 69 survived.

Rebuilt files
=============

The routed database is handed over as ``make`` builds it and is never
committed. The release run's final files (SHA-256):

=================================== ==================================================================
File                                SHA-256
=================================== ==================================================================
``build/aec/final/aec_final.def``   ``520ee2ee175ab79deb99cafdf82a3196bfced1ae43914cacfeff8ee37bffbe75``
``build/aec/final/aec_final.v``     ``23e1af5a566cc890f9c9b68afe1854c02f956b6542670ca1f456a909ef542923``
``build/aec/final/aec_final.gds``   ``5c5affa42ef3195f8dda1fdd32869c5b3b37bb6db76015a8fc8eaae95a9c3931``
=================================== ==================================================================

``make`` rebuilds these byte for byte from the committed files at the pinned
thread count of 8. The release run and the earlier build of the same flow in
a work tree (``signoff-7``) gave the same three checksums, and so did two
earlier pairs of builds for the DEF and the netlist (``hold-3`` and
``signoff-5``). Until 0ec9287 the GDS merge wrote the date into the GDS's
library and cell headers, and two builds differed only there, so it now
writes none. A different thread count can change the placer's and the
router's results.
