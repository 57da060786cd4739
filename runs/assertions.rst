=============================================
Queued line-buffer writes and RTL assertions
=============================================

Three items were left open by the sign-off of f93ed5a: a line-buffer
forwarding mutant that no case reached, a beat-queue mutant that no input can
reach, and RTL assertions that fired from an all-ones start. The RTL logic is
unchanged. Only assertions and a flag that feeds them were added, and the
synthesized netlist is the same byte for byte.

Forwarding from the second and later queued writes
==================================================

A CU's write waits in the line buffer's queue of four while the port serves
reads, and a word read before its write reaches the macro is patched from the
newest queued entry that holds it. In the old cases most elements take
several bins, so the port was free often and the queue rarely held more than
two entries when a read hit it. We counted this on a scratch copy of the RTL
with a probe, over every cycle in which an element used its above word. The
figures are the range over the four engines:

============ ==================== ===================== =====================
Run          Newest hit entry 1   Newest hit entry 2    Newest hit entry 3
============ ==================== ===================== =====================
random       41 to 126            5 to 46               0 to 3
stalls       51 to 117            3 to 45               0 to 3
workload     1 to 4               0 to 2                0 to 1
queue        34 to 53             64 to 94              19 to 27
============ ==================== ===================== =====================

The new case ``queue`` gives each engine a patch of 320 one-bin SPLITs and
CUs, nearly all below the first row and within a few words of each other, so
a read takes the port in almost every cycle and CU writes wait three or four
deep. A CBF now and then frees the port for one word. The four patches open
together and bind to engines 0 to 3. Sign-off takes at most twelve bench runs,
so the case is played by the ``words`` run after that run's own case and a
reset, and ``+test=queue`` plays it alone. ``tests/test_model.py`` checks its
round trip and that at least 150 reads a patch take a word written by one of
the last four CUs (206 to 231 do).

The mutants below were applied to a scratch copy of ``aec_neighbor.sv``
line 143, in engine 1 alone as sign-off draws them, and the old twelve runs
and the new case were run on each:

===================================== ================================ ==========
Mutant in the forwarding loop          Old runs that fail                queue
===================================== ================================ ==========
entries 1 to 3 never patch             latency, random, stalls,          fails
                                       reset_cfg
entry 0 matches entry 1's word         workload, errors                  fails
entry 1 matches entry 0's word         latency, boundary                 fails
entry 2 matches entry 3's word         latency                           fails
entry 3 matches entry 2's word         none                              fails
entry 0 patches with entry 1's data    seven runs                        fails
entry 1 patches with entry 0's data    random, boundary, stalls,         fails
                                       reset_cfg
entry 2 patches with entry 3's data    random, stalls, reset_cfg         fails
entry 3 patches with entry 2's data    none                              fails
oldest matching entry wins             random, stalls, reset_cfg         fails
===================================== ================================ ==========

