=====================================
Verification of the clock-gated RTL
=====================================

Release 1.1 puts 97 more clock gates into the RTL, all through
``aec_clock_gate``, which brings the design to 124. We ran the sign-off's
mutant and coverage groups on the gated RTL (1174371), wrote port runs for
the mutants that the twelve bench runs let through, extended the four-state
check to the gate enables, and checked once that the gate-level run from all
ones finds a gate that lacks its reset term. The sign-off configuration has no
extra bench, so the mutant figures count the same twelve runs as a release
does.

Mutants
=======

``signoff run signoff/aec.toml --only mutants`` with the default draw and with
``--seed 2``:

============ ============== ============== ===========
Draw         All (bar 85%)  Control (70%)  Survivors
============ ============== ============== ===========
default      28 of 30, 93%  18 of 20, 90%  4
seed 2       26 of 30, 87%  19 of 20, 95%  5
============ ============== ============== ===========

In both draws the prover could not run, because the design holds a cell that
it cannot model (``$mem_v2``), so every undecided mutant stayed a survivor,
the equivalent ones included. Four survivors can be seen at the ports, and
the new unit bench catches three of them. The other six cannot be seen in
functional operation.

======= ================================================== ==================================
Draw    Survivor                                            Verdict
======= ================================================== ==================================
default ``aec_intake.sv:485``, engine 2's height bit 3      Seen at the ports: ``outside``
        stuck at 1
default ``aec_packer.sv:356``, ``word_fill[0]`` stuck at 0  Equivalent
        in the compare for byte 11
default ``aec_unpack.sv:217``, engine 3's entry 1 never     Not seen from a reset state
        loads its measurement flag
default ``aec_csr.sv:331``, ``mon_clear_cfg_q`` loses its   Seen only in test mode
        reset
seed 2  ``aec_ctx_store.sv:143``, engine 1's word 23 valid  Seen at the ports:
        bit set only by another patch number                ``context_reuse``
seed 2  ``aec_intake.sv:421``, the done compare of tag 3    Seen at the ports: ``tag_reuse``
        inverted in the busy table
seed 2  ``aec_clock_gate.sv:10``, test enable of engine     Seen only with scan_en at 1
        0's packer word 2 gate stuck at 0
seed 2  ``aec_unpack.sv:193``, engine 0's entry 0 takes     Not seen
        the arriving beat's flag on a shift
seed 2  ``aec_unpack.sv:163``, engine 3's entry 0 takes     Not seen
        the arriving beat's data on a shift
======= ================================================== ==================================

``make check-ports`` builds ``tb/unit/aec_ports_tb.sv`` around the whole block
and runs it from an all-ones start, judging nothing before the first reset:

* ``outside`` sends a single CU to each engine in turn on each side of the
  height limit, for heights 1 and 2 (a CU on the first row outside) and
  powers of two from 1 to 1024 (a CU on the last row inside), and reads the
  ``OUTSIDE`` bit after each patch. With engine 2's height bit 3 stuck at 1
  a height of 1 reads as 9::

    FAIL outside: engine 2, height 1, row 1: OUTSIDE 0, expected 1

* ``tag_reuse`` opens a patch on every tag, binds another patch, then offers
  a first beat on the open tag, which must be dropped as ``TAG_REUSE``, and
  reuses the tag once its last word has left. With tag 3's done compare
  inverted, the other patch's binding frees tag 3 early::

    FAIL tag_reuse: tag 3: DROPPED 3, expected 4

* ``context_reuse`` sends one patch to all four engines. It codes the
  contexts of SPLIT without neighbors, PRED, MVD, CBF and every COEF class,
  then all of them again, so the second pass reads each word from the macro.
  Every engine must give engine 0's bytes. Word 23 holds the ``a > 0``
  contexts of COEF classes 14 and 15::

    FAIL context_reuse: engine 1 gave 143 bytes unlike engine 0's 143

* ``queued_measure`` sends two beats back to back into each idle engine, so
  the second waits in queue entry 1, and checks that ``LATENCY`` stays within
  the bound of 10 (7 is read). Only the first beat may be measured. Marking
  the second beat as measured gives 62 cycles in every engine, so the run
  reaches that entry, but it does not catch the unpack survivor (below).

Each mutant was applied by hand to a scratch copy of the RTL, limited to its
own engine or tag, and each run fails on its mutant and passes on the RTL.

The six that no functional port shows:

* ``aec_packer.sv:356``. The compare is ``11 < word_fill`` (byte 11 of the
  word). Because 11 + 1 is even, ``word_fill >= 12`` holds exactly when
  ``word_fill`` with bit 0 cleared is at least 12, so the mutant is
  equivalent for every value.
