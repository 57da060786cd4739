=======================================
Release 1.7, hand-off SDC by corner
=======================================

Release 1.6's hand-off constraints, ``aec_func.sdc`` and ``aec_shift.sdc``,
were written by ``flow/views.tcl`` in one session that read only the SS
libraries and SPEF. The port budgets count from the register nearest the mean
clock arrival, and the helper that finds that register ran at SS, so its pin
was frozen into the file for every corner. The sign-off reads
``constraints/func.sdc`` and picks the register again at each corner, and so
does release 1.6's routed ECO. Timed alone at FF with its own views, the
block then showed hold misses that it does not have.

The cause
=========

At FF the SS reference pin of every ``clk`` port,
``engine[3].core.u_packer.g_word[0].data[89]$_DFF_P_/CLK``, has its early
clock arrival at 182.31 ps, and the register that the helper picks at FF on
the same views, ``engine[2].core.u_packer.g_word[3].data[97]$_DFF_P_/CLK``,
at 187.38 ps (OpenSTA, release 1.6's ``aec.v`` and ``aec_FF.spef``). With
the SS file, every ``clk`` input's minimum arrival is 5.07 ps earlier than
the sign-off takes it, and the inputs into the intake's skid and head
registers fail. The ``cfg_clk`` ports refer to
``csr.active_width_q[7]`` at all three corners and are not affected, and the
Liberty views were already written one corner a session.

The fix
=======

The ``sdc`` view of ``flow/views.tcl`` takes the corner and reads that
corner's libraries and SPEF, and each mode has one file for each corner,
``aec_func_SS.sdc`` to ``aec_shift_FF.sdc``. The view rules of every build
that writes hand-off views (release 1.1's ``make views``, release 1.2's
``make eco1-views``, the grade's base, release 1.5's and release 1.6's) write
the six files. ``make check-views`` and its equivalents end with ``make
check-view-timing``, which times each file in the router's timer
(``flow/check_view_timing.tcl``) with ``aec.v``, the kit's Liberty views of
its corner and ``aec_<corner>.spef``, and fails on negative setup or hold
slack, on a session with no verdict, and on any warning but the two that a
netlist with tap and fill cells and no LEF always gives. ``make
grade900-respin-handoff-check`` runs it, with its probe, on the committed
views of ``handoff/aec_900_respin`` after checking them against
``SHA256SUMS``, and CI runs that target.

Runs
====

Run ``views-17-1`` rebuilt release 1.6's layout from scratch (``make
grade900-respin``, whose stage inputs are release 1.6's), then wrote its views
with the view writer of 39f5845 and the committed hand-off set
(``make grade900-respin-handoff``) and ran ``make
grade900-respin-handoff-check``. The GDS, LEF, netlist, Liberty and SPEF
views came out byte for byte equal to release 1.6's, and
``aec_func_SS.sdc`` and ``aec_shift_SS.sdc`` equal release 1.6's files but
for their first line. Hold at FF on the endpoints that failed, and the whole
block's worst slack:

============================================= ============= ============= ============= =============
Input to endpoint at FF                       1.6's file,   1.6's file,   FF file,      FF file,
                                              OpenSTA       router        OpenSTA       router
============================================= ============= ============= ============= =============
``syn_valid`` to ``intake.skid_valid``        -1.04         -0.93         +4.03         +4.10
``syn_first`` to ``intake.head_first``        -0.80         -0.62         +4.27         +4.42
``syn_data`` to ``intake.skid_data[85]``      -0.08         -0.03         +4.99         +5.01
``syn_data`` to ``intake.head_data[134]``     +3.12         -2.42         +8.19         +2.61
Worst hold, whole block                       -1.04         -2.42         +2.97         +2.61
Worst setup, whole block                      +287.77       +284.56       +280.26       +277.11
============================================= ============= ============= ============= =============

All figures are in ps. The check's verdict on release 1.6's files (the
router's timer, ``flow/check_view_timing.tcl`` with that file as ``SDC``)::

    check view timing: aec_func_old.sdc at FF: setup 284.56 ps, hold -2.42 ps FAIL
    check view timing: aec_shift_old.sdc at FF: setup 7264.48 ps, hold -2.42 ps FAIL
    check view timing: aec_func_old.sdc at SS: setup 35.57 ps, hold 6.06 ps PASS
    check view timing: aec_func_old.sdc at TT: setup 199.56 ps, hold 0.38 ps PASS

and on the committed release 1.7 files, with the probe::

    grade900-respin-handoff-check: 10 files match SHA256SUMS
    check view timing: aec_func_SS.sdc at SS: setup 35.57 ps, hold 6.06 ps PASS
    check view timing: aec_func_TT.sdc at TT: setup 194.98 ps, hold 3.94 ps PASS
    check view timing: aec_func_FF.sdc at FF: setup 277.11 ps, hold 2.61 ps PASS
    check view timing: aec_shift_SS.sdc at SS: setup 7103.20 ps, hold 6.06 ps PASS
    check view timing: aec_shift_TT.sdc at TT: setup 7210.43 ps, hold 3.94 ps PASS
    check view timing: aec_shift_FF.sdc at FF: setup 7263.86 ps, hold 2.61 ps PASS
    check view timing: aec_func_SS.sdc at FF: setup 284.56 ps, hold -2.42 ps FAIL
    check view timing: aec_func_TT.sdc: messages above
    check-view-timing-probe: the check fails the SS file timed at FF and a file that names a missing port

The checksum step was seen to fail once, with one digit of the
``aec_func_SS.sdc`` entry changed in ``SHA256SUMS`` (``aec_func_SS.sdc:
FAILED``), and passed again with the file restored. ``make
grade900-respin-handoff-same``, which ``make signoff`` runs after the
respin's views, compares every view of the build with ``SHA256SUMS``; it
passed on the 15 views, and failed once with an empty line added to the
build's ``aec_func_TT.sdc`` (``aec_func_TT.sdc: FAILED``). In OpenSTA the TT and SS
files give hold +6.41 and +6.04 ps and setup +199.59 and +38.88 ps.

Run ``views-17-2`` built every other release's final layout from scratch
with the same tree and wrote its views (``make views eco1-views
grade900-views grade900-eco1-views``). The check passed on each, with the
worst slack of the functional file at each corner in the router's timer (in
every build the shift files' worst hold equals the functional file's):

========================= ================= ================= =================
Views of                  SS setup / hold   TT setup / hold   FF setup / hold
========================= ================= ================= =================
Release 1.1               +49.78 / +8.08    +239.64 / +5.53   +335.17 / +2.45
Release 1.2               +53.48 / +11.25   +237.33 / +3.17   +334.32 / +1.58
Release 1.4, grade base   +73.63 / +6.40    +209.70 / +5.81   +280.37 / +6.11
Release 1.5               +73.63 / +6.40    +209.70 / +5.81   +280.37 / +6.11
Release 1.6 and 1.7       +35.57 / +6.06    +194.98 / +3.94   +277.11 / +2.61
========================= ================= ================= =================

Release 1.5's worst slacks equal release 1.4's. On releases 1.1 and 1.2 the SS file read at FF gives
+1.56 and +2.17 ps of hold, so there the old files hid no miss, but their
budgets still referred to another register than the sign-off's.

What is open
============

* The router's timer and OpenSTA read the same files differently by up to
  5.6 ps on one path (``syn_data[134]`` into ``intake.head_data[134]`` at FF)
  and by 2.5 ps on the worst TT hold. The check runs in the router's timer;
  OpenSTA was run on release 1.6's and 1.7's functional files only, by hand,
  and the difference was not traced.
* Each file's reference register is picked on the hand-off SPEF, which the
  flow extracts, so it can be another register of nearly the same arrival
  than the one the sign-off picks on its own extraction.
* The block was not timed flat inside a chip.