Every one of these also fails ``queue`` when it is placed in engine 0, 2 or 3
instead, and the unmutated copy passes every run. The two that passed all old
runs are of the kind that sign-off drew at line 143 (an entry reading its
neighbor entry's base or data). The report of the run in which it survived
was not kept, so which entry it changed is not known.

Measured beats in the second queue entry
========================================

The mutant at ``aec_unpack.sv`` line 201 stops the second queue entry from
taking a latency measurement. It cannot change an output: the intake measures
a beat only while both of the engine's credits are home, so a measured beat
always finds the queue empty and is loaded into entry 0. ``aec_unpack``
now asserts that ``load_arrival_1 && beat_measure`` never holds, so every
bench run checks the invariant that the mutant's survival rests on. All
twelve runs pass with it, from zero, all-ones and random starts.

``make check-unpack-assertion`` runs a unit bench (``tb/unit/``) that holds
one beat in the queue and offers a second. With the second beat unmeasured it
passes. With ``+bad`` the second beat is measured and the assertion fires::

    [75] %Error: aec_unpack.sv:222: Assertion failed in unpack_measure_tb.dut:
    measured beat loaded into the second queue entry

On the RTL before this change the same bad input passed silently. No input at
the ports reaches the mutant, so no test can catch it.

Assertions from an all-ones start
=================================

``rst_n`` inside the block is the output of the reset synchronizer, so in a
simulation of the RTL from an all-ones state it is 1 for the first two cycles
while every other register holds 1 as well. The context store's checks are
guarded by ``rst_n`` alone and fired at once::

    [1000] %Error: aec_ctx_store.sv:220: Assertion failed in
    aec_tb.dut.engine[0].core.u_ctx_store: patch end flag does not match a
    terminate bin of value 1

Each module with checks now has a flag ``reset_seen``, declared with a start
value of 0 and set in the first cycle with ``rst_n`` low, and its checks need
both. Once the context store's checks were quiet, the packer's fired in the
same way (``aec_packer.sv:414: carry into a byte that cannot take it``), so
the packer got the same flag. The new unpack check cannot fire from all
ones, because a queue count of 3 loads no entry.

``make check-ctx-store-assertion`` runs a unit bench of the context store
from all ones. Bins that break the patch end rule before the first reset pass
unchecked, and one that breaks it after the reset fails::

    [85] %Error: aec_ctx_store.sv:231: Assertion failed in
    ctx_store_reset_tb.dut: patch end flag does not match a terminate bin of
    value 1

The old context store fails the good run of that bench at its first cycle.
Both checks build and run in about 20 seconds, and ``make ci`` runs them.

Synthesis reads the flag as a register that nothing but the assertions reads
and removes it, with a warning that its start value is not held
(``FLOW-061``). ``make synth`` gives the same netlist before and after:

=========================== =================== ===================
Figure                      Before (f93ed5a)    After
=========================== =================== ===================
cells                       55,271              55,271
registers                   14,345              14,345
area                        11,353.4 um2        11,353.4 um2
netlist                                         byte for byte equal
=========================== =================== ===================

Runs
====

The bench runs were made with these commands, the first from a zero start
as sign-off runs them::

    make bench-all
    make bench-all BENCH_PLUSARGS=+verilator+rand+reset+1
    make bench-all BENCH_PLUSARGS=+verilator+rand+reset+2

============================== ============================ ============================
Run                            Before                       After
============================== ============================ ============================
12 bench runs, zero start      pass                         pass
12 bench runs, all ones        every run stops at the       pass
                               context store's assertion
12 bench runs, random start    pass                         pass
``make bench-run TEST=queue``  (no such case)               pass
check-unpack-assertion         (no assertion)               good input passes, bad fires
check-ctx-store-assertion      good input fails             good input passes, bad fires
``pytest tests``               54 passed                    58 passed
``make synth``                 55,271 cells                 55,271 cells, same netlist
============================== ============================ ============================

With only the context store changed, all twelve runs from all ones stopped at
the packer's assertion instead.

``signoff run signoff/aec.toml --only bench,coverage,mutants``, after the
change::

    PASS  bench        16 of 16 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 518 s
            note: survivor 110 (control): rtl/aec_ctx_update.sv:69:
            's5_kind == KIND_REGULAR' stuck at 1, in the logic of
            engine[0].core.u_ctx_update.fast
    SIGNOFF PARTIAL aec (not signed off): 3 passed

A separate ``--only lock,design`` run passed too (``design  14 of 14 items
passed``, with ``bench/runs: 12 runs (at most 12)``).

The mutants check caught 30 of 30 over all modules and 19 of 20 in control
logic. Its mutant 23 at line 143 (bit 0 of the constant entry index inverted
in ``write_base[i]``, engine 1) was caught by the ``words`` run, which now
plays the queue case. In the earlier runs the proof of the unpack mutant at
line 201 ran out of time and it counted as a survivor. This time the proof
finished in about a second and the mutant was set aside as equivalent.
Assertions are left out of that proof, so the new assertion did not decide it.
The draw then took mutant 110 in its place, whose proof ran out of time. It
makes the estimate registers load on bypass and terminate bins too, which we
expect no output to show, because only regular bins read them.

Not run here: the whole sign-off, gate-level simulation (the netlist is
unchanged) and the four-state runs in the simulator.
