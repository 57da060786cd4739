=========================================
Sign-off after the empty-beat fix
=========================================

After the RTL freeze the ``random`` case gained beats with every slot empty,
first and in the middle of patches. On the RTL at cf0d258 that run lost
beats and recorded a latency of 17 cycles. An empty beat that is not a
patch's last codes no bin, so the engine went idle and its clock gate closed
while the credit pulse ``beat_taken``, a flop on the gated clock, was still 1.
The intake then took a credit back on every cycle, its two-bit count wrapped,
and a later beat overran the engine's queue. f93ed5a keeps the engine clock
running until the pulse falls. All twelve bench runs pass on it, and the
netlist still fits the frozen outline.

``make signoff`` then ran from a clean checkout of f93ed5a: every stage to
GDS (about 5 minutes on 8 threads), the whole sign-off (27 minutes), the
project's checks and the hand-off views. Every check passed except the
record::

    PASS  slack        36 of 36 items passed, 428 s
    PASS  ir           2 of 2 items passed, 994 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.1359, recorded as 0.10967 (within 0.025)
    SIGNOFF FAIL aec (not signed off): 28 passed; failed: record

The change gave the placer a slightly different netlist, and the worst setup
path at SS came out 26 ps better, just past the record's tolerance of 2% of
the period. The record was renewed from this layout with ``signoff run
signoff/aec.toml --only slack,record --record``; a whole run of f93ed5a that
gives SIGNOFF PASS is still to be made.

============================= =============== ===============
Figure                        cf0d258         f93ed5a
============================= =============== ===============
setup slack, func SS          +109.7 ps       +135.9 ps
setup slack, func TT / FF     +279.0 / +368.9 +302.7 / +387.6
hold slack, func FF           +4.4 ps         +4.8 ps
hold slack, func SS / TT      +8.8 / +6.7     +16.5 / +11.0
IR drop VDD / VSS             1.95 / 1.78%    1.94 / 1.77%
power, workload at TT         89.2 mW         88.7 mW
synthesized cells             55,507          55,259
placed cells                  66,473          65,923
mutants caught                100% and 95%    96.7% and 95%
============================= =============== ===============

The project's checks on this layout: starting utilization 52.9% on the frozen
die of 318.276 x 79.380 um; SLVT 554 of 65,923 instances (0.8%); no
withdrawn macro in the synthesized, placed and final netlists or the GDS; the
scan shift test through all sixteen chains; clock skew 22.6 ps at SS and
20.4 ps at FF on ``clk``, with the macros 25.8 ps and 19.1 ps ahead of the
registers. The full list is in ``excerpts/signoff_full_4.txt``.
