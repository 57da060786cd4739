===========
Releases
===========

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