* ``aec_unpack.sv:217``. Entry 1 keeps its old flag instead of loading the
  arriving beat's, which is always 0, since the intake measures a beat only
  while both credits are home and a measured beat always finds the queue
  empty (the assertion of ``make check-unpack-assertion``). The two differ
  only while the flag still holds a power-up 1, and ``hold`` clears it on the
  first edge after an all-ones start. From a random start with the flag at 1
  and ``hold`` at 0 the mutant would measure the second beat of the engine's
  first queued pair, which is a start state and not an input sequence.
* ``aec_csr.sv:331``. The strobe is rewritten to 0 on every edge without a
  write cycle, and in functional mode the warning stage stops every handshake
  two edges before the internal reset acts, so no write cycle can meet the
  reset. In test mode both come straight from ``cfg_rst_n``, and a port that
  falls in the cycle after a ``MON_CLEAR`` write's data is taken clears the
  monitors in the mutant and not in the RTL. The interface leaves the outcome
  of a write cut by reset open, and test mode belongs to scan, so we wrote no
  run for it.
* ``aec_clock_gate.sv:10``. The test enable matters only with ``scan_en`` at
  1, which the interface keeps at 0 in functional mode. The scan shift
  simulation covers that path on the netlist.
* ``aec_unpack.sv:193`` and ``aec_unpack.sv:163``. A shift happens only with
  two beats stored, which hold both of the engine's credits, so no beat
  arrives in that cycle, and the intake's engine input register still holds
  the last beat sent, which is the beat in entry 1. Its data equal entry 1's,
  and its measurement flag is 0, as is entry 1's.

Coverage
========

``signoff run signoff/aec.toml --only coverage`` gives 99.8% of lines (1,140 of
1,142) and 98.8% of branches (507 of 513). Release 1.0 (0ec9287), run the same
way, gives 99.8% (1,134 of 1,136) and 98.9% (526 of 532). The gated code adds
no uncovered entry. The six are release 1.0's at new line numbers:
``aec_engine.sv`` lines 312 and 313, the measured-bin arm of a monitor clear
(``MON_CLEAR`` in the same cycle as a measured first bin, now inside the
monitor gate's block), ``aec_intake.sv:208``, ``aec_neighbor.sv:97`` and
``aec_packer.sv`` lines 275 and 276.

Four-state check of the gate enables
====================================

``make sim-xcheck`` binds ``tb/aec_gate_xcheck.sv`` into every
``aec_clock_gate``. The checker counts the gates and flags an enable that is
unknown at a rising edge of the gate's own clock, from the end of both
internal resets on. The check fails when it finds no gate. On this RTL::

    aec_xcheck_tb: 124 clock gates, 0 gate cycles with an unknown enable
    PASS

With an intake geometry gate whose enable also takes the unreset
``engine_ctu_q``::

    cycle 19: enable x at aec_xcheck_tb.dut.intake.g_engine[0].geometry_gate.u_enable_check
    aec_xcheck_tb: 124 clock gates, 203 gate cycles with an unknown enable
    FATAL: tb/aec_xcheck_tb.sv:242: unknown clock gate enable

Without the bound checker the count is 0 and the check fails too. Dropping
the reset term from the neighbor ``word_valid`` gate passes this check,
because the enable itself stays known. Only the registers behind it are
left unknown, and the gate-level run from all ones finds that kind of fault.

Gate-level run from all ones
============================

In a scratch clone we removed ``~reset_n`` from the intake's busy table gate,
synthesized it (48,557 cells) and ran the sign-off's gate-level group on it.
The final netlist has no layout there, so that half was refused
(``files.def: there is no file``). On the synthesized netlist every one of the
twelve runs fails from three random starts and from all ones, because the
busy table keeps its start value and the first beats are dropped as
``TAG_REUSE``. From all ones, the workload run gives::

    ERROR [workload] cycle 72: first beat of tag 18: syn_next 1 at acceptance, expected engine 2
    ERROR [workload] cycle 300141: ERROR after case workload (0x020): expected 0x00000000, read 0x00000009

The same group on the synthesized netlist of the unchanged RTL (48,419
cells) passes all twelve runs from the same four starts, with the final half
refused in the same way.

Not run
=======

The gate-level runs on the final netlist were not made, and no sign-off run
included ``--release``. The bind of the four-state check was tried only in
the simulator that ``make sim-xcheck`` uses.

After the packed queue arrays
=============================

e3cf396 declared the queue entries as packed arrays, so the design holds no
memory cell any more and the prover runs. ``signoff run signoff/aec.toml
--only mutants`` on 00fb15d (run ``mut-2``), with the default draw, caught
29 of 30 (97%) and 19 of 20 control mutants (95%), one proved equivalent.
The two survivors are ``aec_intake.sv:485``, which ``make check-ports``
catches in its ``outside`` run, and ``aec_csr.sv:331``, seen only in test
mode as above. The release run draws the same mutants from the same text.
The survivor of release 1.0 at ``aec_ctx_update.sv`` line 69 (the estimate
registers loading on every bin) was not drawn on the gated RTL, whose
estimate registers load behind their own gate.
